# ==============================================================================
#  congestion_image.tcl  global-route usage per gcell for congestion_image.py
# ==============================================================================
# Writes one line a gcell whose worst routing layer is at least half used:
# its box in um and that layer's usage over its capacity, as the router
# stores them (tracks under obstructions and the layer adjustment count as
# used). CONGESTION_LAYERS names the layers, M2 to M7 when unset. Macros
# follow.

read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set grid  [$block getGCellGrid]
set out   [open $::env(CONGESTION_OUT) w]

set names {M2 M3 M4 M5 M6 M7}
if {[info exists ::env(CONGESTION_LAYERS)] && $::env(CONGESTION_LAYERS) ne ""} {
  set names $::env(CONGESTION_LAYERS)
}
set layers {}
foreach name $names {
  lappend layers [[ord::get_db_tech] findLayer $name]
}

set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set cells 0
for {set xi 0} {$xi < [llength $xs] - 1} {incr xi} {
  for {set yi 0} {$yi < [llength $ys] - 1} {incr yi} {
    set worst 0.0
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $xi $yi]
      if {$capacity > 0} {
        set worst [expr {max($worst, [$grid getUsage $layer $xi $yi] / double($capacity))}]
      }
    }
    if {$worst >= 0.5} {
      puts $out [format "gcell %.3f %.3f %.3f %.3f %.3f" \
        [expr {[lindex $xs $xi] / double($dbu)}] [expr {[lindex $ys $yi] / double($dbu)}] \
        [expr {[lindex $xs [expr {$xi + 1}]] / double($dbu)}] [expr {[lindex $ys [expr {$yi + 1}]] / double($dbu)}] $worst]
      incr cells
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  puts $out [format "macro %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
close $out
utl::info FLW 808 "Wrote $cells gcells at half use or more of [expr {([llength $xs] - 1) * ([llength $ys] - 1)}]."
