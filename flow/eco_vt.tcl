# ==============================================================================
#  eco_vt.tcl  second routed repair: threshold-voltage swaps only
# ==============================================================================
# Run through ORFS 'make run' on the routed repair (variant eco). A swap
# between the LVT, RVT and SLVT flavours of a cell keeps its layout, pins
# and place, so no cell moves and no wire changes: the repaired database is
# written as the fill result of variant eco_vt, whose final report and GDS
# ORFS then makes. The script stops with an error if any cell was added,
# removed, moved or given another footprint, or if any connection changed.
#
# Timing is read on sign-off's own extraction of variant eco at all three
# corners (SS, TT and FF): on run e02, hold at TT was worse than at SS and
# FF on the core_clk to axi_clk crossing, and the flow loads only the slow
# and the fast corner.

set ::env(CORNERS) "slow typical fast"
set ::env(TYPICAL_LIB_FILES) [string map {_SS_ _TT_} $::env(SLOW_LIB_FILES)]
foreach lib $::env(TYPICAL_LIB_FILES) {
  if {![file exists $lib]} {
    error "eco_vt: typical library $lib does not exist"
  }
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set out   $::env(ECO_VT_RESULTS)
file mkdir $out

set spef_dir $::env(ECO_VT_SPEF_DIR)
read_spef -corner slow    $spef_dir/SS.spef
read_spef -corner typical $spef_dir/TT.spef
read_spef -corner fast    $spef_dir/FF.spef

# Port budgets from this layout's mean clock arrivals, as sign-off's.
set ::clock_tree_built 1
source $::env(OEIRAS_SDC)
set_propagated_clock [all_clocks]

# Margins: swaps change no wire, so the extraction stays sign-off's.
set setup_margin 3.0
set hold_margin  3.0
# A slower cell drives its net with a slower edge: keep it under 250 ps
# against the specification's 320 ps.
set slew_ceiling 250.0

# The timer's worst-slack figure is not kept up to date across
# replace_cell (a trial on p09 read -678 ps where no endpoint failed), so
# the figures come from the paths themselves.
proc worst_and_count {side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set count [llength [find_timing_paths -path_delay $side -slack_max 0 \
                        -group_path_count 100000 -endpoint_path_count 1]]
  return [list $worst $count]
}

proc vt_report {label} {
  lassign [worst_and_count max] setup setup_ends
  lassign [worst_and_count min] hold hold_ends
  utl::info FLW 960 [format "%s: setup %.1f ps (%d endpoints below 0), hold %.1f ps (%d endpoints below 0), three corners." \
    $label $setup $setup_ends $hold $hold_ends]
}

# ------------------------------------------------------------------------------
#  The layout before the repair
# ------------------------------------------------------------------------------
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

proc layout_state {} {
  set block [ord::get_db_block]
  set state [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set state inst [$inst getName] [list [footprint [[$inst getMaster] getName]] \
      [$box xMin] [$box yMin] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state net [$net getName] [lsort $pins]
  }
  return $state
}

set layout_before [layout_state]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

vt_report "Before"

# ------------------------------------------------------------------------------
#  Setup: faster flavours on the failing paths
# ------------------------------------------------------------------------------
# repair_timing cannot serve here: on this routed database its Vt move
# stopped with a segmentation fault in the global router's callback
# (GlobalRouter::addDirtyNet from dbInst::swapMaster), since the router
# holds no routing of its own in this session. The setup swaps are made
# after the hold step, with replace_cell and the same kind of checks.
proc faster {cell} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $cell -> base]} {
    set next ${base}_ASAP7_75t_L
  } elseif {[regexp {^(.*)_ASAP7_75t_L$} $cell -> base]} {
    set next ${base}_ASAP7_75t_SL
  } else {
    return ""
  }
  if {[llength [get_lib_cells -quiet */$next]] == 0} {
    return ""
  }
  return $next
}

# ------------------------------------------------------------------------------
#  Hold: slower flavours along the failing paths
# ------------------------------------------------------------------------------
# Along the worst hold path to each endpoint below the margin, from the
# endpoint back to the launching register, each logic cell gets the next
# slower flavour (SLVT to LVT to RVT) while the setup slack through its
# output stays at or above the setup margin, its output slew under the
# ceiling, and the endpoint's hold slack grows.
proc slower {cell} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $cell -> base]} {
    set next ${base}_ASAP7_75t_L
  } elseif {[regexp {^(.*)_ASAP7_75t_L$} $cell -> base]} {
    set next ${base}_ASAP7_75t_R
  } else {
    return ""
  }
  if {[llength [get_lib_cells -quiet */$next]] == 0} {
    return ""
  }
  return $next
}

