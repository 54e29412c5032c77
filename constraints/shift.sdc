# ============================================================================
# shift.sdc : oeiras_iommu scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]

# The tester runs both clocks at the shift rate with rising edges aligned,
# so the pair stays one synchronous system.
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en switches at the tester's shift rate, so it is timed here as an
# input against core_clk with the 30% budget of every test pin, through its
# buffer tree to each scan flop and clock gate. Left free, it also times the
# capture paths at the shift period.
# The tester drives both resets past their synchronizers in shift mode.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
set root_port_inputs  [get_ports -filter "direction == input"  rp*]
set root_port_outputs [get_ports -filter "direction == output" rp*]
set fabric_inputs     [get_ports -filter "direction == input"  fab_*]
set fabric_outputs    [get_ports -filter "direction == output" fab_*]
set axi_inputs        [get_ports -filter "direction == input && name != axi_clk && name != axi_rst_n" axi_*]
set axi_outputs       [get_ports -filter "direction == output" {axi_* err_irq}]
set test_inputs       [get_ports {scan_en test_mode}]
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set axi_scan_input    [get_ports {scan_in[7]}]
set axi_scan_output   [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 $root_port_outputs
set_load 15 $fabric_outputs
set_load 10 $axi_outputs
set_load 10 $core_scan_outputs
set_load 10 $axi_scan_output

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port has 30% of the 10 ns shift period outside the block, counted
# from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside  [at_mean_arrival axi_clk]

# Root ports
set_input_delay  {*}$core_outside -max 3000 $root_port_inputs
set_input_delay  {*}$core_outside -min 0    $root_port_inputs
set_output_delay {*}$core_outside -max 3000 $root_port_outputs
set_output_delay {*}$core_outside -min 0    $root_port_outputs

# Fabric walk port
set_input_delay  {*}$core_outside -max 3000 $fabric_inputs
set_input_delay  {*}$core_outside -min 0    $fabric_inputs
set_output_delay {*}$core_outside -max 3000 $fabric_outputs
set_output_delay {*}$core_outside -min 0    $fabric_outputs

# AXI4-Lite and error interrupt
set_input_delay  {*}$axi_outside  -max 3000 $axi_inputs
set_input_delay  {*}$axi_outside  -min 0    $axi_inputs
set_output_delay {*}$axi_outside  -max 3000 $axi_outputs
set_output_delay {*}$axi_outside  -min 0    $axi_outputs

# Scan and test pins, chains 0 to 6 on core_clk and chain 7 on axi_clk
set_input_delay  {*}$core_outside -max 3000 $test_inputs
set_input_delay  {*}$core_outside -min 0    $test_inputs
set_input_delay  {*}$core_outside -max 3000 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_output_delay {*}$core_outside -max 3000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs
set_input_delay  {*}$axi_outside  -max 3000 $axi_scan_input
set_input_delay  {*}$axi_outside  -min 0    $axi_scan_input
set_output_delay {*}$axi_outside  -max 3000 $axi_scan_output
set_output_delay {*}$axi_outside  -min 0    $axi_scan_output

# Resets, which test_mode passes straight to the registers
set_input_delay  {*}$core_outside -max 3000 [get_ports core_rst_n]
set_input_delay  {*}$core_outside -min 0    [get_ports core_rst_n]
set_input_delay  {*}$axi_outside  -max 3000 [get_ports axi_rst_n]
set_input_delay  {*}$axi_outside  -min 0    [get_ports axi_rst_n]

# With test_mode high, each reset pin reaches the registers through the
# synchronizer's bypass select, and the synchronizer's two stages feed only
# the deselected input of that select (reset_sync.sv). A hold race into the
# first stage therefore changes no register or output in shift mode.
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins {u_core_reset_sync.first_stage$_DFF_P_/D}]
set_false_path -hold -from [get_ports axi_rst_n] -to [get_pins {u_axi_reset_sync.first_stage$_DFF_P_/D}]
