# ==============================================================================
#  eco_route.tcl  route of the repair's changed nets
# ==============================================================================
# Sourced by flow/eco.tcl once the changed nets have lost their wires and
# the kept nets their guides. The changed nets are routed in a scratch
# session (flow/eco_route_scratch.tcl) in which every kept net is special,
# and their new wires are encoded into this database. On run s01 the
# router, given the whole database, re-routed kept nets as well and passed
# over the die for 39 min 47 s.

set route_dir $out/eco_route
file mkdir $route_dir

# Raw opcodes and data of a wire, whose checksum holds the kept wires.
proc wire_checksum {wire} {
  set words {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    lappend words [$wire getOpcode $index] [$wire getData $index]
  }
  return [zlib crc32 $words]
}

# Sources of each violation in a router report, as {type {kind:name ...}}.
proc drc_markers {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set markers {}
  foreach {match type sources} [regexp -all -inline -line \
                                  {^violation type: (.*)\n\s*srcs:(.*)$} $text] {
    lappend markers [list [string trim $type] [string trim $sources]]
  }
  return $markers
}

# ------------------------------------------------------------------------------
#  Kept and changed nets
# ------------------------------------------------------------------------------
set kept_sums  [dict create]
set route_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set kept_sums [$net getName] [wire_checksum $wire]
  } elseif {[llength [$net getGuides]] > 0} {
    dict set route_nets [$net getName] 1
  }
}
utl::info FLW 610 "[dict size $route_nets] nets to route, [dict size $kept_sums] nets hold their wires."

write_def $route_dir/eco_placed.def

set file [open $out/eco.guide]
set guide_lines [split [string trim [read $file]] \n]
close $file

# ------------------------------------------------------------------------------
#  Scratch route
# ------------------------------------------------------------------------------
# A kept net that the router names in a violation it leaves, or in DRT-1231
# (a pin without access point), is routed again with the changed nets in
# the next scratch route, from the same DEF, at most three times. Its held
# wire can stand in the way of a new or moved cell.
set ::env(ECO_ROUTE_DEF)    $route_dir/eco_placed.def
set ::env(ECO_ROUTE_NETS)   $route_dir/nets.txt
set ::env(ECO_ROUTE_GUIDES) $route_dir/nets.guide
set ::env(ECO_ROUTE_WIRES)  $route_dir/wires.txt
set tech    [[ord::get_db] getTech]
set encoder [odb::dbWireEncoder]
for {set attempt 1} {1} {incr attempt} {

  # Net list and guides
  set file [open $::env(ECO_ROUTE_NETS) w]
  puts $file [join [dict keys $route_nets] \n]
  close $file
  set file [open $::env(ECO_ROUTE_GUIDES) w]
  set name ""
  foreach line $guide_lines {
    if {$name eq ""} {
      set name $line
      set copy [dict exists $route_nets $name]
    } elseif {$line eq ")"} {
      set name ""
    }
    if {$copy} {
      puts $file $line
    }
  }
  close $file

  # Scratch route
  set ::env(ECO_ROUTE_DRC) $route_dir/route_$attempt.rpt
  set log $route_dir/route_$attempt.log
  file delete $::env(ECO_ROUTE_WIRES)
  set start [clock seconds]
  # The scratch session only routes, so it runs under jemalloc as the base
  # route does (run d01).
  set failed [catch {exec env LD_PRELOAD=$::env(ECO_ROUTE_MALLOC) $::env(OPENROAD_EXE) -no_init -no_splash -exit -log $log \
                        $::env(OEIRAS_ROOT)/flow/eco_route_scratch.tcl >@ stdout 2>@ stderr} message]
  utl::info FLW 611 "Scratch route $attempt took [expr {[clock seconds] - $start}] s."

  set file [open $log]
  set text [read $file]
  close $file
  set released {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 612 "DRT-1231 names $pin, which is not a connected pin."
    }
    lappend released [[$iterm getNet] getName]
  }

  if {$failed && [llength $released] == 0} {
    utl::error FLW 616 "Scratch route $attempt failed: $message"
  }
  if {!$failed} {
    set violations [lindex [regexp -all -inline {DRT-0199\]\s+Number of violations = (\d+)} $text] end]
    utl::info FLW 613 "Scratch route $attempt: $violations violations at the router's last iteration."
    foreach marker [drc_markers $::env(ECO_ROUTE_DRC)] {
      foreach source [lindex $marker 1] {
        lassign [split $source :] kind name
        if {$kind eq "net" && [dict exists $kept_sums $name]} {
          lappend released $name
        }
      }
    }
  }

  set released [lsort -unique $released]
  if {[llength $released] == 0} {
    break
  }
  if {$attempt == 3} {
    if {$failed} {
      utl::error FLW 617 "Scratch route $attempt failed with DRT-1231 on kept nets."
    }
    utl::warn FLW 619 "[llength $released] kept nets still meet violations after three scratch routes."
    break
  }
  foreach name $released {
    if {![dict exists $kept_sums $name]} {
      utl::error FLW 624 "Scratch route $attempt: DRT-1231 names routed net $name."
    }
    dict unset kept_sums $name
    dict set route_nets $name 1
    utl::info FLW 618 "Scratch route $attempt: kept net $name is routed again."
  }
}