set registers [dict create]
foreach inst [all_registers] {
  dict set registers [get_full_name $inst] 1
}

# Hold failures by endpoint, in ps.
proc hold_failures {} {
  set failures [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    dict set failures [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
  }
  return $failures
}
set hold_failures_before [hold_failures]

# The pins that drive the nets into a cell's inputs.
proc drivers {inst} {
  set pins {}
  foreach input [get_pins -of_objects $inst -filter "direction==input"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction==output"] {
      lappend pins $driver
    }
  }
  return $pins
}

set hold_swaps 0
for {set round 1} {$round <= 6} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin \
              -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  # A path object does not outlive a change to the netlist: take the
  # endpoints first, and each endpoint's worst path just before its swaps.
  set end_pins [lmap end $ends { $end pin }]
  set changed 0
  foreach end_pin $end_pins {
    if {[get_property $end_pin slack_min] >= $hold_margin} {
      continue
    }
    set worst [lindex [find_timing_paths -path_delay min -to $end_pin \
                         -group_path_count 1 -endpoint_path_count 1] 0]
    if {$worst eq ""} {
      continue
    }
    foreach pin [[$worst path] pins] {
      if {[get_property $end_pin slack_min] >= $hold_margin} {
        break
      }
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set cell [get_property $inst ref_name]
      # Registers, clock gates and macros load the clock tree: a new
      # flavour changes their clock pin's capacitance and so the tree's
      # arrivals. A trial on p09 that slowed 1,621 launching scan flops
      # moved an SRAM address path from +9.1 ps to -4.0 ps of setup.
      if {[dict exists $registers $name] || [string match ICG* $cell]
          || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        break
      }
      set next [slower $cell]
      if {$next ne ""} {
        # The slower edge raises the hold time of the registers downstream,
        # and the new input capacitance changes the drivers' delay to
        # their other loads: the worst hold slack through the cell and
        # through each of its drivers may not fall below both its old value
        # and the margin. (A trial on p09 without these checks left 12 more
        # endpoints below zero.)
        set watched [concat [list $pin] [drivers $inst]]
        set hold_before [get_property $end_pin slack_min]
        set through_before [lmap watch $watched { get_property $watch slack_min }]
        replace_cell $inst $next
        set worse 0
        foreach watch $watched old $through_before {
          set new [get_property $watch slack_min]
          if {$new < $old && $new < $hold_margin} {
            set worse 1
          }
        }
        if {$worse
            || [get_property $pin slack_max] < $setup_margin
            || [get_property $pin slew_max] > $slew_ceiling
            || [get_property $end_pin slack_min] <= $hold_before} {
          replace_cell $inst $cell
        } else {
          incr changed
          incr hold_swaps
        }
      }
    }
  }
  utl::info FLW 961 "Hold round $round: [llength $end_pins] endpoints below $hold_margin ps, $changed cells slowed."
  if {$changed == 0} {
    break
  }
}
vt_report "After hold swaps"

