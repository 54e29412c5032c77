# ==============================================================================
#  eco_route_patch.tcl  line-end patches at the windowed route's corner spacings
# ==============================================================================
# Sourced by flow/eco_route.tcl. The windowed route holds kept wires as
# special shapes, to whose corners the router keeps no corner spacing, so a
# routed wire can end diagonally within 20 nm (M2, M3) or 40 nm (M4 to M6)
# of a kept wire's end on the next track. In trial t08 (run s06's routed
# database) every marker of the router's check at a routed net was of that
# kind: 18 corner spacings on M2 and M3, the two ends 2 to 26 nm apart
# along the tracks.
#
# Each such marker is mended by a line-end patch: the routed net's line end
# (a wire segment or a via's metal) is extended along its track 5 nm past
# the kept wire's end, so that the two wires run side by side at the track
# spacing, which the rules allow, and no corner faces the other
# diagonally. The patch is a rectangle of the net's own wire, as wide as
# the shape that it extends. Where that patch meets a third wire, the kept
# net's line end is extended past the routed one's instead. The caller
# judges each choice with the router's check in a session of its own
# (flow/eco_route_check.tcl applies the patches to its copy), and keeps a
# patch only where its tile then holds no marker at the patched nets.

namespace eval ::eco_route_patch {
  # Corner spacing of the layers, in um (platform technology LEF)
  variable spacing {M1 0.018 M2 0.020 M3 0.020 M4 0.040 M5 0.040 M6 0.040 M7 0.040}
  # Past the other wire's end, in um
  variable overshoot 0.005
}

# Every marker of a router report, as {type sources {x1 y1 x2 y2} layer}
# with the box in um.
proc ::eco_route_patch::markers {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set found {}
  set pattern {^violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$}
  foreach {match type sources x1 y1 x2 y2 layer} [regexp -all -inline -line $pattern $text] {
    lappend found [list [string trim $type] [regexp -all -inline {\S+} $sources] [list $x1 $y1 $x2 $y2] $layer]
  }
  set count [regexp -all -line {^violation type:} $text]
  if {$count != [llength $found]} {
    utl::error FLW 640 "$report holds $count violations, and [llength $found] were read."
  }
  return $found
}

# Boxes {x1 y1 x2 y2} of a net's wire on one layer: segments, patches and
# the via metal on that layer
proc ::eco_route_patch::net_boxes {net layer_name} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $boxes }
  set iterator [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set shape_of [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape_of]} {
      set shape [odb::dbWirePathShape_shape_get $shape_of]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
        set box [$shape getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # Rectangles (the router's patches and these line-end patches), which
  # the path iterator passes over
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT && [[$decoder getLayer] getName] eq $layer_name} {
      set index [$decoder getJunctionId]
      lappend boxes [list [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
                          [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
    }
  }
  return $boxes
}

# Boxes of a net on a layer whose across-track edge (x on a vertical
# layer, y on a horizontal one) lies on the given coordinate and whose
# along-track extent comes within reach of the range {low high}
proc ::eco_route_patch::facing {net layer_name vertical edge low high reach} {
  set found {}
  foreach box [net_boxes $net $layer_name] {
    lassign $box x1 y1 x2 y2
    if {$vertical} {
      lassign [list $x1 $x2 $y1 $y2] across1 across2 along1 along2
    } else {
      lassign [list $y1 $y2 $x1 $x2] across1 across2 along1 along2
    }
    if {$across1 != $edge && $across2 != $edge} { continue }
    if {$along2 < $low - $reach || $along1 > $high + $reach} { continue }
    lappend found [list $across1 $across2 $along1 $along2]
  }
  return $found
}

# Boxes, as {across1 across2 along1 along2}, of the routed net and the
# other net that face each other across a marker, and the gap between
# their ends along the track, or "" where none do
proc ::eco_route_patch::pair {net other layer_name vertical edge1 edge2 low high reach} {
  set best ""
  foreach {mine theirs} [list $edge1 $edge2 $edge2 $edge1] {
    foreach r [facing $net $layer_name $vertical $mine $low $high $reach] {
      foreach k [facing $other $layer_name $vertical $theirs $low $high $reach] {
        lassign $r r_across1 r_across2 r1 r2
        lassign $k k_across1 k_across2 k1 k2
        if {$r1 >= $k2} {
          set gap [expr {$r1 - $k2}]
        } elseif {$r2 <= $k1} {
          set gap [expr {$k1 - $r2}]
        } else {
          continue
        }
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $r $k]
        }
      }
    }
  }
  return $best
}

