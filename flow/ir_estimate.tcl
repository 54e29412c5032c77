# ==============================================================================
#  ir_estimate.tcl  static drop of the grid at the full estimated power
# ==============================================================================
# Run through ORFS 'make run' on a floorplan or a placed database. The SRAMs
# take 4 mW (256x64) and 5 mW (64x256) each, and the logic 60 mW. Before
# placement the logic power is spread over the tap cells, which stand evenly
# in every row. Once cells are placed it is shared by cell area instead.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(FLOW_REPORT_STAGE)
load_design $stage.odb $stage.sdc
source $::env(OEIRAS_ROOT)/flow/final_pre.tcl

set logic_mw  60.0
set sram_mw   [dict create fakeram_256x64 4.0 fakeram7_64x256 5.0]
set supply    0.70

set block [ord::get_db_block]
set floorplan [string match 2_* $stage]
set placed {}
set taps {}
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  if {[string match TAPCELL* [$master getName]]} {
    lappend taps $inst
    continue
  }
  # Ties that the floorplan placed near their loads are off the rows until
  # global placement, so they are left out of a floorplan estimate.
  if {$floorplan} {
    $inst setPlacementStatus NONE
    continue
  }
  lappend placed $inst
  set total_area [expr {$total_area + [$master getWidth] * double([$master getHeight])}]
}

# Every instance gets an explicit power, so nothing is taken from activity.
foreach inst [$block getInsts] {
  set_pdnsim_inst_power -inst [$inst getName] -power 0.0
}
set sram_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_mw $master]} {
    set power [expr {[dict get $sram_mw $master] * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set sram_total [expr {$sram_total + $power}]
  }
}
if {!$floorplan} {
  set carriers "[llength $placed] placed cells by area"
  foreach inst $placed {
    set master [$inst getMaster]
    set share [expr {[$master getWidth] * double([$master getHeight]) / $total_area}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$logic_mw * 1e-3 * $share}]
  }
} else {
  set carriers "[llength $taps] tap cells"
  foreach inst $taps {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$logic_mw * 1e-3 / [llength $taps]}]
  }
}

set out [open $::env(REPORTS_DIR)/flow_ir_$stage.txt w]
puts $out [format "power   %.1f mW logic on %s, %.1f mW in the SRAMs, supply %.2f V" \
  $logic_mw $carriers [expr {$sram_total * 1e3}] $supply]

# Worst node of each net, read back from the solver's voltage file
foreach net {VDD VSS} {
  set nominal [expr {$net eq "VDD" ? $supply : 0.0}]
  set voltages $::env(REPORTS_DIR)/flow_ir_${stage}_$net.csv
  set_pdnsim_net_voltage -net $net -voltage $nominal
  analyze_power_grid -net $net -corner slow -source_type FULL -voltage_file $voltages
  set handle [open $voltages]
  gets $handle
  set worst 0.0
  set where ""
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst pin layer x y voltage
    set drop [expr {abs($voltage - $nominal)}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst at ($x, $y)"
    }
  }
  close $handle
  puts $out [format "%-7s worst drop %.1f mV, %.2f%% of the supply, at %s" $net \
    [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $where]
}
close $out
