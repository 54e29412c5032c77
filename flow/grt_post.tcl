# ==============================================================================
#  grt_post.tcl  port registers to the mean clock arrival, at global route
# ==============================================================================
# Sign-off holds every port register within 50 ps of core_clk's mean arrival
# (5% of the period) at each corner. The tree stage holds them within 30 ps
# at the placement estimate, but that estimate moves before routing: on run
# s02's global-routed database (run c02) g_port[2].u_intake.occupancy[0]
# stood +41.4 ps off the mean at the global-route estimate and +53.5 ps on
# sign-off's extraction, and sign-off failed 7 of intake 2's registers at SS
# (+53.0 ps). From the global-route estimate to sign-off's extraction the
# registers' offsets moved by at most +15 ps late and -30 ps early (run c02,
# 17,601 clock pins, standard deviation 8.2 ps). So each port register is
# measured here once more on the global-route estimate, after the stage's
# own repair, and moved when it lies more than 50 ps less
# OEIRAS_PORT_SKEW_GRT_MARGIN off the mean: a late one takes its clock from
# an earlier tree net, an early one gets buffers ahead of its clock pin
# (flow/eco_scan_ports.tcl). The changed nets are routed again globally,
# hold and setup are repaired on those paths, and the guides are written
# again for the detailed router.
#
# Sourced by ORFS's global route step as POST_GLOBAL_ROUTE_TCL, after it has
# written the guides and before it writes 5_1_grt.odb.

source $::env(OEIRAS_ROOT)/flow/port_skew.tcl
source $::env(OEIRAS_ROOT)/flow/eco_scan_ports.tcl
set ::eco_scan_ports::margin_ps            $::env(OEIRAS_PORT_SKEW_GRT_MARGIN)
set ::eco_scan_ports::functional_margin_ps $::env(OEIRAS_PORT_SKEW_GRT_MARGIN)
# Before routing a tree net may take six moved registers: the clock pin
# slew is measured again at sign-off's extraction.
set ::eco_scan_ports::per_net 6

estimate_parasitics -global_routing
global_route -start_incremental
set late [concat [::eco_scan_ports::balance core_clk] [::eco_scan_ports::balance axi_clk]]
set moved [::eco_scan_ports::move $late]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_port_skew.rpt
estimate_parasitics -global_routing
if {$moved > 0} {
  ::eco_scan_ports::report
}
utl::info FLW 994 "Port registers at global route: $moved moved to an earlier tree net, $::eco_scan_ports::added clock buffers added ahead of early ones, $::eco_scan_ports::removed tree buffers left without a load removed."

# Hold and setup on the moved registers' paths
if {$moved > 0 || $::eco_scan_ports::added > 0} {
  global_route -start_incremental
  repair_timing_helper
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_port_skew_repair.rpt
  estimate_parasitics -global_routing
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The step wrote its guides before this hook; the router reads these.
write_guides $::env(RESULTS_DIR)/route.guide
