# ==============================================================================
#  eco_route_scratch.tcl  changed-net route in a scratch session
# ==============================================================================
# Started by flow/eco_route.tcl as an openroad process of its own. Every
# net that keeps its wires is made special here, so that the router takes
# its shapes as fixed and routes only the nets listed in ECO_ROUTE_NETS.

set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
#  Placed repair
# ------------------------------------------------------------------------------
# A routed .odb made special in place has crashed the router (sign-off's
# closing notes, ECOs), so the scratch block is read from the DEF.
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
#  Kept wires as special wires
# ------------------------------------------------------------------------------
# Segments and vias come from the path iterator, which adds the line-end
# extensions. It skips the router's patches (RECT), so those are taken from
# the wire's own data: an offset box around the last point, on the current
# layer.
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
set decoder       [odb::dbWireDecoder]
set kept    0
set boxes   0
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $routed [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
    continue
  }
  if {$wire eq "NULL"} {
    continue
  }

  set special [odb::dbSWire_create $net ROUTED]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr boxes
    }
  }

  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      set x1 [expr {$x + [$wire getData $index]}]
      set y1 [expr {$y + [$wire getData [expr {$index + 1}]]}]
      set x2 [expr {$x + [$wire getData [expr {$index + 2}]]}]
      set y2 [expr {$y + [$wire getData [expr {$index + 3}]]}]
      odb::dbSBox_create $special [$decoder getLayer] $x1 $y1 $x2 $y2 NONE
      incr boxes
    }
  }

  odb::dbWire_destroy $wire
  $net setSpecial
  incr kept
}
utl::info FLW 600 "Held $kept nets as $boxes special shapes, cleared the wires of $cleared nets to route."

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
# The route ends with iteration 3, ahead of the stubborn tiles iterations.
# On the west end of run s01's repair two shorts against held wires stood
# from iteration 2 to iteration 11, and iteration 4 alone took 80 s at one
# thread, longer than the four before it, and passed 9.5 GB half way on a
# wider window. flow/eco_route.tcl routes again the held nets that the
# remaining violations name. With no wire held (ECO_ROUTE = all) the
# router keeps its own schedule.
set route_options {}
if {$kept > 0} {
  lappend route_options -droute_end_iter 3
}
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -verbose 1 {*}$route_options

# ------------------------------------------------------------------------------
#  Routed wires
# ------------------------------------------------------------------------------
# One line an opcode, as Tcl lists. Block vias that the router made are
# written with their boxes, since the repaired database may not have them.
set output [open $::env(ECO_ROUTE_WIRES) w]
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
