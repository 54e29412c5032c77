# ==============================================================================
#  eco_route_scratch.tcl  changed-net route in a scratch session
# ==============================================================================
# Started by flow/eco_route.tcl as an openroad process of its own, on the
# block that flow/eco_route_window.tcl cropped to the route windows. There
# every net that keeps its wires is special, so that the router takes its
# shapes as fixed and routes only the nets listed in ECO_ROUTE_NETS.

set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
#  Placed repair
# ------------------------------------------------------------------------------
# A routed .odb made special in place has crashed the router (sign-off's
# closing notes, ECOs), so the cropped block is read from its DEF.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

set routed [dict create]
set file [open $::env(ECO_ROUTE_NETS)]
foreach name [split [string trim [read $file]] \n] {
  dict set routed $name 1
}
close $file

# ------------------------------------------------------------------------------
#  This route's window
# ------------------------------------------------------------------------------
# The cropped block holds every window, and each is routed in a session of
# its own with the die cut down to it. On run s02's repair that took the
# router's peak from 3.3 GB to 2.0 GB, in the same time (run er02).
lassign $::env(ECO_ROUTE_WINDOW) x1 y1 x2 y2
proc overlaps {box} {
  upvar x1 x1 y1 y1 x2 x2 y2 y2
  expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}
}

# The die takes in every cell that overlaps the window.
set die [odb::new_Rect $x1 $y1 $x2 $y2]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlaps $box]} {
    $die merge [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    odb::dbInst_destroy $inst
  }
}
foreach bterm [$block getBTerms] {
  if {![overlaps [$bterm getBBox]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Nets of the other windows, and special shapes wholly outside
set kept 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    if {![dict exists $routed [$net getName]]} {
      odb::dbNet_destroy $net
    }
    continue
  }
  set shapes 0
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[overlaps $box]} {
        incr shapes
      } else {
        odb::dbSBox_destroy $box
      }
    }
  }
  if {$shapes == 0 && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } elseif {[$net getSigType] ni {POWER GROUND}} {
    incr kept
  }
}

# Die edges on lines of the global router's cells, whose grid the guides
# follow. As on the whole die, the last cell before an edge of the die can
# be wider than the step.
set grid    [$block getGCellGrid]
set outline [$block getDieArea]
set edges   {}
foreach axis {X Y} low [list [$die xMin] [$die yMin]] high [list [$die xMax] [$die yMax]] \
        edge [list [$outline xMax] [$outline yMax]] {
  set lines [$grid getGrid$axis]
  set step  [expr {[lindex $lines 1] - [lindex $lines 0]}]
  set first [lindex $lines 0]
  set last  [lindex $lines 0]
  foreach line $lines {
    if {$line <= $low} {
      set first $line
    }
    if {$line < $high} {
      set last $line
    }
  }
  set end [expr {$last == [lindex $lines end] ? $edge : $last + $step}]
  lappend edges $first $end [expr {($last - $first) / $step + 1}] $step
}
lassign $edges left right columns column_step bottom top rows row_step
$block setDieArea [odb::new_Rect $left $bottom $right $top]
$grid resetGrid
$grid addGridPatternX $left $columns $column_step
$grid addGridPatternY $bottom $rows $row_step
utl::info FLW 608 [format "Window %s: die %.2f x %.2f um, %d cells, %d held nets." $::env(ECO_ROUTE_WINDOW) \
                     [expr {($right - $left) / double([$block getDbUnitsPerMicron])}] \
                     [expr {($top - $bottom) / double([$block getDbUnitsPerMicron])}] \
                     [llength [$block getInsts]] $kept]

# ------------------------------------------------------------------------------
#  Guides of the nets to route
# ------------------------------------------------------------------------------
read_guides $::env(ECO_ROUTE_GUIDES)
set guided 0
foreach name [dict keys $routed] {
  if {[llength [[$block findNet $name] getGuides]] > 0} {
    incr guided
  }
}
utl::info FLW 601 "Routing $guided of [dict size $routed] listed nets."

# ------------------------------------------------------------------------------
#  Route
# ------------------------------------------------------------------------------
# The route ends with iteration ECO_ROUTE_END_ITER, ahead of most of the
# stubborn tiles iterations. On the west end of run s01's repair two shorts
# against held wires stood from iteration 2 to iteration 11, and iteration
# 4 alone took 80 s at one thread, longer than the four before it, and
# passed 9.5 GB half way on a wider window; flow/eco_route.tcl routes again
# the held nets that the remaining violations name. At 3, the end set after
# s01, the second to fourth scratch routes of run s03f's repair (run er03,
# eight threads) each ended with 1 to 5 violations that iterations 2 and 3
# had cut from 8 in 10 and 5 s; one was a spacing to VDD, which no release
# mends. With no wire held (ECO_ROUTE = all) the router keeps its own
# schedule.
set route_options {}
if {$kept > 0} {
  lappend route_options -droute_end_iter $::env(ECO_ROUTE_END_ITER)
}
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -verbose 1 {*}$route_options

# ------------------------------------------------------------------------------
#  Routed wires
# ------------------------------------------------------------------------------
# One line an opcode, as Tcl lists. Block vias that the router made are
# written with their boxes, since the repaired database may not have them.
set decoder [odb::dbWireDecoder]
set output  [open $::env(ECO_ROUTE_WIRES) w]
set vias [dict create]
foreach name [dict keys $routed] {
  set net  [$block findNet $name]
  set wire [$net getWire]
  puts $output [list net $name]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set line {}
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
      if {$opcode == $odb::dbWireDecoder_PATH} {
        set line [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } else {
        set line [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                    [$decoder getWireType]]
      }
      if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
        $decoder next
        lappend line [[[$decoder getRule] getNonDefaultRule] getName]
      }
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      set line [concat point [$decoder getJunctionId] [$decoder getPoint]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set line [concat point [$decoder getJunctionId] [$decoder getPoint_ext]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set line [list techvia [$decoder getJunctionId] [[$decoder getTechVia] getName]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      if {![dict exists $vias [$via getName]]} {
        set via_boxes {}
        foreach box [$via getBoxes] {
          lappend via_boxes [list [[$box getTechLayer] getName] \
                               [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set vias [$via getName] 1
        puts $output [list blockvia [$via getName] $via_boxes]
      }
      set line [list via [$decoder getJunctionId] [$via getName]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      set line [list rect $index]
      for {set offset 0} {$offset < 4} {incr offset} {
        lappend line [$wire getData [expr {$index + $offset}]]
      }
    } else {
      utl::error FLW 602 "$name: wire opcode $opcode is not carried back to the repaired database."
    }
    puts $output $line
  }
}
close $output
utl::info FLW 603 "Wrote the wires of [dict size $routed] nets."
