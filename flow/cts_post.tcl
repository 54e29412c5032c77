# ==============================================================================
#  cts_post.tcl  SRAM clocks on the register tree, then timing repair
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  SRAM clock pins onto the nearest leaf of their own tree
# ------------------------------------------------------------------------------
proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|CLKBUF)} [[$inst getMaster] getName]]
}

# Nets below a clock net through tree buffers, and which of them reach flops
proc tree_leaves {net} {
  set leaves {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      set leaf 0
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          set leaf 1
        }
      }
      if {$leaf} { lappend leaves $current }
    }
    set frontier $next
  }
  return $leaves
}

proc driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    }
  }
  return 1e12
}

set hung 0
foreach entry $::sram_clock_nets {
  lassign $entry name net_name
  set inst [$block findInst $name]
  set root [$block findNet $net_name]
  set pin  [$inst findITerm clk]
  set box  [$inst getBBox]
  set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best $root
  set best_distance 1e12
  foreach leaf [tree_leaves $root] {
    set distance [driver_distance $leaf $x $y]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $pin connect $best
  incr hung
}
utl::info FLW 952 "Hung $hung SRAM clock pins on register tree leaves."

# ------------------------------------------------------------------------------
#  axi_clk delayed to core_clk's mean insertion
# ------------------------------------------------------------------------------
# The two clocks are timed as one synchronous system, but axi_clk's tree is
# far smaller than core_clk's. A chain of buffers between the axi_clk pin and
# its tree root brings its mean insertion at the slow corner level with
# core_clk's, so that the crossing registers see less than 30 ps of skew.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Clock leaf nets drawn across gated branches
# ------------------------------------------------------------------------------
# The tree builder leaves some leaf nets with sinks far from their driver, as
# at g_bank[0].u_bank.s2_clk, whose leaf buffer sat 120 um from its sinks.
# Those sinks missed the 60 ps clock slew limit at the typical corner once
# routed (run p07). Sinks over the flow's limit at the slow corner get a
# buffer of their own at their centre, before the crossing and port budgets
# are measured.
#
# The placement estimate reads long leaf wires short: the two pins that
# the routed repair of run s03 buffered lay 58 um from their leaf driver
# and read 77.9 ps at SS on sign-off's extraction, after standing under
# the limit here, and s05's repair buffered seven leaf nets. Register
# sinks further than OEIRAS_CLOCK_LEAF_REACH from their leaf driver are
# therefore buffered too, so that the routed repair adds no clock wire.
source $::env(OEIRAS_ROOT)/flow/clock_leaves.tcl
set leaf_slew_limit $::env(OEIRAS_CLOCK_LEAF_SLEW)
set leaf_reach      $::env(OEIRAS_CLOCK_LEAF_REACH)
set leaf_span       $::env(OEIRAS_CLOCK_LEAF_SPAN)
::clock_leaves::buffer $leaf_slew_limit $leaf_reach $leaf_span clock_leaf
utl::info FLW 967 "$::clock_leaves::far clock sinks lie over $leaf_reach um from their leaf driver."
estimate_parasitics -placement
set still_over 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $leaf_slew_limit} { incr still_over }
}
utl::info FLW 965 "Buffered $::clock_leaves::nets clock leaf nets over [format %.0f $leaf_slew_limit] ps at the slow corner with $::clock_leaves::added buffers; $still_over clock pins remain over it."

