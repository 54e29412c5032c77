# ============================================================================
# damage_placed_db.tcl : copy of a placed database with one planted fault
# ============================================================================

set source_db $::env(DAMAGE_IN)
set damaged_db $::env(DAMAGE_OUT)
set fault $::env(DAMAGE_FAULT)

read_db $source_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $fault {
  rotated_macro {
    set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
      [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
    set victim [lindex $macros 0]
    $victim setPlacementStatus PLACED
    $victim setOrient R180
    $victim setPlacementStatus FIRM
    puts "rotated [$victim getName] to R180"
  }
  moved_pin {
    set die [$block getDieArea]
    set x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu + 30.0}]
    set y [expr {[$die yMax] / double($dbu)}]
    place_pin -pin_name rp0_req_valid -layer M5 -location [list $x $y] -pin_size {0.024 0.384} -force_to_die_boundary
    puts "moved rp0_req_valid to the north edge"
  }
  softened_blockage {
    set hard [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [continue] : $blockage}}]
    if {![llength $hard]} { error "the database has no hard blockage" }
    set victim [lindex $hard 0]
    $victim setSoft
    puts "made the blockage at [[$victim getBBox] xMin] soft"
  }
  untied_spare {
    set spare NULL
    set source NULL
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$spare eq "NULL" && [string match spare_* [$inst getName]] && [string match DFF* $master]} { set spare $inst }
      if {$source eq "NULL" && [string match SDF* $master]} { set source $inst }
    }
    if {$spare eq "NULL" || $source eq "NULL"} { error "the database has no spare flop or no scan flop" }
    set data [$spare findITerm D]
    [$data getNet] setDoNotTouch 0
    $data disconnect
    $data connect [[$source findITerm QN] getNet]
    puts "fed [$spare getName]/D from [$source getName]"
  }
  widened_die {
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 2 * $dbu}] [$die yMax]]
    puts "widened the die by 2 um to [expr {([$die xMax] + 2 * $dbu) / double($dbu)}] um"
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $damaged_db
