# ==============================================================================
#  final_pre.tcl  supply-layer resistance and the last timing repair
# ==============================================================================
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# Values are the extraction rules' (ohm per square).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The last timing repair runs on the filled, routed database. Timing is read
# from extracted parasitics at both corners. Only where a check fails are
# cells repaired, legalized around the locked rest, and their nets routed
# again.

set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/6_eco.spef

proc eco_extract {} {
  upvar 1 spef spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Worst of both corners
proc eco_slacks {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 980 "$label: worst setup slack [format %.1f $setup] ps, worst hold slack [format %.1f $hold] ps."
  return [list $setup $hold]
}

# ------------------------------------------------------------------------------
#  Timing after routing
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
set_propagated_clock [all_clocks]
eco_extract
lassign [eco_slacks "Routed"] setup hold

if {$setup >= 0 && $hold >= 0} {
  utl::info FLW 981 "No timing check fails; the ECO changes nothing."
  return
}

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_timing -setup_margin 0 -hold_margin 4 -max_buffer_percent 5 -verbose

# repair_timing leaves some hold misses (RSZ-0064), mostly scan inputs
# between flops under different clock gates. Each gets a chain of buffers at
# its load pin, where its setup slack allows one.
set chain_cell  BUFx2_ASAP7_75t_R
set chain_fast  12.0
set chain_slow  35.0
set chained 0
foreach path [find_timing_paths -path_delay min -slack_max 4 -group_path_count 20000 -endpoint_path_count 1] {
  set pin   [$path pin]
  set name  [get_full_name $pin]
  set slack [sta::time_sta_ui [$path slack]]
  set count [expr {int(ceil((4.0 - $slack) / $chain_fast))}]
  set setup [get_property $pin slack_max]
  if {$setup < $count * $chain_slow + 10.0} {
    utl::warn FLW 984 "$name misses hold by [format %.1f $slack] ps but has only [format %.1f $setup] ps of setup slack."
    continue
  }
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $chain_cell -load_pins $name \
      -buffer_name eco_hold_${chained}_$index -net_name eco_hold_net_${chained}_$index
  }
  incr chained
}
utl::info FLW 985 "Put buffer chains on $chained hold endpoints."

# New and resized cells may move, every other cell is locked.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend touched $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 982 "Repair added or resized [llength $touched] cells."

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets of touched cells lose their wires and are routed again.
set rerouted 0
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
utl::info FLW 983 "Destroyed the wires of $rerouted nets."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ------------------------------------------------------------------------------
#  Timing after
# ------------------------------------------------------------------------------
eco_extract
eco_slacks "After the ECO"