# An endpoint still below 0 ps whose worst path has no logic cell left to
# slow, such as a scan flop's output straight into the next flop's scan
# input, gets its launching register one flavour slower. The new clock pin
# capacitance moves the arrivals of its leaf's other sinks, so the setup
# slack at the register's outputs must stay at or above the margin, and
# the setup and hold slack at every data pin of the leaf's sinks may not
# fall below both its old value and the margin. At most 50 registers: on
# p09, slowing 1,621 launching scan flops at once moved an SRAM address
# path from +9.1 to -4.0 ps of setup.
proc leaf_data_pins {register} {
  set clock_pin [get_pins -quiet "[get_full_name $register]/CLK"]
  if {[llength $clock_pin] != 1} { return {} }
  set pins {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==input"] {
    foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction!=input"] {
      lappend pins $pin
    }
    foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction==input"] {
      if {[get_full_name $pin] ne [get_full_name $load]} { lappend pins $pin }
    }
  }
  return $pins
}
set register_swaps 0
foreach end_pin [lmap end [find_timing_paths -path_delay min -slack_max 0 \
                             -group_path_count 100000 -endpoint_path_count 1] { $end pin }] {
  if {$register_swaps >= 50} { break }
  if {[$end_pin is_top_level_port] || [get_property $end_pin slack_min] >= 0} { continue }
  set worst [lindex [find_timing_paths -path_delay min -to $end_pin -group_path_count 1 -endpoint_path_count 1] 0]
  if {$worst eq ""} { continue }
  set launch ""
  foreach pin [[$worst path] pins] {
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      set launch [get_cells -of_objects $pin]
      break
    }
  }
  if {$launch eq "" || ![dict exists $registers [get_full_name $launch]]} { continue }
  set cell [get_property $launch ref_name]
  set next [slower $cell]
  if {$next eq ""} { continue }
  set outputs [get_pins -of_objects $launch -filter "direction==output"]
  set watched [leaf_data_pins $launch]
  set hold_before [get_property $end_pin slack_min]
  set hold_old  [lmap watch $watched { get_property $watch slack_min }]
  set setup_old [lmap watch $watched { get_property $watch slack_max }]
  replace_cell $launch $next
  set worse 0
  foreach watch $watched old_hold $hold_old old_setup $setup_old {
    set new_hold  [get_property $watch slack_min]
    set new_setup [get_property $watch slack_max]
    if {($new_hold < $old_hold && $new_hold < $hold_margin)
        || ($new_setup < $old_setup && $new_setup < $setup_margin)} {
      set worse 1
    }
  }
  foreach output $outputs {
    if {[get_property $output slack_max] < $setup_margin || [get_property $output slew_max] > $slew_ceiling} {
      set worse 1
    }
  }
  set hold_after [get_property $end_pin slack_min]
  if {$worse || $hold_after <= $hold_before} {
    replace_cell $launch $cell
    utl::info FLW 837 [format "%s: launching register %s kept, hold %.1f ps." \
      [get_full_name $end_pin] [get_full_name $launch] $hold_before]
  } else {
    incr register_swaps
    incr hold_swaps
    utl::info FLW 837 [format "%s: launching register %s %s to %s, hold %.1f to %.1f ps." \
      [get_full_name $end_pin] [get_full_name $launch] $cell $next $hold_before $hold_after]
  }
}
utl::info FLW 838 "Slowed $register_swaps launching registers."
vt_report "After launching-register swaps"
set fresh 0
dict for {end_name slack} [hold_failures] {
  if {![dict exists $hold_failures_before $end_name]} {
    incr fresh
    if {$fresh <= 20} {
      utl::warn FLW 966 [format "%s: hold slack %.2f ps after the swaps, at or above 0 before." $end_name $slack]
    }
  }
}
utl::info FLW 967 "$fresh endpoints fell below 0 ps of hold during the swaps."

# The leaf buffers that the routed repair put ahead of a few slow clock
# sinks (eco_clkbuf_*) clock those sinks later than their neighbours. On
# run e03, eco_clkbuf_1136231 took 40.6 ps at FF ahead of
# u_regs.u_axi_front.request, whose data input then missed hold by 18 ps
# on a path of three cells. Where a hold miss remains at a register behind
# such a buffer, the buffer gets the next faster flavour, kept only if that
# endpoint's hold slack grows and the setup and hold slack at every data
# input and output of the buffer's sinks does not fall below both its old
# value and the margin.
proc watched_sink_pins {net} {
  set pins {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $load]] {
      set pin_net [get_nets -quiet -of_objects $pin]
      if {[llength $pin_net] == 1 && [get_full_name $pin_net] ne [get_full_name $net]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set leaf_swaps 0
set leaf_tried [dict create]
foreach end_pin [lmap end [find_timing_paths -path_delay min -slack_max 0 \
                             -group_path_count 100000 -endpoint_path_count 1] { $end pin }] {
  if {[$end_pin is_top_level_port]} {
    continue
  }
  set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $end_pin]]/CLK"]
  if {[llength $clock_pin] != 1} {
    continue
  }
  set clock_net [get_nets -quiet -of_objects $clock_pin]
  set leaf_driver [get_pins -quiet -of_objects $clock_net -filter "direction==output"]
  if {[llength $leaf_driver] != 1} {
    continue
  }
  set buffer [get_cells -of_objects $leaf_driver]
  set buffer_name [get_full_name $buffer]
  if {![string match eco_clkbuf_* $buffer_name] || [dict exists $leaf_tried $buffer_name]} {
    continue
  }
  dict set leaf_tried $buffer_name 1
  set cell [get_property $buffer ref_name]
  set next [faster $cell]
  if {$next eq ""} {
    continue
  }
  set watched [watched_sink_pins $clock_net]
  set hold_before [get_property $end_pin slack_min]
  set hold_old  [lmap watch $watched { get_property $watch slack_min }]
  set setup_old [lmap watch $watched { get_property $watch slack_max }]
  replace_cell $buffer $next
  set worse 0
  foreach watch $watched old_hold $hold_old old_setup $setup_old {
    set new_hold  [get_property $watch slack_min]
    set new_setup [get_property $watch slack_max]
    if {($new_hold < $old_hold && $new_hold < $hold_margin)
        || ($new_setup < $old_setup && $new_setup < $setup_margin)} {
      set worse 1
    }
  }
  set hold_after [get_property $end_pin slack_min]
  if {$worse || $hold_after <= $hold_before} {
    replace_cell $buffer $cell
    utl::info FLW 969 [format "%s (%s ahead of %s): %s kept, hold %.1f ps." \
      $buffer_name $cell [get_full_name $end_pin] $cell $hold_before]
  } else {
    incr leaf_swaps
    utl::info FLW 969 [format "%s (%s ahead of %s): %s, hold %.1f to %.1f ps." \
      $buffer_name $cell [get_full_name $end_pin] $next $hold_before $hold_after]
  }
}
vt_report "After leaf-buffer swaps"