# The patch that extends box a past box b's facing end, as a rectangle
# {x1 y1 x2 y2}. The patch overlaps a by one unit, so that it adds no
# corner of its own there, and ends past b's end, and past the marker's
# along-track extent {low high}, by the overshoot.
proc ::eco_route_patch::extend {a b vertical low high over} {
  lassign $a across1 across2 a1 a2
  lassign $b b_across1 b_across2 b1 b2
  if {$a1 >= $b2} {
    set from [expr {min($b2, $low) - $over}]
    set to   [expr {min($a2, $a1 + 1)}]
  } else {
    set from [expr {max($a1, $a2 - 1)}]
    set to   [expr {max($b1, $high) + $over}]
  }
  if {$vertical} {
    return [list $across1 $from $across2 $to]
  }
  return [list $from $across1 $to $across2]
}

# Candidate patches for the corner spacings at routed nets that a router
# report names: {key marker_box {routed_patch} {kept_patch}}, where a patch
# is {net layer x1 y1 x2 y2} in database units and the marker box is in
# database units too. Markers that cannot be patched are counted in
# ::eco_route_patch::skipped.
proc ::eco_route_patch::candidates {block report routed} {
  variable spacing
  variable overshoot
  variable skipped
  set skipped 0
  set found {}
  set dbu  [$block getDbUnitsPerMicron]
  set tech [[$block getDataBase] getTech]
  set over [expr {round($overshoot * $dbu)}]
  foreach marker [markers $report] {
    lassign $marker type sources box layer_name
    if {$type ne "Corner Spacing"} { continue }
    set net   NULL
    set other NULL
    foreach source $sources {
      lassign [split $source :] kind name
      if {$kind eq "net" && $net eq "NULL" && [dict exists $routed $name]} {
        set net [$block findNet $name]
      } elseif {$kind eq "net"} {
        set other [$block findNet $name]
      }
    }
    if {$net eq "NULL"} { continue }
    set layer [$tech findLayer $layer_name]
    if {$other eq "NULL" || $layer eq "NULL" || ![dict exists $spacing $layer_name]} {
      utl::warn FLW 641 "Corner spacing of [$net getName] on $layer_name at ($box): no other net's wire or no rule for the layer, not patched."
      incr skipped
      continue
    }
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set reach [expr {2 * round([dict get $spacing $layer_name] * $dbu)}]
    lassign [lmap value $box { expr {round($value * $dbu)} }] bx1 by1 bx2 by2
    if {$vertical} {
      lassign [list $bx1 $bx2 $by1 $by2] edge1 edge2 low high
    } else {
      lassign [list $by1 $by2 $bx1 $bx2] edge1 edge2 low high
    }
    set best [pair $net $other $layer_name $vertical $edge1 $edge2 $low $high $reach]
    if {$best eq ""} {
      utl::warn FLW 643 "Corner spacing of [$net getName] on $layer_name at ($box): no line end of the routed net faces one of [$other getName] across the marker, not patched."
      incr skipped
      continue
    }
    lassign $best gap r k
    set key [format "%s %s %d %d" [$net getName] $layer_name $bx1 $by1]
    lappend found [list $key [list $bx1 $by1 $bx2 $by2] \
      [concat [list [$net getName] $layer_name] [extend $r $k $vertical $low $high $over]] \
      [concat [list [$other getName] $layer_name] [extend $k $r $vertical $low $high $over]]]
  }
  return $found
}

# Adds each patch {net layer x1 y1 x2 y2} to its net's wire as a
# rectangle of its own path.
proc ::eco_route_patch::apply {block patches} {
  set tech [[$block getDataBase] getTech]
  set encoder [odb::dbWireEncoder]
  foreach patch $patches {
    lassign $patch name layer_name px1 py1 px2 py2
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      utl::error FLW 647 "Patch of $name: the net or its wire is missing."
    }
    set x [expr {($px1 + $px2) / 2}]
    set y [expr {($py1 + $py2) / 2}]
    $encoder append [$net getWire]
    $encoder newPath [$tech findLayer $layer_name] ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {$px1 - $x}] [expr {$py1 - $y}] [expr {$px2 - $x}] [expr {$py2 - $y}]
    $encoder end
  }
}

proc ::eco_route_patch::write_patches {path patches} {
  set file [open $path w]
  foreach patch $patches {
    puts $file $patch
  }
  close $file
}

proc ::eco_route_patch::read_patches {path} {
  set file [open $path]
  set patches {}
  foreach line [split [string trim [read $file]] \n] {
    if {$line ne ""} { lappend patches $line }
  }
  close $file
  return $patches
}
