# ==============================================================================
#  late_change.tcl  requester-blocking netlist patch into the routed database
# ==============================================================================
# Run through ORFS 'make run' with FLOW_VARIANT=late. ECO_START names the
# start database, whose SDC (ECO_START_SDC) stands beside it. LATE_PATCH is
# the patch that eco/late_patch.py wrote. The placed patch is written to
# the variant's results as late_placed.odb, with a dump of its netlist.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(OEIRAS_ROOT)/flow/late_dump.tcl

set results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) [file dirname $::env(ECO_START)]
load_design [file tail $::env(ECO_START)] [file tail $::env(ECO_START_SDC)]
set ::env(RESULTS_DIR) $results
file mkdir $results

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

source $::env(LATE_PATCH)
utl::info FLW 700 "Patch: [llength $late_cells] logic cells, [llength $late_flops] flops,\
  [llength $late_gates] clock gates, [llength $late_sinks] pins and [llength $late_ports] ports to move."

# ------------------------------------------------------------------------------
#  Filler cells
# ------------------------------------------------------------------------------
# A routed start has every free site filled, its free rows too, so the
# filler and decap cells go before placement and the routed ECO fills again.
set fillers 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
utl::info FLW 730 "Removed $fillers filler and decap cells."

# ------------------------------------------------------------------------------
#  Start state
# ------------------------------------------------------------------------------
# The database escapes the brackets of instance names, the patch does not.
proc plain_name {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set start_places [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# Timing of the start at the placement estimate, for comparison
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set start_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set start_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 701 [format "Start at the placement estimate: setup %.1f ps, hold %.1f ps." \
  $start_setup $start_hold]
report_tns -digits 1
report_design_area

# ------------------------------------------------------------------------------
#  Free rows
# ------------------------------------------------------------------------------
# The block property free_rows lists them as spares.tcl left them. A
# database from before that property gets its free rows back from the
# one-row blockages, each group named after the spare cluster nearest it.
set free_rows {}
set property [odb::dbStringProperty_find $block free_rows]
if {$property ne "NULL"} {
  set free_rows [$property getValue]
} else {
  # Blockages of one row, merged where they touch or stop at a tap cell
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] - [$box yMin] == $row_height} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set gap [expr {2 * $dbu}]
  set merging 1
  while {$merging} {
    set merging 0
    for {set first 0} {$first < [llength $boxes] && !$merging} {incr first} {
      for {set second [expr {$first + 1}]} {$second < [llength $boxes]} {incr second} {
        lassign [lindex $boxes $first] ax0 ay0 ax1 ay1
        lassign [lindex $boxes $second] bx0 by0 bx1 by1
        if {$bx0 <= $ax1 + $gap && $bx1 >= $ax0 - $gap && $by0 <= $ay1 && $by1 >= $ay0} {
          lset boxes $first [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
            [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
          set boxes [lreplace $boxes $second $second]
          set merging 1
          break
        }
      }
    }
  }
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(intake_[0-9]|registers)_[0-9]+$} [$inst getName] -> cluster]} {
      dict lappend clusters $cluster [centre $inst]
    }
  }
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    set best ""
    set best_distance 0
    dict for {cluster points} $clusters {
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      set distance [expr {abs($x / [llength $points] - ($x_low + $x_high) / 2) \
        + abs($y / [llength $points] - ($y_low + $y_high) / 2)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $cluster
        set best_distance $distance
      }
    }
    lappend free_rows [list $best {*}$box]
  }
}

set removed_blockages 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach free $free_rows {
    lassign $free cluster x_low y_low x_high y_high
    if {[$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMin] >= $y_low && [$box yMax] <= $y_high} {
      odb::dbBlockage_destroy $blockage
      incr removed_blockages
      break
    }
  }
}
set free_boxes [dict create]
foreach free $free_rows {
  lassign $free cluster x_low y_low x_high y_high
  dict set free_boxes $cluster [list $x_low $y_low $x_high $y_high]
  utl::info FLW 702 [format "Free rows %s: %.1f x %.2f um at (%.1f, %.1f)." $cluster \
    [expr {($x_high - $x_low) / double($dbu)}] [expr {($y_high - $y_low) / double($dbu)}] \
    [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}]]
}
utl::info FLW 703 "Removed $removed_blockages free-row blockages."