# ------------------------------------------------------------------------------
#  Encode the new wires
# ------------------------------------------------------------------------------
# Junction identifiers of the scratch wire map to those the encoder
# gives, so that branches start from the same shapes.
set encoded 0
set file [open $::env(ECO_ROUTE_WIRES)]
while {[gets $file line] >= 0} {
  set arguments [lrange $line 1 end]
  switch [lindex $line 0] {
    net {
      if {$encoded > 0} {
        $encoder end
      }
      set net [$block findNet [lindex $line 1]]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $encoder begin [odb::dbWire_create $net]
      set junctions [dict create]
      incr encoded
    }
    blockvia {
      lassign $arguments name boxes
      if {[$block findVia $name] eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        foreach box $boxes {
          lassign $box layer x1 y1 x2 y2
          odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
        }
      }
    }
    path {
      lassign $arguments layer type rule
      set layer [$tech findLayer $layer]
      if {$rule eq ""} {
        $encoder newPath $layer $type
      } else {
        $encoder newPath $layer $type [[$block findNonDefaultRule $rule] getLayerRule $layer]
      }
    }
    junction {
      lassign $arguments junction layer type rule
      set junction [dict get $junctions $junction]
      if {$rule eq ""} {
        $encoder newPath $junction $type
      } else {
        $encoder newPath $junction $type \
          [[$block findNonDefaultRule $rule] getLayerRule [$tech findLayer $layer]]
      }
    }
    point {
      lassign $arguments junction x y extension
      if {$extension eq ""} {
        dict set junctions $junction [$encoder addPoint $x $y]
      } else {
        dict set junctions $junction [$encoder addPoint $x $y $extension]
      }
    }
    techvia {
      lassign $arguments junction name
      dict set junctions $junction [$encoder addTechVia [$tech findVia $name]]
    }
    via {
      lassign $arguments junction name
      dict set junctions $junction [$encoder addVia [$block findVia $name]]
    }
    rect {
      lassign $arguments junction x1 y1 x2 y2
      dict set junctions $junction [$encoder addRect $x1 $y1 $x2 $y2]
    }
  }
}
if {$encoded > 0} {
  $encoder end
}
close $file
utl::info FLW 614 "Encoded the wires of $encoded nets."

# ------------------------------------------------------------------------------
#  Kept wires and routed pins
# ------------------------------------------------------------------------------
set changed 0
dict for {name sum} $kept_sums {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [wire_checksum $wire] != $sum} {
    utl::warn FLW 620 "$name held its wires in the scratch route but they differ here."
    incr changed
  }
}

# A pin counts as reached when a segment, via or patch of its net's wire
# overlaps one of its shapes on the same layer.
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
set unreached 0
set extent {}
foreach name [dict keys $route_nets] {
  set net  [$block findNet $name]
  set wire [$net getWire]
  set shapes [dict create]
  if {$wire ne "NULL"} {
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
          foreach box [$via getBoxes] {
            dict lappend shapes [[$box getTechLayer] getName] \
              [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        } else {
          set box [$shape getBox]
          dict lappend shapes [[$shape getTechLayer] getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          lappend extent [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend pins [$iterm getName] $boxes
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [$bterm getName] $boxes
  }
  if {[llength $pins] < 4} {
    continue
  }
  foreach {pin boxes} $pins {
    set reached 0
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      if {![dict exists $shapes $layer]} {
        continue
      }
      foreach shape [dict get $shapes $layer] {
        lassign $shape u1 v1 u2 v2
        if {$u1 <= $x2 && $x1 <= $u2 && $v1 <= $y2 && $y1 <= $v2} {
          set reached 1
          break
        }
      }
      if {$reached} {
        break
      }
    }
    if {!$reached} {
      utl::warn FLW 621 "$name does not reach pin $pin."
      incr unreached
    }
  }
}
utl::info FLW 622 "[dict size $kept_sums] kept nets, $changed of them changed; [dict size $route_nets] routed nets, $unreached pins not reached."
if {$changed > 0 || $unreached > 0} {
  utl::error FLW 623 "The merged wires do not match the scratch route."
}

# ------------------------------------------------------------------------------
#  Router's check of the merged wires
# ------------------------------------------------------------------------------
# The router's own check flags some shapes that it leaves while routing
# (corner spacing at its own line ends, also on the base route of the
# platform's gcd), so its count is reported beside the router's and not
# acted on. It covers the routed wires' extent and 2 um around, because
# over the whole of run s01's die it passed 9.5 GB within 80 s.
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set xs {}
set ys {}
foreach {x1 y1 x2 y2} $extent {
  lappend xs $x1 $x2
  lappend ys $y1 $y2
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set start [clock seconds]
drt::check_drc -output_file $route_dir/check.rpt \
  -box [list [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
             [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]]
set markers [drc_markers $route_dir/check.rpt]
set new_markers 0
foreach marker $markers {
  set new 0
  foreach source [lindex $marker 1] {
    lassign [split $source :] kind name
    if {$kind eq "net" && [dict exists $route_nets $name]} {
      set new 1
    } elseif {$kind eq "inst" && [set inst [$block findInst $name]] ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [dict exists $route_nets [[$iterm getNet] getName]]} {
          set new 1
        }
      }
    }
  }
  incr new_markers $new
}
utl::info FLW 615 [format "Router's check: %d violations, %d of them at routed nets or their cells (%d s)." \
                     [llength $markers] $new_markers [expr {[clock seconds] - $start}]]