# Setup, after hold: along the worst setup path to each endpoint below the
# margin, each logic cell gets the next faster flavour (RVT to LVT to
# SLVT) while the endpoint's setup slack grows, the worst setup slack
# through the cell's drivers does not fall below both its old value and
# the margin, and the worst hold slack through the cell and its drivers
# does not either.
set setup_swaps 0
for {set round 1} {$round <= 6} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $setup_margin \
              -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  set end_pins [lmap end $ends { $end pin }]
  set changed 0
  foreach end_pin $end_pins {
    if {[get_property $end_pin slack_max] >= $setup_margin} {
      continue
    }
    set worst [lindex [find_timing_paths -path_delay max -to $end_pin \
                         -group_path_count 1 -endpoint_path_count 1] 0]
    if {$worst eq ""} {
      continue
    }
    foreach pin [[$worst path] pins] {
      if {[get_property $end_pin slack_max] >= $setup_margin} {
        break
      }
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set cell [get_property $inst ref_name]
      if {[dict exists $registers $name] || [string match ICG* $cell]
          || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        break
      }
      set next [faster $cell]
      if {$next eq ""} {
        continue
      }
      set feeders [drivers $inst]
      set watched [concat [list $pin] $feeders]
      set setup_before [get_property $end_pin slack_max]
      set hold_old  [lmap watch $watched { get_property $watch slack_min }]
      set setup_old [lmap feeder $feeders { get_property $feeder slack_max }]
      replace_cell $inst $next
      set worse 0
      foreach watch $watched old $hold_old {
        set new [get_property $watch slack_min]
        if {$new < $old && $new < $hold_margin} {
          set worse 1
        }
      }
      foreach feeder $feeders old $setup_old {
        set new [get_property $feeder slack_max]
        if {$new < $old && $new < $setup_margin} {
          set worse 1
        }
      }
      if {$worse || [get_property $end_pin slack_max] <= $setup_before} {
        replace_cell $inst $cell
      } else {
        incr changed
        incr setup_swaps
      }
    }
  }
  utl::info FLW 968 "Setup round $round: [llength $end_pins] endpoints below $setup_margin ps, $changed cells made faster."
  if {$changed == 0} {
    break
  }
}
vt_report "After setup swaps"

# ------------------------------------------------------------------------------
#  Nothing but flavours changed
# ------------------------------------------------------------------------------
set layout_after [layout_state]
if {[dict get $layout_before net] ne [dict get $layout_after net]} {
  utl::error FLW 962 "A connection changed during the threshold-voltage repair."
}
set swapped 0
dict for {name entry} [dict get $layout_before inst] {
  if {![dict exists $layout_after inst $name] || [dict get $layout_after inst $name] ne $entry} {
    utl::error FLW 963 "$name was removed, moved or given another footprint."
  }
}
if {[dict size [dict get $layout_after inst]] != [dict size [dict get $layout_before inst]]} {
  utl::error FLW 964 "Cells were added during the threshold-voltage repair."
}
set flavours [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters [$inst getName]] ne $master} {
    incr swapped
    dict incr flavours "[dict get $masters [$inst getName]] -> $master"
  }
}
utl::info FLW 965 "Swapped the threshold voltage of $swapped cells ($hold_swaps for hold, $leaf_swaps clock leaf buffers, $setup_swaps for setup); none moved, no wire changed."
dict for {swap count} $flavours {
  puts [format "  %4d  %s" $count $swap]
}

orfs_write_db $out/6_1_fill.odb
orfs_write_sdc $out/6_1_fill.sdc
file copy -force $out/6_1_fill.sdc $out/6_final.sdc
