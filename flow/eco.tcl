# ==============================================================================
#  eco.tcl  routed repair of clock slew, slew and timing
# ==============================================================================
# Run through ORFS 'make run' on the routed, filled database. The repaired
# database is written as the fill result of the ECO variant, whose final
# report and GDS ORFS then makes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# ORFS sets the cells that repair may not use in each of its own stage
# scripts, not in load_design. Without this, run e02 repaired with
# HB1xp67 wire buffers (one drove 17.7 fF in 163 ps, setup -97.6 ps at SS)
# and HB4xp67 hold buffers.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(ECO_RESULTS)
file mkdir $out

# Parasitics of the sign-off extraction, one file a corner
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# The written SDC carries the port budgets of the tree's placement
# estimate. The flow SDC computes them again from this layout's mean clock
# arrivals, as sign-off does, and is read again after every change to the
# clock network.
proc eco_constraints {} {
  set ::clock_tree_built 1
  source $::env(OEIRAS_SDC)
  set_propagated_clock [all_clocks]
}
eco_constraints

proc eco_report {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set clock_pins 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::eco_clock_slew} { incr clock_pins }
  }
  utl::info FLW 990 [format "%s: setup %.1f ps, hold %.1f ps, %d clock pins over %.0f ps." \
    $label $setup $hold $clock_pins $::eco_clock_slew]
}

# The specification limits clock slew to 60 ps at the typical corner. The
# flow has no typical corner, so the slow corner is held to 62 ps. On
# sign-off's extraction of run s01, clock pins behind long leaf wires read
# 1.39 times their TT slew at SS (100.7 against 72.3 ps), but on run s03's
# two pins 58 um from their leaf driver read 77.9 ps at SS and 71.5 ps at
# TT, 1.09 times, where the wire and not the driver sets the edge.
set ::eco_clock_slew 62.0
eco_report "Routed"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# From here the extraction sits over the placement estimate, so that every
# net the repair adds or changes is timed with an estimated wire
# (flow/eco_estimate.tcl). The estimate starts after the fillers are
# removed: removing them afterwards stops the next resizer command with
# EST-0104 (seen in the first start of run e05, and on the platform's gcd).
# Clock nets are estimated on M5, as after the tree (flow/cts_pre.tcl):
# the platform's clock wire is 51 ohm/um, M5's 19.
set_wire_rc -clock -layer M5
# Swaps between threshold-voltage flavours (::axi_balance::flavour)
source $::env(OEIRAS_ROOT)/flow/axi_balance.tcl

source $::env(OEIRAS_ROOT)/flow/eco_estimate.tcl
::eco_estimate::start $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_FAST) $out

