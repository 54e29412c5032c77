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
# again for the detailed router. Clock gates whose port registers lie off
# the mean are moved first, as in the tree stage (flow/port_skew.tcl).
#
# Sourced by ORFS's global route step as POST_GLOBAL_ROUTE_TCL, after it has
# written the guides and before it writes 5_1_grt.odb.

source $::env(OEIRAS_ROOT)/flow/port_skew.tcl
source $::env(OEIRAS_ROOT)/flow/eco_scan_ports.tcl
set margin $::env(OEIRAS_PORT_SKEW_GRT_MARGIN)
set ::eco_scan_ports::margin_ps            $margin
set ::eco_scan_ports::functional_margin_ps $margin
# Before routing a tree net may take six moved registers: the clock pin
# slew is measured again at sign-off's extraction. A register whose nearest
# earlier net is full takes the next nearest with room (::oeiras_spread).
set per_net 6
set ::eco_scan_ports::per_net 100000
# Whole clock gates first, as the tree stage moves them, at the limit less
# 7 ps: on s02's global-routed database the registers of intake 0's head
# and tail gates stood +41 to +52 ps off the mean at this estimate (run
# t03), more than one tree net could take one at a time.
set ::port_skew::limit_ps [expr {50.0 - $margin - 7.0}]

# The legalizer places every buffer that insert_buffer adds. In a session
# whose legalizer had not run, insert_buffer stopped with signal 8 in
# dpl::Opendp::pointOffMacro (run t03), so it runs first here.
# Connections changed in the database leave the resizer's parasitics
# stale, and the next command stopped with EST-0104 in run s03 until they
# were estimated again.
proc ::oeiras_grt_round {label body} {
  global_route -start_incremental
  uplevel 1 $body
  estimate_parasitics -placement
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_${label}.rpt
  estimate_parasitics -global_routing
}

# In run s03's tree stage, 48 port registers behind u_walker's response
# gate stayed +56 ps late, since the gate could go no earlier and its own
# output net took four of them.
proc ::oeiras_next_net {clock inst offset counts per_net} {
  set clk [$inst findITerm CLK]
  set want [expr {[::port_skew::arrival $clock $clk] - $offset}]
  set candidates {}
  set net [$clk getNet]
  for {set level 0} {$level < 12} {incr level} {
    set out [::port_skew::driver $net]
    if {$out eq "NULL" || ![::port_skew::is_buffer [$out getInst]]} { break }
    set input NULL
    foreach in [[$out getInst] getITerms] {
      if {[$in isInputSignal]} { set input $in }
    }
    set error [expr {abs([::port_skew::arrival $clock $input] - $want)}]
    if {$error < abs($offset) - 5.0} {
      lappend candidates [list $error [$input getNet]]
    }
    set net [$input getNet]
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    set target [lindex $candidate 1]
    set name [$target getName]
    if {[dict exists $counts $name] && [dict get $counts $name] >= $per_net} { continue }
    if {[::eco_scan_ports::inverted $clk $target]} { continue }
    return $target
  }
  return NULL
}

proc ::oeiras_spread {late per_net} {
  set counts [dict create]
  set kept {}
  foreach entry [lsort -real -decreasing -index 2 $late] {
    lassign $entry inst net offset clock
    if {[dict exists $counts [$net getName]] && [dict get $counts [$net getName]] >= $per_net} {
      set net [::oeiras_next_net $clock $inst $offset $counts $per_net]
      if {$net eq "NULL"} {
        utl::warn FLW 995 [format "%s: port register %+.1f ps off the mean at the slow corner, late; every earlier tree net that is nearer takes %d moved registers, not moved." \
          [$inst getName] $offset $per_net]
        continue
      }
    }
    dict incr counts [$net getName]
    lappend kept [list $inst $net $offset $clock]
  }
  return $kept
}

estimate_parasitics -global_routing
::oeiras_grt_round port_skew_gates {
  detailed_placement
  foreach clock {core_clk axi_clk} {
    ::port_skew::balance $clock
  }
}
set moved 0
::oeiras_grt_round port_skew_registers {
  set late [concat [::eco_scan_ports::balance core_clk] [::eco_scan_ports::balance axi_clk]]
  set moved [::eco_scan_ports::move [::oeiras_spread $late $per_net]]
}
if {$moved > 0} {
  ::eco_scan_ports::report
}
utl::info FLW 994 "Port registers at global route: $::port_skew::added buffers ahead of early gates, $moved registers moved to an earlier tree net, $::eco_scan_ports::added clock buffers ahead of early registers, $::eco_scan_ports::removed tree buffers left without a load removed."

# ------------------------------------------------------------------------------
#  Far clock sinks
# ------------------------------------------------------------------------------
# In run s06 the legalizer's retry here (FLW-0970) and the moves above left
# clock sinks far from their leaf driver, and the routed repair buffered
# three of them. Clock sinks beyond the tree stage's reach get a buffer of
# their own here.
source $::env(OEIRAS_ROOT)/flow/clock_leaves.tcl
::oeiras_grt_round clock_far_sinks {
  ::clock_leaves::buffer 1e9 $::env(OEIRAS_CLOCK_LEAF_REACH) $::env(OEIRAS_CLOCK_LEAF_SPAN) clock_far_grt
}
utl::info FLW 972 "Buffered $::clock_leaves::far clock sinks over $::env(OEIRAS_CLOCK_LEAF_REACH) um from their driver at global route, with $::clock_leaves::added buffers."

# Hold and setup on the changed paths
::oeiras_grt_round port_skew_repair {
  repair_timing_helper
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The step wrote its guides before this hook; the router reads these.
write_guides $::env(RESULTS_DIR)/route.guide