# ------------------------------------------------------------------------------
#  Places of the new cells
# ------------------------------------------------------------------------------
# Each unit's new cells are laid row by row over its free rows, in the
# order of the patch, and the detailed placer legalizes them. When the rows
# are too few, the rows above and below them take the rest.
proc net_driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

set new_cells {}
foreach entry $late_cells { lappend new_cells [list [lindex $entry 0] [lindex $entry 1] [lindex $entry 2]] }
foreach entry $late_gates { lappend new_cells [list [lindex $entry 0] [lindex $entry 1] [lindex $entry 2]] }
foreach entry $late_flops { lappend new_cells [list [lindex $entry 0] [lindex $entry 1] [lindex $entry 2]] }

set places [dict create]
set by_unit [dict create]
foreach cell $new_cells {
  lassign $cell name master unit
  dict lappend by_unit $unit [list $name [[$db findMaster $master] getWidth]]
}
set core [$block getCoreArea]
dict for {unit cells} $by_unit {
  if {[dict exists $free_boxes $unit]} {
    lassign [dict get $free_boxes $unit] x_low y_low x_high y_high
  } else {
    # Units without free rows take the centre of their own cells
    regexp {^bank_([0-9])$} $unit -> bank
    set prefix [expr {[info exists bank] ? "g_bank\[$bank\].u_bank." : "u_"}]
    set x 0
    set y 0
    set count 0
    foreach inst [$block getInsts] {
      if {[string first $prefix [plain_name $inst]] != 0} { continue }
      lassign [centre $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
      incr count
    }
    set x [expr {$x / max(1, $count)}]
    set y [expr {$y / max(1, $count)}]
    set x_low [expr {$x - 20 * $dbu}]
    set x_high [expr {$x + 20 * $dbu}]
    set y_low [expr {$y - ($y - [$core yMin]) % $row_height}]
    set y_high [expr {$y_low + 2 * $row_height}]
  }
  set total 0
  foreach cell $cells { incr total [lindex $cell 1] }
  set rows [expr {($y_high - $y_low) / $row_height}]

  # Cells are set a quarter of their width apart where the rows allow it,
  # closer where they do not, and the rows are widened only when the
  # cells do not fit side by side.
  set capacity [expr {double($x_high - $x_low) * $rows}]
  set spacing [expr {min(1.25, max(1.0, 0.98 * $capacity / $total))}]
  if {$spacing * $total > $capacity} {
    set half [expr {($x_high - $x_low) / 2}]
    set x_low  [expr {max([$core xMin], $x_low - $half)}]
    set x_high [expr {min([$core xMax], $x_high + $half)}]
    set x_low  [expr {$x_low - ($x_low - [$core xMin]) % $site_width}]
  }
  set width [expr {$x_high - $x_low}]
  set needed [expr {int(ceil($spacing * $total / double($width)))}]
  set extra [expr {max(0, $needed - $rows)}]
  set first_row [expr {max([$core yMin], $y_low - ($extra / 2) * $row_height)}]
  set x $x_low
  set y $first_row
  foreach cell $cells {
    lassign $cell name cell_width
    if {$x + $cell_width > $x_high} {
      set x $x_low
      set y [expr {$y + $row_height}]
    }
    dict set places $name [list $x $y]
    set x [expr {$x + int($spacing * $cell_width / $site_width) * $site_width}]
  }
  unset -nocomplain bank
  utl::info FLW 704 [format "Unit %s: %d new cells, %.1f um of width in %d rows of %.1f um, spaced %.2f." \
    $unit [llength $cells] [expr {$total / double($dbu)}] [expr {max($rows, $needed)}] \
    [expr {$width / double($dbu)}] $spacing]
}

# ------------------------------------------------------------------------------
#  Nets near a load
# ------------------------------------------------------------------------------
# A database net can reach a new load through the buffers that repair put
# on it. The load takes the copy whose driver stands nearest, so that no
# new wire crosses the block beside a buffered one. Hold buffers (HB) are
# not followed, since they delay on purpose.
set ::copies [dict create]
proc net_copies {net} {
  set name [$net getName]
  if {[dict exists $::copies $name]} { return [dict get $::copies $name] }
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      set place [net_driver_place $current]
      if {[llength $place] == 2} { lappend found [list $current {*}$place] }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { continue }
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
    set frontier $next
  }
  dict set ::copies $name $found
  return $found
}

