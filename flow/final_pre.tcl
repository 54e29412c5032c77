# ==============================================================================
#  final_pre.tcl  supply-layer resistance and routed timing
# ==============================================================================
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# Values are the extraction rules' (ohm per square).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ------------------------------------------------------------------------------
#  Routed timing at both corners
# ------------------------------------------------------------------------------
# The stock report reads one SPEF for both corners, so each corner reads
# the extracted file here before the worst slacks are logged.
set spef $::env(RESULTS_DIR)/6_routed.spef
define_process_corner -ext_model_index 0 X
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 980 "Routed: worst setup slack [format %.1f $setup] ps, worst hold slack [format %.1f $hold] ps."
report_tns
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

# ------------------------------------------------------------------------------
#  Net names apart from instance names
# ------------------------------------------------------------------------------
# The scan enable tree names each buffer and its output net alike, which the
# written Verilog cannot hold. Such nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 981 "Renamed $renamed nets that shared an instance's name."