# ------------------------------------------------------------------------------
#  Clock leaf nets
# ------------------------------------------------------------------------------
# Leaf nets that the tree builder drew across a gated branch reach some
# sinks through long wires. Those sinks get a buffer of their own, placed
# at their centre.
# SRAM clock pins are left on their leaves: in run e02 a leaf buffer ahead
# of two walk-cache SRAMs clocked them later, and 368 endpoints at their
# inputs missed hold by up to 29.8 ps at FF.
set clock_buffers 0
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { continue }
  if {[get_property $pin slew_max] > $::eco_clock_slew} {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
# A faster flavour of the leaf's driver is tried first, since a swap keeps
# the layout and sends no net to the router: in run s06 the three buffers
# added here were among the nine cells whose wires the windowed route left
# corner to corner with kept wires.
set clock_swaps 0
foreach net [dict keys $leaves] {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
  if {[llength $driver] != 1} { continue }
  set inst [get_cells -of_objects $driver]
  set cell [get_property $inst ref_name]
  set next [::axi_balance::flavour $cell 0]
  if {$next eq ""} { continue }
  replace_cell $inst $next
  set over 0
  foreach pin [dict get $leaves $net] {
    if {[get_property $pin slew_max] > $::eco_clock_slew} { incr over }
  }
  if {$over} {
    replace_cell $inst $cell
  } else {
    incr clock_swaps
    dict unset leaves $net
  }
}
utl::info FLW 833 "Swapped the leaf driver of $clock_swaps clock leaf nets to a faster flavour."
# A swap made by replace_cell leaves the estimator's state behind the
# netlist, and the next resizer command stops with EST-0104 (trial t08).
if {$clock_swaps > 0} {
  ::eco_estimate::refresh
}
dict for {net pins} $leaves {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box  [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
    -buffer_name eco_clkbuf_$clock_buffers -net_name eco_clknet_$clock_buffers
  incr clock_buffers
}
utl::info FLW 991 "Buffered $clock_buffers clock leaf nets."

# ------------------------------------------------------------------------------
#  Port registers to the mean clock arrival
# ------------------------------------------------------------------------------
source $::env(OEIRAS_ROOT)/flow/port_skew.tcl
# Sign-off times scan_in to the head of each chain and each chain's tail
# to scan_out in functional mode, so it counts those registers as port
# registers: in run e04 the head of chain 2 arrived 63.8 ps before the
# mean at SS. After the gate step, every port register, scan or
# functional, is measured on its own (flow/eco_scan_ports.tcl): an early
# one gets buffers ahead of its own clock pin, a late one takes its clock
# from an earlier tree net. In run e06 the ungated u_walker.fab_req_addr[22]
# was left 62.0 ps late at SS, since only scan registers were taken then.
source $::env(OEIRAS_ROOT)/flow/eco_scan_ports.tcl
# The global route stage now holds the port registers to 32 ps of the
# mean at its estimate (flow/grt_post.tcl), and every move here sends nets
# to the router again. So gates move only beyond 45 ps, and registers only
# beyond 48 ps of sign-off's 50.
set ::port_skew::limit_ps                  45.0
set ::eco_scan_ports::margin_ps            2.0
set ::eco_scan_ports::functional_margin_ps 2.0
# The gates move through connections made in the database itself, after
# which the parasitics are estimated again (EST-0104 otherwise).
::port_skew::balance core_clk
::eco_estimate::refresh
::port_skew::balance axi_clk
::eco_estimate::refresh
set late [concat [::eco_scan_ports::balance core_clk] [::eco_scan_ports::balance axi_clk]]
if {[::eco_scan_ports::move $late] > 0} {
  ::eco_estimate::refresh
  ::eco_scan_ports::report
}
# Ungated functional port registers are not moved between leaves, only
# up their own branch: in run e02, which timed the changed leaf nets
# without wires, the 56 registers moved onto two core_clk leaves raised
# their clock slew to 78.9 ps at TT (34 pins over 60 ps).
# flow/port_skew_registers.tcl stays unused.

# ------------------------------------------------------------------------------
#  axi_clk to core_clk's mean at the crossing registers
# ------------------------------------------------------------------------------
# A buffer is added only where axi_clk lies more than 25 ps below core_clk:
# run s01's routed database lay 18.1 ps below, and none of its sign-off
# misses crossed between the clocks (the worst five of each mode and corner
# read).
# The chain's buffers are first swapped to a slower or faster flavour,
# which moves no wire: in run s06 this step read 23.0 ps, added nothing,
# and the own check read 31 ps on the final database.
lassign [::axi_balance::trim 30.0] trim_slow trim_fast trim_swaps
if {abs($trim_slow) > 25.0 || abs($trim_fast) > 30.0} {
  ::axi_balance::balance 30.0 25.0
}
::eco_estimate::refresh
eco_constraints
eco_report "Clock network repaired"

# ------------------------------------------------------------------------------
#  Slew, setup and hold
# ------------------------------------------------------------------------------
# Every net the repair adds is routed again, and the router passes over the
# whole die for even a few of them (39 min 47 s for 605 nets in run s01),
# so the repairs here act on sign-off's own misses only, with no margin;
# what a threshold-voltage swap can mend is left to the second repair
# (flow/eco_vt.tcl), which changes no wire.
# The drivers of pins over their slew limit first get a faster flavour
# (two rounds), which keeps the layout; repair_design then buffers what is
# left. In run s06 it buffered five nets of 94 to 144 um, and their wires
# were among those that the windowed route left corner to corner with
# kept wires.
proc eco_slew_violators {} {
  # The timer's reports bypass Tcl's output, so with_output_to_variable
  # reads nothing (trial t08); they are redirected to a string instead,
  # and the pins read must number the timer's own count of violations.
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[string match "*(VIOLATED)*" $line]} {
      set pin [get_pins -quiet [lindex $line 0]]
      if {[llength $pin] == 1} {
        lappend pins $pin
      } else {
        utl::error FLW 834 "Cannot read a slew violation: $line"
      }
    }
  }
  set count [sta::max_slew_violation_count]
  if {$count != [llength $pins]} {
    utl::error FLW 834 "The timer counts $count slew violations, and [llength $pins] were read from its report."
  }
  return $pins
}
set slew_swaps 0
for {set round 1} {$round <= 2} {incr round} {
  set violators [eco_slew_violators]
  utl::info FLW 835 "Slew round $round: [llength $violators] pins over their limit."
  set seen [dict create]
  foreach pin $violators {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} { continue }
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    if {[dict exists $seen $name]} { continue }
    dict set seen $name 1
    set cell [get_property $inst ref_name]
    set next [::axi_balance::flavour $cell 0]
    if {$next eq "" || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} { continue }
    replace_cell $inst $next
    incr slew_swaps
  }
  if {[dict size $seen] == 0} { break }
}
utl::info FLW 836 "Swapped $slew_swaps slew drivers to a faster flavour; [llength [eco_slew_violators]] pins over their limit remain."
if {$slew_swaps > 0} {
  ::eco_estimate::refresh
}
repair_design -slew_margin 0 -cap_margin 0