proc nearest_copy {net x y} {
  set best $net
  set best_distance -1
  foreach copy [net_copies $net] {
    lassign $copy candidate cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
#  Cells and nets
# ------------------------------------------------------------------------------
set new_nets [dict create]
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { utl::error FLW 705 "Cannot create net $name." }
  return $net
}

set ties [dict create]
set tie_cells 0
set scan_enable_pins {}
set flop_nets [dict create]
set created {}
set created_names [dict create]

# New cells take the database's escaped brackets in their names.
proc make_inst {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 706 "No cell $master_name." }
  set inst [odb::dbInst_create [ord::get_db_block] $master [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { utl::error FLW 707 "Cannot create $name." }
  lassign [dict get $::places $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::created $inst
  dict set ::created_names [$inst getName] 1
  return $inst
}

# A reference of the patch as a net, for a pin at (x, y) of a unit
proc resolve {reference x y unit} {
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    net {
      set net [$block findNet [lindex $reference 1]]
      if {$net eq "NULL"} { utl::error FLW 708 "No net [lindex $reference 1] in the start database." }
      return [nearest_copy $net $x $y]
    }
    new {
      set id [lindex $reference 1]
      if {![dict exists $::new_nets $id]} { dict set ::new_nets $id [new_net late_net_$id] }
      return [dict get $::new_nets $id]
    }
    flop {
      set name [lindex $reference 1]
      if {![dict exists $::flop_nets $name]} {
        dict set ::flop_nets $name [new_net "late_q_[dict size $::flop_nets]"]
      }
      return [dict get $::flop_nets $name]
    }
    tie {
      set key "$unit/[lindex $reference 1]"
      if {![dict exists $::ties $key]} {
        set master [expr {[lindex $reference 1] eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
        set name "late_tie_${unit}_[lindex $reference 1]"
        dict set ::places $name [list $x $y]
        set inst [make_inst $master $name]
        set net [new_net "${name}_net"]
        [$inst findITerm [expr {[lindex $reference 1] eq "1" ? "H" : "L"}]] connect $net
        dict set ::ties $key $net
        incr ::tie_cells
      }
      return [dict get $::ties $key]
    }
  }
  utl::error FLW 709 "Unknown reference $reference."
}

proc connect_pins {inst pins unit} {
  lassign [centre $inst] x y
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 710 "[$inst getName] has no pin $pin." }
    if {[lindex $reference 0] eq "scan_enable"} {
      lappend ::scan_enable_pins $iterm
      continue
    }
    $iterm connect [resolve $reference $x $y $unit]
  }
}

foreach entry $late_cells {
  lassign $entry name master unit pins
  connect_pins [make_inst $master $name] $pins $unit
}

set gate_nets [dict create]
set gate_cells {}
foreach entry $late_gates {
  lassign $entry name master unit clock pins
  set inst [make_inst $master $name]
  connect_pins $inst $pins $unit
  set net [new_net "late_gclk_[llength $gate_cells]"]
  [$inst findITerm GCLK] connect $net
  dict set gate_nets $name $net
  lappend gate_cells [list $inst $clock]
}

set flop_cells {}
foreach entry $late_flops {
  lassign $entry name master unit clock pins
  set inst [make_inst $master $name]
  connect_pins $inst $pins $unit
  [$inst findITerm QN] connect [resolve [list flop $name] 0 0 $unit]
  lappend flop_cells [list $inst $clock $unit]
}
utl::info FLW 711 "Created [llength $created] cells ($tie_cells tie cells) and [dict size $new_nets] nets."

# ------------------------------------------------------------------------------
#  Moved pins and dead gates
# ------------------------------------------------------------------------------
set loose_nets {}
foreach entry $late_sinks {
  lassign $entry name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 712 "No instance $name in the start database." }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { lappend loose_nets [$iterm getNet] }
  $iterm disconnect
  lassign [centre $inst] x y
  $iterm connect [resolve $reference $x $y other]
}
foreach entry $late_ports {
  lassign $entry name reference
  set bterm [$block findBTerm $name]
  set buffer NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    utl::error FLW 713 "Output $name has no port buffer."
  }
  set input [$buffer findITerm A]
  lappend loose_nets [$input getNet]
  $input disconnect
  lassign [centre $buffer] x y
  $input connect [resolve $reference $x $y other]
}

# Only cells whose output lost its last load are removed, and from them
# their fan-in that loses its last load too, so spare cells and every
# other cell without loads stay.
proc is_load_free {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 0 }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

