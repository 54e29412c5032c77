# ==============================================================================
#  report_place.tcl  area, Vt mix, slack and worst paths by unit
# ==============================================================================
# Run through ORFS 'make run' so that its libraries and corners are loaded.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(FLOW_REPORT_STAGE)
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(REPORTS_DIR)/flow_$stage.txt w]

proc say {text} {
  upvar 1 out out
  puts $out $text
  puts $text
}

# ------------------------------------------------------------------------------
#  Cells and area
# ------------------------------------------------------------------------------
set cells 0
set cell_area 0.0
set macro_area 0.0
set physical 0
set flops 0
set scan 0
set gates 0
set vt [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    incr physical
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} { dict incr vt $flavour }
  if {[regexp {^(DFF|SDF)} $name]} { incr flops }
  if {[string match SDF* $name]} { incr scan }
  if {[string match ICG* $name]} { incr gates }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

say "stage            $stage"
say [format "core             %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
say [format "cells            %d (area %.0f um2), taps and fill %d" $cells $cell_area $physical]
say [format "macros           %.0f um2" $macro_area]
say [format "utilization      %.1f%% of the core (cells and macros)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
say [format "flops            %d, of which scan %d; clock gates %d" $flops $scan $gates]
say [format "vt mix           LVT %d, RVT %d, SLVT %d (SLVT %.1f%% of cells)" \
  [dict get $vt L] [dict get $vt R] [dict get $vt SL] [expr {100.0 * [dict get $vt SL] / max(1, $cells)}]]

# ------------------------------------------------------------------------------
#  Slack at each corner
# ------------------------------------------------------------------------------
foreach corner $::env(CORNERS) {
  say [format "setup %-10s WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max]]
  say [format "hold  %-10s WNS %.1f ps" $corner [sta::worst_slack -corner $corner -min]]
}

# ------------------------------------------------------------------------------
#  Worst setup paths by unit, slow corner
# ------------------------------------------------------------------------------
# A unit is the first level of an instance path; ports count as their own.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    regsub {\[.*$} $name {} name
    regsub {^(rp[0-3]|fab|axi|scan)_.*$} $name {\1 port} name
    return $name
  }
  regsub {/[^/]*$} $name {} name
  set parts [split $name .]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
}

set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 \
  -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
set groups [dict create]
foreach path $paths {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack]
  }
  lassign [dict get $groups $key] count worst
  dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
}

say ""
say "failing endpoints by unit, slow corner ([llength $paths] endpoints)"
set rows {}
dict for {key value} $groups { lappend rows [list $key {*}$value] }
foreach row [lsort -real -index 2 $rows] {
  say [format "  %-44s %6d endpoints, worst %8.1f ps" {*}$row]
}

say ""
say "worst 25 paths, slow corner"
foreach path [lrange $paths 0 24] {
  set points [llength [get_property $path points]]
  say [format "  %8.1f ps  %3d points  %s -> %s" [get_property $path slack] $points \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