# ------------------------------------------------------------------------------
#  Scan chains by clock leaf
# ------------------------------------------------------------------------------
source $::env(OEIRAS_ROOT)/flow/scan_reorder.tcl
::scan_reorder::reorder 8
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Clock gates to the mean clock arrival
# ------------------------------------------------------------------------------
# The tree builder balances the gated branches coarsely against the
# register tree: in run p07, 212 gate branches stood up to about 90 ps
# before the mean at the fast corner. Every gate whose registers lie more
# than 20 ps off the mean at this estimate is moved once, as the port
# registers' gates are below.
source $::env(OEIRAS_ROOT)/flow/port_skew.tcl
set ::port_skew::limit_ps 20.0
foreach clock {core_clk axi_clk} {
  ::port_skew::balance $clock [::port_skew::all_registers]
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
#  Port registers to the mean clock arrival
# ------------------------------------------------------------------------------
# Offsets at this estimate grew about 1.8 times once routed (run p07), so
# gates are moved beyond 15 ps here, and a second pass takes what the first
# left.
set ::port_skew::limit_ps 15.0
foreach pass {1 2} {
  foreach clock {core_clk axi_clk} {
    ::port_skew::balance $clock
    estimate_parasitics -placement
  }
}

# Then each port register on its own, the chain heads and tails among them.
# The routed repair of run e07 still moved ten scan-port registers and one
# functional one on sign-off's extraction. Here every port register is held
# within 30 ps of core_clk's mean (80 ps of axi_clk's) at this estimate. At
# 20 ps, a trial on run r02's placement moved 11 registers and refused 75
# more (at most four onto one tree net), most of them 20 to 21 ps late,
# and one move left two registers 29.5 ps early.
source $::env(OEIRAS_ROOT)/flow/eco_scan_ports.tcl
set ::eco_scan_ports::margin_ps            20.0
set ::eco_scan_ports::functional_margin_ps 20.0
set late [concat [::eco_scan_ports::balance core_clk] [::eco_scan_ports::balance axi_clk]]
if {[::eco_scan_ports::move $late] > 0} {
  estimate_parasitics -placement
  ::eco_scan_ports::report
}

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set axi_port [$block findBTerm axi_clk]
set axi_net  [$axi_port getNet]

proc clock_gap {} {
  return [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]
}

# Each buffer takes over every load of the pin net, so the chain grows at
# the pin and the tree root stays at its end.
proc add_delay_buffer {index} {
  upvar 1 block block delay_master delay_master axi_net axi_net
  set loads {}
  foreach iterm [$axi_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set box [[[lindex $loads 0] getInst] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set buffer [odb::dbInst_create $block $delay_master axi_clk_delay_$index]
  set output [odb::dbNet_create $block axi_clk_delay_net_$index]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $axi_net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set gap_before [clock_gap]
utl::info FLW 960 "axi_clk mean insertion is [format %.1f $gap_before] ps below core_clk's at the slow corner."

# Four buffers give the delay of one, and the rest follow from the gap.
set trial 4
for {set index 0} {$index < $trial} {incr index} {
  add_delay_buffer $index
}
estimate_parasitics -placement
set step [expr {($gap_before - [clock_gap]) / $trial}]
utl::info FLW 961 "One delay buffer adds [format %.1f $step] ps."
if {$step <= 0} {
  utl::error FLW 962 "The axi_clk delay buffers add no delay."
}

set count [expr {max($trial, int($gap_before / $step))}]
for {set index $trial} {$index < $count} {incr index} {
  add_delay_buffer $index
}
estimate_parasitics -placement
set gap_slow [clock_gap]

# The first buffer drives the tree root and is slower than the rest, so the
# estimate can fall one short. Buffers are added while one more brings the
# gap closer to its target. The target lies 10 ps below zero: in run p07 the
# chain left 11.2 ps here, and the routed database had axi_clk's mean
# insertion 31 ps below core_clk's at the crossing registers.
set gap_target -10.0
while {$gap_slow - $gap_target > $step / 2 && $count < 2 * $gap_before / $step} {
  add_delay_buffer $count
  incr count
  estimate_parasitics -placement
  set gap_slow [clock_gap]
}
set gap_fast [expr {[mean_clock_arrival core_clk fast] - [mean_clock_arrival axi_clk fast]}]
utl::info FLW 963 "Inserted $count axi_clk delay buffers. Gap now [format %.1f $gap_slow] ps slow, [format %.1f $gap_fast] ps fast."
if {abs($gap_slow) > 30 || abs($gap_fast) > 30} {
  utl::error FLW 964 "axi_clk and core_clk mean insertions differ by more than 30 ps."
}

# ------------------------------------------------------------------------------
#  Core reset synchronizer's second stage clocked early
# ------------------------------------------------------------------------------
# Run s02 missed setup at func/SS by up to 39.0 ps on 87 endpoints, all from
# u_core_reset_sync.second_stage through the synchronous reset's buffer tree
# (fanouts of 69 to 87) to the valid arrays. On s02's global-routed
# database read with sign-off's extraction (run c02), against the global
# route estimate of the flow: data path +60.4 ps (the long reset nets), the
# capture clock -24.2 ps, the launch clock -9.2 ps; slack +36.5 ps estimated,
# -39.0 ps extracted. The stage hung on a register leaf at 517.6 ps, behind
# the register tree's six latency buffers, 63 ps after core_clk's mean.
# The stage takes its clock from the tree net ahead of it whose arrival lies
# nearest to its own less OEIRAS_RESET_EARLY ps at the slow corner; hold on
# its paths is repaired below with every other path. Its first stage keeps
# its leaf, and the path between them gains the same amount of hold.
set reset_stage [$block findInst {u_core_reset_sync.second_stage$_DFF_P_}]
if {$reset_stage eq "NULL"} {
  utl::error FLW 990 "u_core_reset_sync.second_stage is not in the database."
}
set reset_early $::env(OEIRAS_RESET_EARLY)
set reset_clk [$reset_stage findITerm CLK]
sta::find_timing_cmd 0
set reset_before [::port_skew::arrival core_clk $reset_clk]
set reset_net [::port_skew::earlier_net core_clk $reset_stage $reset_early]
if {$reset_net eq "NULL"} {
  utl::error FLW 991 "No core_clk tree net ahead of u_core_reset_sync.second_stage lies nearer to $reset_early ps earlier."
}
if {[::eco_scan_ports::inverted $reset_clk $reset_net]} {
  utl::error FLW 992 "The tree net [$reset_net getName] ahead of u_core_reset_sync.second_stage has the opposite polarity."
}
$reset_clk disconnect
$reset_clk connect $reset_net
estimate_parasitics -placement
sta::find_timing_cmd 0
utl::info FLW 993 [format "u_core_reset_sync.second_stage: clock taken from %s, %.1f ps at the slow corner (%.1f before)." \
  [$reset_net getName] [::port_skew::arrival core_clk $reset_clk] $reset_before]

# ------------------------------------------------------------------------------
#  Port budgets against the built tree, then repair
# ------------------------------------------------------------------------------
# The SDC computes its port delays from the mean clock arrival, which exists
# only now, so it is read with the delay chain in place.
source $::env(OEIRAS_SDC)
estimate_parasitics -placement

# Setup first with the flow's cells, then hold with the platform's delay
# cells (HB1xp67 to HB4xp67) freed as well, which the dont-use list bars
# as weak drivers. On run r02's placement the hold repair then put in
# 3,979 cells (3,918 HB4xp67) against 7,898 BUFx2, and left one scan input
# at -28.0 ps for the repair at global route, which keeps the flow's cells.
repair_timing_helper -setup -max_buffer_percent 60
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing_helper -hold -max_buffer_percent 60
set_dont_use $delay_cells

# ------------------------------------------------------------------------------
#  Reset bypass in shift mode
# ------------------------------------------------------------------------------
# With test_mode high, each reset pin passes the synchronizer's bypass
# select straight to the registers, and the shift constraints time that
# path's hold with the pin 0 ps after the clock outside. The flow
# constraints hold test_mode at 0, so the repair above does not see it: on
# run e04 it missed hold by 23.8 ps at the fast corner, from axi_rst_n to
# u_regs.u_axi_front.request. Here the flow constraints are read with
# test_mode at 1 and the reset pins' hold budget of the shift constraints,
# held 10 ps earlier as every other input is, and hold is repaired on
# those paths before the flow constraints are read again.
set ::clock_tree_built 1
source $::env(OEIRAS_SDC)
set_case_analysis 1 [get_ports test_mode]
unset_path_exceptions -hold -from [get_ports {core_rst_n axi_rst_n}]
set_input_delay {*}$core_outside -min -10 [get_ports core_rst_n]
set_input_delay {*}$axi_outside  -min -10 [get_ports axi_rst_n]
# The synchronizers' first stages feed only the deselected input of the
# bypass select (shift constraints, Resets). The pins stand in variables:
# OpenSTA parses the command's own text to name its line in a warning, and
# fails on a braced name before ']'.
set core_first [get_pins u_core_reset_sync.first_stage\$_DFF_P_/D]
set axi_first  [get_pins u_axi_reset_sync.first_stage\$_DFF_P_/D]
set_false_path -hold -from [get_ports core_rst_n] -to $core_first
set_false_path -hold -from [get_ports axi_rst_n]  -to $axi_first
set_propagated_clock [all_clocks]
set bypass_paths [find_timing_paths -path_delay min -from [get_ports {core_rst_n axi_rst_n}] \
                    -slack_max $::env(HOLD_SLACK_MARGIN) -group_path_count 1000 -endpoint_path_count 1]
utl::info FLW 986 "Reset bypass in shift mode: [llength $bypass_paths] endpoints within $::env(HOLD_SLACK_MARGIN) ps of a hold miss."
if {[llength $bypass_paths] > 0} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 1
}
utl::info FLW 988 [format "Reset bypass in shift mode: worst hold %.1f ps after repair." \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
# test_mode is a case constant in both readings of the flow constraints, so
# no repair_design saw its net: in run s01 the port buffer drove it to both
# reset synchronizers' bypass gates with 366 ps of slew at SS on sign-off's
# extraction, against the 320 ps limit. Slew and capacitance are repaired
# here with test_mode free, before the flow constraints are read again.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
source $::env(OEIRAS_SDC)
set_propagated_clock [all_clocks]

detailed_placement

# ------------------------------------------------------------------------------
#  Far clock sinks after the moves
# ------------------------------------------------------------------------------
# The gate and register moves above, the reset stage's early clock and the
# legalizer after the hold repair leave some sinks far from their leaf
# driver again. In run s06 the routed repair buffered the reset stage,
# 96 um from the tree net that it had been given, and bank 0's
# fill_q[113:114] and compare_key[15], 95 to 99 um from theirs. Every
# register sink beyond the reach now gets a buffer of its own.
::clock_leaves::buffer 1e9 $leaf_reach $leaf_span clock_far
utl::info FLW 971 "Buffered $::clock_leaves::far clock sinks over $leaf_reach um from their driver after the moves, with $::clock_leaves::added buffers."
if {$::clock_leaves::added > 0} {
  estimate_parasitics -placement
  detailed_placement
}
check_placement -verbose