# Nets are handled by name, since a net can be listed twice and is
# destroyed at its first turn.
set swept [dict create]
set loose_names [lmap net $loose_nets {$net getName}]
while {[llength $loose_names] > 0} {
  set net [$block findNet [lindex $loose_names end]]
  set loose_names [lrange $loose_names 0 end-1]
  if {$net eq "NULL" || ![is_load_free $net]} { continue }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "NULL"} {
    set master [$driver getMaster]
    if {[$master isBlock] || [$driver isDoNotTouch] || [regexp {^(SDF|DFF|ICG|TAP)} [$master getName]]} {
      continue
    }
    if {[dict exists $created_names [$driver getName]]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend loose_names [[$iterm getNet] getName] }
    }
    dict set swept [$driver getName] [$master getName]
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
utl::info FLW 714 "Removed [dict size $swept] cells left without loads."

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------
# New flops and clock gates take their clock from a leaf net of the tree
# nearest their place: the core_clk tree's own leaves, or the leaves below
# the clock gate that the late netlist names. A new clock gate drives its
# own flops directly.
proc clock_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [list port:[$bterm getName] $inversions] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return {} }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate:[plain_name $driver] $inversions]
    }
    if {[regexp {^(CKINV|INV)} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB|CKBUF)} $master]} {
      return {}
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set next [$iterm getNet] }
    }
    if {$next eq "NULL"} { return {} }
    set net $next
  }
  return {}
}

set leaves [dict create]
set leaf_sinks [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [dict exists $created_names [$inst getName]]} { continue }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { continue }
  dict lappend leaf_sinks [$net getName] [centre $inst]
}
dict for {name points} $leaf_sinks {
  set net [$block findNet $name]
  lassign [clock_root $net] root inversions
  if {$root eq "" || $inversions % 2 != 0} { continue }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  dict lappend leaves $root [list $net [expr {$x / [llength $points]}] [expr {$y / [llength $points]}] [llength $points]]
}