# Sign-off takes an input's hold budget from a register of its own choice,
# up to 6 ps later than the flow's, and the flow constraints hold the data
# inputs 10 ps earlier than sign-off does, so sign-off's slack is at least
# 4 ps above the flow's. Inputs below -4 ps get a buffer at their load pin.
# At 0 ps, 26 inputs of run s01's routed database would have had one.
set input_buffers 0
set input_loads {}
foreach path [find_timing_paths -path_delay min -from [all_inputs] -slack_max -4 \
                -group_path_count 1000 -endpoint_path_count 1] {
  lappend input_loads [$path pin]
}
foreach pin $input_loads {
  if {[get_property $pin slack_max] < 60} {
    utl::warn FLW 994 "[get_full_name $pin] is near a hold miss but has too little setup slack for a buffer."
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
    -buffer_name eco_holdbuf_$input_buffers -net_name eco_holdnet_$input_buffers
  incr input_buffers
}
utl::info FLW 995 "Buffered $input_buffers input hold endpoints."

# A register input below 0 ps of hold whose path has no cell left to slow
# stayed below it after the threshold-voltage repair of runs s01 (-5.5 ps)
# and s03 (-0.9 ps at g_bank[0].u_bank.fill_data_word[1]), which slowed
# logic cells only. That repair now also slows the launching register of
# an endpoint still below 0 ps (flow/eco_vt.tcl); an LVT to RVT swap of
# SDFHx1 adds 6.5 to 9.4 ps to its clock-to-QN fall at the fast corner
# (the kit's Liberty tables, the four smallest loads at the smallest clock
# slew). So only endpoints below -5 ps get a
# buffer at their pin here: in run s06 one endpoint at -0.3 ps got one, and
# its wires were among those that the windowed route left corner to
# corner with kept wires.
set ::eco_hold_buffer_below -5.0
set buffered [dict create]
foreach pin $input_loads {
  dict set buffered [get_full_name $pin] 1
}
set hold_buffers 0
set hold_loads {}
foreach path [find_timing_paths -path_delay min -slack_max $::eco_hold_buffer_below -group_path_count 1000 -endpoint_path_count 1] {
  set pin [$path pin]
  if {[dict exists $buffered [get_full_name $pin]] || [$pin is_top_level_port]} { continue }
  lappend hold_loads $pin
}
foreach pin $hold_loads {
  if {[get_property $pin slack_max] < 60} {
    utl::warn FLW 944 "[get_full_name $pin] misses hold but has too little setup slack for a buffer."
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
    -buffer_name eco_holdbuf_r$hold_buffers -net_name eco_holdnet_r$hold_buffers
  incr hold_buffers
}
utl::info FLW 945 "Buffered $hold_buffers register hold endpoints below $::eco_hold_buffer_below ps."

# Setup and hold are left to the threshold-voltage repair. On sign-off's
# extraction of run s01's routed database, 21 endpoints missed setup at
# func/SS (worst -29.1 ps) and 18 missed hold at FF (worst -6.3 ps); this
# step's former margins of 10 and 8 ps had added or resized 599 cells there.

# ------------------------------------------------------------------------------
#  Reset bypass in shift mode
# ------------------------------------------------------------------------------
# With test_mode high, each reset pin passes the synchronizer's bypass
# select straight to the registers, and the shift constraints time that
# path's hold with the pin 0 ps after the clock outside. The flow
# constraints hold test_mode at 0, so the repairs above do not see it: on
# run e04 it missed hold by 23.8 ps at the fast corner, from axi_rst_n to
# u_regs.u_axi_front.request. Here the flow constraints are read with
# test_mode at 1 and the reset pins' hold budget of the shift constraints,
# held 10 ps earlier as every other input is, hold is repaired on those
# paths, and the flow constraints are then read again.
proc eco_reset_bypass_constraints {} {
  set ::clock_tree_built 1
  source $::env(OEIRAS_SDC)
  set_case_analysis 1 [get_ports test_mode]
  unset_path_exceptions -hold -from [get_ports {core_rst_n axi_rst_n}]
  set_input_delay {*}$core_outside -min -10 [get_ports core_rst_n]
  set_input_delay {*}$axi_outside  -min -10 [get_ports axi_rst_n]
  # The synchronizers' first stages feed only the deselected input of the
  # bypass select (shift constraints, Resets).
  # The pins stand in variables: OpenSTA parses the command's own text to
  # name its line in a warning, and fails on a braced name before ']'.
  set core_first [get_pins u_core_reset_sync.first_stage\$_DFF_P_/D]
  set axi_first  [get_pins u_axi_reset_sync.first_stage\$_DFF_P_/D]
  set_false_path -hold -from [get_ports core_rst_n] -to $core_first
  set_false_path -hold -from [get_ports axi_rst_n]  -to $axi_first
  set_propagated_clock [all_clocks]
}
eco_reset_bypass_constraints
set bypass_paths [find_timing_paths -path_delay min -from [get_ports {core_rst_n axi_rst_n}] \
                    -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
utl::info FLW 986 "Reset bypass in shift mode: [llength $bypass_paths] endpoints below 0 ps of hold."
foreach path [lrange $bypass_paths 0 9] {
  utl::info FLW 987 [format "  %s: hold slack %.1f ps" [get_full_name [$path pin]] \
    [sta::time_sta_ui [$path slack]]]
}
if {[llength $bypass_paths] > 0} {
  repair_timing -hold -hold_margin 0 -max_buffer_percent 1
}
set bypass_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 988 [format "Reset bypass in shift mode: worst hold %.1f ps after repair." $bypass_worst]
eco_constraints

# ------------------------------------------------------------------------------
#  Legalize new and resized cells
# ------------------------------------------------------------------------------
# A swap between threshold voltages keeps the cell's layout, so such
# cells keep their place and their nets keep their wires.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

set touched {}
set swapped 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lappend touched $inst
  } elseif {[dict get $masters $name] ne $master &&
            [footprint [dict get $masters $name]] ne [footprint $master]} {
    lappend touched $inst
  } else {
    if {[dict get $masters $name] ne $master} {
      incr swapped
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
utl::info FLW 992 "Repair added or resized [llength $touched] cells and swapped the threshold voltage of $swapped."

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# ------------------------------------------------------------------------------
#  Route the touched nets
# ------------------------------------------------------------------------------
# A net is routed again when its pins changed or one of its cells was
# added, resized or moved (ECO_ROUTE = changed, the default). With
# ECO_ROUTE = all, every signal wire is removed and the router routes the
# block again from the stored and the new guides (2 h 39 min in run e07).
set moved [dict create]
foreach inst $touched {
  dict set moved [$inst getName] 1
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name  [$net getName]
  set pins  [net_pins $net]
  set dirty [expr {![dict exists $connections $name] || [dict get $connections $name] ne $pins}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      set dirty 1
    }
  }
  if {$::env(ECO_ROUTE) eq "all"} {
    set dirty 1
  }
  set wire [$net getWire]
  if {$dirty && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 993 "Removed the wires of $rerouted nets."

global_route -end_incremental
write_guides $out/eco.guide

# Nets that keep their wires lose their guides. The nets to route are
# those left with guides and no wire.
set kept 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
  }
}
utl::info FLW 996 "Kept the wires of $kept nets."

set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0 \
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::warn FLW 997 "[$net getName] has neither wires nor guides."
    incr unguided
  }
}
if {$unguided > 0} {
  utl::error FLW 998 "$unguided nets cannot be routed."
}

# Placed repair, kept for inspection
orfs_write_db $out/eco_placed.odb

# Timing of the placed repair: extraction on the nets that keep their wires,
# the placement estimate on the changed ones. With ECO_STOP_BEFORE_ROUTE = 1
# (make eco-placed) the script ends here, so that a change to the repair
# can be judged before detailed routing.
eco_report "Placed repair (extraction and estimate)"
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_checks -path_delay max -corner slow -group_path_count 10 -format end
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE) eq "1"} {
  utl::info FLW 999 "Stopped before detailed routing (ECO_STOP_BEFORE_ROUTE)."
  exit
}

# Only the nets that lost their wires are routed, in a scratch session
# that holds every other wire (flow/eco_route.tcl). With no such net
# (threshold-voltage swaps alone), the router is not started.
if {$rerouted == 0} {
  utl::info FLW 824 "No net lost its wires: detailed routing is skipped."
} else {
  source $::env(OEIRAS_ROOT)/flow/eco_route.tcl
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $out/6_1_fill.odb
orfs_write_sdc $out/6_1_fill.sdc
file copy -force $out/6_1_fill.sdc $out/6_final.sdc

# ------------------------------------------------------------------------------
#  Timing after the repair
# ------------------------------------------------------------------------------
# Wires of the rerouted nets are extracted afresh. The database is already
# written, so the extraction cannot touch it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/eco.spef
read_spef -corner slow $out/eco.spef
read_spef -corner fast $out/eco.spef
eco_report "After the ECO (own extraction)"
