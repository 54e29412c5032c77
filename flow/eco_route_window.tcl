# ==============================================================================
#  eco_route_window.tcl  scratch block cropped to the route windows
# ==============================================================================
# Started by flow/eco_route.tcl as an openroad process of its own, ahead of
# each scratch route. It reads the placed repair, keeps only what lies in
# the windows of ECO_ROUTE_WINDOWS, turns every net that keeps its wires
# into a special net, and writes the block as DEF for
# flow/eco_route_scratch.tcl. On the whole of run s01's die, the uncropped
# scratch route spent 22 min in pin access and passed 13 GB in its first
# iteration (run er01).

# ------------------------------------------------------------------------------
#  Placed repair and windows
# ------------------------------------------------------------------------------
read_db $::env(ECO_ROUTE_DB)
set block [ord::get_db_block]

set routed [dict create]
set file [open $::env(ECO_ROUTE_NETS)]
foreach name [split [string trim [read $file]] \n] {
  dict set routed $name 1
}
close $file

set windows {}
set file [open $::env(ECO_ROUTE_WINDOWS)]
foreach line [split [string trim [read $file]] \n] {
  lappend windows $line
}
close $file

proc overlaps_window {x1 y1 x2 y2} {
  foreach window $::windows {
    lassign $window u1 v1 u2 v2
    if {$u1 < $x2 && $x1 < $u2 && $v1 < $y2 && $y1 < $v2} {
      return 1
    }
  }
  return 0
}

# Parts of a box inside the windows, one a window that it overlaps
proc clip_to_windows {x1 y1 x2 y2} {
  set parts {}
  foreach window $::windows {
    lassign $window u1 v1 u2 v2
    if {$u1 < $x2 && $x1 < $u2 && $v1 < $y2 && $y1 < $v2} {
      lappend parts [list [expr {max($x1, $u1)}] [expr {max($y1, $v1)}] \
                          [expr {min($x2, $u2)}] [expr {min($y2, $v2)}]]
    }
  }
  return $parts
}

proc inside_window {x1 y1 x2 y2} {
  foreach window $::windows {
    lassign $window u1 v1 u2 v2
    if {$u1 <= $x1 && $x2 <= $u2 && $v1 <= $y1 && $y2 <= $v2} {
      return 1
    }
  }
  return 0
}

# Every pin of a routed net must lie wholly inside one window, because the
# crop below removes the cells around a cut pin.
set cut_pins 0
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName] [$bterm getBBox]
  }
  foreach {pin box} $pins {
    if {![inside_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      utl::warn FLW 604 "No window holds pin $pin of routed net $name."
      incr cut_pins
    }
  }
}
if {$cut_pins > 0} {
  utl::error FLW 605 "$cut_pins pins of routed nets lie outside the windows."
}

# ------------------------------------------------------------------------------
#  Cells, ports and power shapes outside
# ------------------------------------------------------------------------------
# Spare cells and their tie nets are dont_touch, which odb keeps from being
# removed or disconnected.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set removed_insts 0
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  set box [$inst getBBox]
  if {![overlaps_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    odb::dbInst_destroy $inst
    incr removed_insts
  }
}
set removed_bterms 0
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {![overlaps_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    odb::dbBTerm_destroy $bterm
    incr removed_bterms
  }
}

# Vias cannot be clipped, so one that overlaps a window stays whole.
set power_boxes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if {[$box isVia]} {
        if {![overlaps_window $x1 $y1 $x2 $y2]} {
          odb::dbSBox_destroy $box
        } else {
          incr power_boxes
        }
        continue
      }
      if {[inside_window $x1 $y1 $x2 $y2]} {
        incr power_boxes
        continue
      }
      set layer [$box getTechLayer]
      set type  [$box getWireShapeType]
      foreach part [clip_to_windows $x1 $y1 $x2 $y2] {
        odb::dbSBox_create $special $layer {*}$part $type
        incr power_boxes
      }
      odb::dbSBox_destroy $box
    }
  }
}
utl::info FLW 606 "Kept [llength $windows] windows: removed $removed_insts cells and $removed_bterms ports outside, $power_boxes power shapes left."

# ------------------------------------------------------------------------------
#  Kept wires as special wires
# ------------------------------------------------------------------------------
# Segments and vias come from the path iterator, which adds the line-end
# extensions. It skips the router's patches (RECT), so those are taken from
# the wire's own data: an offset box around the last point, on the current
# layer. Segments and patches are clipped to the windows, and a via is held
# whole where it overlaps one. A net left with no shape and no pin is
# removed.
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
set decoder       [odb::dbWireDecoder]
set kept    0
set boxes   0
set cleared 0
set dropped 0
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
      set box [$shape getBox]
      if {[$shape isVia]} {
        if {[overlaps_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via $x $y NONE
          incr boxes
        }
      } else {
        foreach part [clip_to_windows [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          odb::dbSBox_create $special [$shape getTechLayer] {*}$part NONE
          incr boxes
        }
      }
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
      foreach part [clip_to_windows $x1 $y1 $x2 $y2] {
        odb::dbSBox_create $special [$decoder getLayer] {*}$part NONE
        incr boxes
      }
    }
  }

  odb::dbWire_destroy $wire
  if {[llength [$special getWires]] == 0} {
    odb::dbSWire_destroy $special
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr dropped
      continue
    }
  }
  $net setSpecial
  incr kept
}

# Nets without wires whose pins all lay outside
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $routed [$net getName]] \
        && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  }
}
utl::info FLW 607 "Held $kept nets as $boxes special shapes, removed $dropped nets outside the windows, cleared the wires of $cleared nets to route."

write_def $::env(ECO_ROUTE_DEF)