proc nearest_leaf {root x y} {
  if {![dict exists $::leaves $root]} { utl::error FLW 715 "No clock leaf below $root." }
  set best NULL
  set best_distance -1
  foreach leaf [dict get $::leaves $root] {
    lassign $leaf net lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set leaf_loads [dict create]
proc hook_clock {inst source} {
  lassign [centre $inst] x y
  if {[string match G:* $source] && [dict exists $::gate_nets [string range $source 2 end]]} {
    set net [dict get $::gate_nets [string range $source 2 end]]
  } elseif {[string match G:* $source]} {
    set net [nearest_leaf gate:[string range $source 2 end] $x $y]
  } elseif {[string match P:* $source]} {
    set net [nearest_leaf port:[string range $source 2 end] $x $y]
  } else {
    utl::error FLW 716 "[$inst getName] has no known clock ($source)."
  }
  [$inst findITerm CLK] connect $net
  dict incr ::leaf_loads [$net getName]
}
foreach entry $gate_cells {
  lassign $entry inst clock
  hook_clock $inst $clock
}
foreach entry $flop_cells {
  lassign $entry inst clock
  hook_clock $inst $clock
}
set most 0
dict for {name count} $leaf_loads {
  if {[string match late_gclk_* $name]} { continue }
  set most [expr {max($most, $count)}]
}
utl::info FLW 717 "Clock pins hooked to [dict size $leaf_loads] nets, at most $most new pins on one tree leaf."

# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------
# Each unit's new flops are spliced into one chain as a run, between the two
# consecutive flops of that chain nearest the run, entry by entry and the
# unit's other flops last. The chains of the intakes are 0 to 3, the table
# entries 0 to 7 and bank 0's events go to chain 4, entries 8 to 15 and
# bank 1's events to chain 5, the register block's other flops to chain 6.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc scan_input_on {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} { continue }
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
        if {[is_repeater [$iterm getInst]]} {
          set output [[$iterm getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set frontier $next
  }
  return NULL
}

proc chain_flops {chain} {
  set bterm [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set flops {}
  while {1} {
    set iterm [scan_input_on $net]
    if {$iterm eq "NULL"} { break }
    set inst [$iterm getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || [llength $flops] > 100000} { break }
  }
  return $flops
}

proc run_of {name} {
  if {[regexp {^g_port\[([0-3])\]\.u_intake\.} $name -> port]} { return [list intake_$port $port] }
  if {[regexp {^g_bank\[([01])\]\.u_bank\.} $name -> bank]} { return [list bank_$bank [expr {4 + $bank}]] }
  if {[regexp {u_block_table\.u_entries\.g_entry\[([0-9]+)\]\.} $name -> entry]} {
    return [expr {$entry < 8 ? {table_low 4} : {table_high 5}}]
  }
  if {[string match u_regs.* $name]} { return {registers 6} }
  utl::error FLW 718 "No scan chain for the new flop $name."
}

# Flops of one clock gate follow each other, the ungated ones come last
proc run_key {entry} {
  lassign $entry inst clock
  return [expr {[string match G:* $clock] ? "0 $clock [$inst getName]" : "1 [$inst getName]"}]
}

set runs [dict create]
foreach entry $flop_cells {
  lassign $entry inst clock
  lassign [run_of [plain_name $inst]] run chain
  dict lappend runs "$chain $run" $entry
}

set chain_lengths_before {}
set chain_lengths_after {}
set chains [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  dict set chains $chain [chain_flops $chain]
  lappend chain_lengths_before [llength [dict get $chains $chain]]
}

set scan_groups {}
dict for {key entries} $runs {
  lassign $key chain run
  set entries [lsort -command {apply {{a b} {string compare [run_key $a] [run_key $b]}}} $entries]
  set flops [lmap entry $entries {lindex $entry 0}]
  set x 0
  set y 0
  foreach inst $flops {
    lassign [centre $inst] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  set x [expr {$x / [llength $flops]}]
  set y [expr {$y / [llength $flops]}]

  # Splice ahead of the chain's flop nearest the run
  set chain_list [dict get $chains $chain]
  set best 0
  set best_distance -1
  for {set index 0} {$index < [llength $chain_list]} {incr index} {
    lassign [centre [lindex $chain_list $index]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set after [lindex $chain_list $best]
  set scan_input [$after findITerm SI]
  set previous [$scan_input getNet]
  $scan_input disconnect
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $scan_input connect $previous
  dict set chains $chain [linsert $chain_list $best {*}$flops]
  utl::info FLW 719 [format "Run %s: %d flops into chain %d ahead of %s, %.1f um from it." \
    $run [llength $flops] $chain [$after getName] [expr {$best_distance / double($dbu)}]]

  # Test enables of the run in groups of 24, each from a buffer of its own
  set pins [lmap inst $flops {$inst findITerm SE}]
  for {set first 0} {$first < [llength $pins]} {incr first 24} {
    lappend scan_groups [lrange $pins $first [expr {$first + 23}]]
  }
}

# Clock gates' test enables join the group of their nearest flop
foreach iterm $scan_enable_pins {
  lassign [centre [$iterm getInst]] x y
  set best 0
  set best_distance -1
  for {set index 0} {$index < [llength $scan_groups]} {incr index} {
    lassign [centre [[lindex [lindex $scan_groups $index] 0] getInst]] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  lset scan_groups $best [concat [lindex $scan_groups $best] [list $iterm]]
}

set enable_nets {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]] && ![dict exists $created_names [$inst getName]]} {
    lappend enable_nets [[$inst findITerm Y] getNet]
  }
}
set enable_buffers 0
foreach group $scan_groups {
  set x 0
  set y 0
  foreach iterm $group {
    lassign [centre [$iterm getInst]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set name "late_scan_enable_$enable_buffers"
  dict set places $name [list [expr {$x - $x % $site_width}] [expr {$y - ($y - [$core yMin]) % $row_height}]]
  set buffer [make_inst BUFx4_ASAP7_75t_L $name]
  set net [new_net $name]
  [$buffer findITerm Y] connect $net
  foreach iterm $group { $iterm connect $net }
  set best NULL
  set best_distance -1
  foreach enable $enable_nets {
    lassign [net_driver_place $enable] ex ey
    set distance [expr {abs($ex - $x) + abs($ey - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $enable
      set best_distance $distance
    }
  }
  [$buffer findITerm A] connect $best
  incr enable_buffers
}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chain_lengths_after [llength [chain_flops $chain]]
}
utl::info FLW 720 "Scan chains, flops before: $chain_lengths_before"
utl::info FLW 721 "Scan chains, flops after:  $chain_lengths_after"
utl::info FLW 722 "Scan enable: $enable_buffers buffers for [llength $flop_cells] flops and [llength $scan_enable_pins] clock gates."

# ------------------------------------------------------------------------------
#  Legalize the new cells alone
# ------------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $created_names [$inst getName]]} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 728 "check_placement passed."

# ------------------------------------------------------------------------------
#  What the patch touched
# ------------------------------------------------------------------------------
set moved 0
set resized 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} { continue }
  incr kept
  lassign [dict get $start_places $name] x y
  lassign [$inst getLocation] nx ny
  if {$x != $nx || $y != $ny} {
    incr moved
    utl::warn FLW 723 "$name moved from ($x, $y) to ($nx, $ny)."
  }
  if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} { incr resized }
}
set changed_nets 0
set touched_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    incr changed_nets
    lappend touched_nets $name
  }
}
set gone_nets 0
dict for {name pins} $start_nets {
  if {[$block findNet $name] eq "NULL"} { incr gone_nets }
}

utl::info FLW 724 "Cells added [llength $created], removed [dict size $swept], resized $resized,\
  moved $moved of $kept kept."
utl::info FLW 725 "Nets changed or new $changed_nets, removed $gone_nets."

set outside 0
foreach inst $created {
  set box [$inst getBBox]
  set within 0
  foreach free $free_rows {
    lassign $free cluster x_low y_low x_high y_high
    if {[$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMin] >= $y_low && [$box yMax] <= $y_high} {
      set within 1
    }
  }
  if {!$within} { incr outside }
}
utl::info FLW 729 "New cells outside the free rows: $outside of [llength $created]."

foreach free $free_rows {
  lassign $free cluster x_low y_low x_high y_high
  set area 0
  set inside 0
  foreach inst $created {
    set box [$inst getBBox]
    if {[$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMin] >= $y_low && [$box yMax] <= $y_high} {
      set area [expr {$area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
      incr inside
    }
  }
  set total [expr {double($x_high - $x_low) * ($y_high - $y_low)}]
  utl::info FLW 726 [format "Free rows %s: %d new cells, %.1f of %.1f um2 (%.0f%%)." $cluster $inside \
    [expr {$area / $dbu / $dbu}] [expr {$total / $dbu / $dbu}] [expr {100.0 * $area / $total}]]
}

set report [open $results/late_touched.txt w]
puts $report "# added"
foreach inst $created { puts $report "[$inst getName] [[$inst getMaster] getName]" }
puts $report "# removed"
dict for {name master} $swept { puts $report "$name $master" }
puts $report "# nets"
foreach name $touched_nets { puts $report $name }
close $report

orfs_write_db $results/late_placed.odb
file copy -force $::env(ECO_START_SDC) $results/late_placed.sdc
late_dump $block $results/late_placed.dump

# ------------------------------------------------------------------------------
#  Timing at the placement estimate
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 727 [format "Patched at the placement estimate: setup %.1f ps, hold %.1f ps (start %.1f, %.1f)." \
  $setup $hold $start_setup $start_hold]
report_tns -digits 1
report_design_area

# The new flops' data pins and outputs, found through the database since
# their names hold brackets
set new_inputs {}
foreach pin [all_registers -data_pins] {
  if {[dict exists $created_names [[[sta::sta_to_db_pin $pin] getInst] getName]]} { lappend new_inputs $pin }
}
set new_outputs {}
foreach pin [all_registers -output_pins] {
  if {[dict exists $created_names [[[sta::sta_to_db_pin $pin] getInst] getName]]} { lappend new_outputs $pin }
}
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -to $new_inputs -group_path_count 5 -format end
  report_checks -path_delay min -corner $corner -to $new_inputs -group_path_count 5 -format end
  report_checks -path_delay max -corner $corner -through $new_outputs -group_path_count 5 -format end
  report_checks -path_delay min -corner $corner -through $new_outputs -group_path_count 5 -format end
}
report_checks -path_delay max -corner slow -to $new_inputs -format full_clock_expanded
report_checks -path_delay max -corner slow -through $new_outputs -format full_clock_expanded

# Paths through the gates that rewrite start nets, which sit on frozen
# paths (the dispatch to the banks, the response unit's input select and
# the register read data)
foreach pattern {late_rect_* late_cof_*} {
  set outputs [get_pins -quiet $pattern/Y]
  if {[llength $outputs] == 0} { continue }
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -through $outputs -group_path_count 5 -format end
    report_checks -path_delay min -corner $corner -through $outputs -group_path_count 5 -format end
  }
  report_checks -path_delay max -corner slow -through $outputs -format full_clock_expanded
}
