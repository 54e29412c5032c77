# ============================================================================
# trial_sta.tcl : slow-corner timing of the intake from the trial netlist
# ============================================================================
# usage: TRIAL_OUT=DIR TRIAL_NAME=NAME sta eco/trial_sta.tcl

set out  $env(TRIAL_OUT)
set name $env(TRIAL_NAME)

foreach group {SIMPLE AO OA INVBUF SEQ} {
  read_liberty $out/lib/${group}_RVT_SS.lib
}
read_verilog $out/${name}_port_intake.v
link_design port_intake

# Clock and ports as the functional constraints give them, in ps and fF
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set inputs [all_inputs -no_clocks]
set_input_delay 400 -clock core_clk $inputs
set_output_delay 400 -clock core_clk [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R $inputs
set_load 10 [all_outputs]

# Ideal clock, no wire and no repair of fanout, so the path is an estimate
# before placement
report_checks -from [get_ports req_rid*] -path_delay max -fields {fanout cap slew}
report_checks -from [get_ports req_rid*] -path_delay max -format end -group_path_count 5
