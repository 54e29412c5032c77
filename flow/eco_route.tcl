# ==============================================================================
#  eco_route.tcl  route of the repair's changed nets
# ==============================================================================
# Sourced by flow/eco.tcl once the changed nets have lost their wires and
# the kept nets their guides. The changed nets are routed in a scratch
# session (flow/eco_route_scratch.tcl) in which every kept net is special,
# and their new wires are encoded into this database. On run s01 the
# router, given the whole database, re-routed kept nets as well and passed
# over the die for 39 min 47 s. The scratch block holds only windows
# around the nets to route, ECO_ROUTE_MARGIN um beyond their pins and
# guides.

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
# The sources are split at blanks, not read as a Tcl list, which would drop
# the backslashes of names such as clknet_0_g_port\[0\].u_intake.tail_clk.
proc drc_markers {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set markers {}
  foreach {match type sources} [regexp -all -inline -line \
                                  {^violation type: (.*)\n\s*srcs:(.*)$} $text] {
    lappend markers [list [string trim $type] [regexp -all -inline {\S+} $sources]]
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

write_db $route_dir/eco_placed.odb

# ------------------------------------------------------------------------------
#  Scratch route
# ------------------------------------------------------------------------------
# A kept net that the router names in a violation it leaves, or in DRT-1231
# (a pin without access point), is routed again with the changed nets in
# the next scratch route, cropped afresh from the same database. Its held
# wire can stand in the way of a new or moved cell. Once a scratch route
# leaves no such net, its wires are encoded into this database and the
# router's check reads the merged wires (below). A kept net that the check
# names beside a routed net is routed alone in the next scratch route, on
# the merged wires. The router takes held wires as special shapes and does
# not see corner spacing to their corners: in run s03f its scratch routes
# ended clean, but the merged wires held 5 corner spacings between routed
# clock leaves and kept nets, which sign-off failed. There are at most
# ECO_ROUTE_ATTEMPTS scratch routes, and ECO_ROUTE_CHECK_ROUNDS of them
# after a check: in trial er03 the check's count at routed nets went from
# 5 to 9 to 11 over two such rounds.
set ::env(ECO_ROUTE_DB)      $route_dir/eco_placed.odb
set ::env(ECO_ROUTE_DEF)     $route_dir/eco_window.def
set ::env(ECO_ROUTE_WINDOWS) $route_dir/windows.txt
set tech    [[ord::get_db] getTech]
set encoder [odb::dbWireEncoder]
set die     [$block getDieArea]
set margin  [expr {round($::env(ECO_ROUTE_MARGIN) * [$block getDbUnitsPerMicron])}]
set attempts $::env(ECO_ROUTE_ATTEMPTS)
set finished   [dict create]
set all_routed $route_nets
set check_rounds 0
for {set attempt 1} {1} {incr attempt} {

  # Guides of the nets to route
  set ::env(ECO_ROUTE_NETS) $route_dir/nets.txt
  set file [open $::env(ECO_ROUTE_NETS) w]
  puts $file [join [dict keys $route_nets] \n]
  close $file
  set file [open $out/eco.guide]
  set name   ""
  set guides [dict create]
  while {[gets $file line] >= 0} {
    if {$name eq ""} {
      set name $line
      set copy [dict exists $route_nets $name]
      set net  $name
    } elseif {$line eq ")"} {
      set name ""
    }
    if {$copy} {
      dict lappend guides $net $line
    }
  }
  close $file

  # Windows: each net's pins and guides widened by the margin, merged
  # until no two touch. A window is {x1 y1 x2 y2 nets}.
  set boxes {}
  foreach name [dict keys $route_nets] {
    set net   [$block findNet $name]
    set rects {}
    if {[dict exists $guides $name]} {
      foreach line [dict get $guides $name] {
        if {[llength $line] == 5} {
          lappend rects [lrange $line 0 3]
        }
      }
    }
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $rects] == 0} {
      continue
    }
    lassign [lindex $rects 0] x1 y1 x2 y2
    foreach rect $rects {
      lassign $rect u1 v1 u2 v2
      set x1 [expr {min($x1, $u1)}]
      set y1 [expr {min($y1, $v1)}]
      set x2 [expr {max($x2, $u2)}]
      set y2 [expr {max($y2, $v2)}]
    }
    lappend boxes [list [expr {max($x1 - $margin, [$die xMin])}] [expr {max($y1 - $margin, [$die yMin])}] \
                        [expr {min($x2 + $margin, [$die xMax])}] [expr {min($y2 + $margin, [$die yMax])}] \
                        [list $name]]
  }
  for {set merged 1} {$merged} {} {
    set merged 0
    set windows {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2 names
      set index 0
      foreach window $windows {
        lassign $window u1 v1 u2 v2 others
        if {$u1 <= $x2 && $x1 <= $u2 && $v1 <= $y2 && $y1 <= $v2} {
          lset windows $index [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] \
                                    [expr {max($x2, $u2)}] [expr {max($y2, $v2)}] [concat $others $names]]
          set merged 1
          break
        }
        incr index
      }
      if {$index == [llength $windows]} {
        lappend windows $box
      }
    }
    set boxes $windows
  }
  set file [open $::env(ECO_ROUTE_WINDOWS) w]
  set area 0.0
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    puts $file [list $x1 $y1 $x2 $y2]
    set area [expr {$area + double($x2 - $x1) * ($y2 - $y1)}]
  }
  close $file
  utl::info FLW 625 [format "Scratch route %d: %d windows, %.1f%% of the die." $attempt [llength $windows] \
                       [expr {100.0 * $area / (double([$die dx]) * [$die dy])}]]

  # Cropped block
  set start [clock seconds]
  if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -log $route_dir/window_$attempt.log \
                $::env(OEIRAS_ROOT)/flow/eco_route_window.tcl >@ stdout 2>@ stderr} message]} {
    utl::error FLW 627 "Crop for scratch route $attempt failed: $message"
  }
  utl::info FLW 628 "Crop for scratch route $attempt took [expr {[clock seconds] - $start}] s."

  # Scratch route, one a window
  # The scratch session only routes, so it runs under jemalloc as the base
  # route does (run d01). A window that a former scratch route left clean,
  # with the same outline and nets, keeps its wires: the nets routed again
  # lie in other windows, at least two margins away.
  set released   {}
  set wire_files {}
  set crashed    0
  set index      0
  foreach window $windows {
    incr index
    set label "Scratch route $attempt, window $index"
    set names [lindex $window 4]
    set stem  $route_dir/route_${attempt}_$index
    set key   [concat [lrange $window 0 3] [lsort $names]]
    if {[dict exists $finished $key]} {
      utl::info FLW 629 "$label: [llength $names] nets keep their wires of [file tail [lindex [dict get $finished $key] 0]]."
      lappend wire_files {*}[dict get $finished $key]
      continue
    }
    set before [llength $released]
    set ::env(ECO_ROUTE_WINDOW) [lrange $window 0 3]
    set ::env(ECO_ROUTE_NETS)   $stem.nets
    set ::env(ECO_ROUTE_GUIDES) $stem.guide
    set ::env(ECO_ROUTE_DRC)    $stem.rpt
    set ::env(ECO_ROUTE_WIRES)  $stem.wires
    set file [open $stem.nets w]
    puts $file [join $names \n]
    close $file
    set file [open $stem.guide w]
    foreach name $names {
      if {[dict exists $guides $name]} {
        puts $file [join [dict get $guides $name] \n]
      }
    }
    close $file
    file delete $stem.wires
    set start [clock seconds]
    set failed [catch {exec env LD_PRELOAD=$::env(ECO_ROUTE_MALLOC) $::env(OPENROAD_EXE) -no_init -no_splash -exit \
                          -log $stem.log $::env(OEIRAS_ROOT)/flow/eco_route_scratch.tcl >@ stdout 2>@ stderr} message]
    utl::info FLW 611 "$label: [llength $names] nets took [expr {[clock seconds] - $start}] s."
    lappend wire_files $stem.wires eco_route_${attempt}_$index

    set file [open $stem.log]
    set text [read $file]
    close $file
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 612 "DRT-1231 names $pin, which is not a connected pin."
      }
      lappend released [[$iterm getNet] getName]
    }

    if {$failed && [llength $pins] == 0} {
      utl::error FLW 616 "$label failed: $message"
    }
    incr crashed $failed
    if {!$failed} {
      set violations [lindex [regexp -all -inline {DRT-0199\]\s+Number of violations = (\d+)} $text] end]
      utl::info FLW 613 "$label: $violations violations at the router's last iteration."
      foreach marker [drc_markers $stem.rpt] {
        foreach source [lindex $marker 1] {
          lassign [split $source :] kind name
          if {$kind eq "net" && [dict exists $kept_sums $name]} {
            lappend released $name
          }
        }
      }
      if {[llength $released] == $before} {
        dict set finished $key [list $stem.wires eco_route_${attempt}_$index]
      }
    }
  }

  set released [lsort -unique $released]
  if {[llength $released] > 0} {
    if {$attempt == $attempts} {
      if {$crashed > 0} {
        utl::error FLW 617 "Scratch route $attempt failed with DRT-1231 on kept nets."
      }
      utl::warn FLW 619 "[llength $released] kept nets still meet violations after $attempt scratch routes."
    } else {
      foreach name $released {
        if {![dict exists $kept_sums $name]} {
          utl::error FLW 624 "Scratch route $attempt: DRT-1231 names routed net $name."
        }
        dict unset kept_sums $name
        dict set route_nets $name 1
        dict set all_routed $name 1
        utl::info FLW 618 "Scratch route $attempt: kept net $name is routed again."
      }
      continue
    }
  }

  # ------------------------------------------------------------------------------
  #  Encode the new wires
  # ------------------------------------------------------------------------------
  # Junction identifiers of the scratch wire map to those the encoder
  # gives, so that branches start from the same shapes. Block vias that a
  # scratch route made take the scratch route's and the window's number into
  # their name, since each window's router names its own from the same start.
  set encoded 0
  foreach {wire_file prefix} $wire_files {
    set file [open $wire_file]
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
          set name ${prefix}_$name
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
          dict set junctions $junction [$encoder addVia [$block findVia ${prefix}_$name]]
        }
        rect {
          lassign $arguments junction x1 y1 x2 y2
          dict set junctions $junction [$encoder addRect $x1 $y1 $x2 $y2]
        }
      }
    }
    close $file
  }
  if {$encoded > 0} {
    $encoder end
  }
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

  # Window that holds a box wholly, or -1
  proc window_of {windows x1 y1 x2 y2} {
    set index 0
    foreach window $windows {
      lassign $window u1 v1 u2 v2
      if {$u1 <= $x1 && $x2 <= $u2 && $v1 <= $y1 && $y2 <= $v2} {
        return $index
      }
      incr index
    }
    return -1
  }

  # A pin counts as reached when a segment, via or patch of its net's wire
  # overlaps one of its shapes on the same layer. Every segment and via must
  # lie inside a window, where the scratch block held all that the repaired
  # database holds.
  set path_iterator [odb::dbWirePathItr]
  set path          [odb::dbWirePath]
  set path_shape    [odb::dbWirePathShape]
  set unreached 0
  set outside   0
  set routed_shapes {}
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
            set rects {}
            foreach box [$via getBoxes] {
              set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                             [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
              dict lappend shapes [[$box getTechLayer] getName] $rect
              lappend rects $rect
            }
          } else {
            set box  [$shape getBox]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            dict lappend shapes [[$shape getTechLayer] getName] $rect
            set rects [list $rect]
          }
          foreach rect $rects {
            set index [window_of $windows {*}$rect]
            if {$index < 0} {
              utl::warn FLW 626 "$name has a shape outside the windows at ($rect)."
              incr outside
            } else {
              lappend routed_shapes $rect
            }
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
  utl::info FLW 622 "[dict size $kept_sums] kept nets, $changed of them changed; [dict size $route_nets] routed nets, $unreached pins not reached, $outside shapes outside the windows."
  if {$changed > 0 || $unreached > 0 || $outside > 0} {
    utl::error FLW 623 "The merged wires do not match the scratch route."
  }

  # ------------------------------------------------------------------------------
  #  Router's check of the merged wires
  # ------------------------------------------------------------------------------
  # The router's own check flags some shapes that it leaves while routing
  # (corner spacing at its own line ends, also on the base route of the
  # platform's gcd), so only its markers at routed nets or their cells are
  # acted on: the kept nets that such a marker names are routed again. It
  # covers every 10 um tile within 2 um of a routed wire, in a
  # session of its own (flow/eco_route_check.tcl) that cuts the block down to
  # those tiles. The check's memory grows with the area that one call
  # covers: on run s02's merged database a 20 um square took 3.2 GB and a
  # 10 um square 2.1 GB.
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  set tile  [expr {10 * [$block getDbUnitsPerMicron]}]
  set tiles [dict create]
  foreach rect $routed_shapes {
    lassign $rect x1 y1 x2 y2
    set x1 [expr {max($x1 - $reach, [$die xMin])}]
    set y1 [expr {max($y1 - $reach, [$die yMin])}]
    set x2 [expr {min($x2 + $reach, [$die xMax] - 1)}]
    set y2 [expr {min($y2 + $reach, [$die yMax] - 1)}]
    for {set column [expr {$x1 / $tile}]} {$column <= $x2 / $tile} {incr column} {
      for {set row [expr {$y1 / $tile}]} {$row <= $y2 / $tile} {incr row} {
        dict set tiles [list $column $row] 1
      }
    }
  }
  set file [open $route_dir/check_tiles.txt w]
  foreach key [dict keys $tiles] {
    lassign $key column row
    puts $file [list [expr {max($column * $tile, [$die xMin])}] [expr {max($row * $tile, [$die yMin])}] \
                     [expr {min(($column + 1) * $tile, [$die xMax])}] [expr {min(($row + 1) * $tile, [$die yMax])}]]
  }
  close $file
  write_db $route_dir/eco_merged.odb

  set start [clock seconds]
  set ::env(ECO_ROUTE_DB)    $route_dir/eco_merged.odb
  set ::env(ECO_ROUTE_BOXES) $route_dir/check_tiles.txt
  set ::env(ECO_ROUTE_CHECK) $route_dir/check.rpt
  if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -log $route_dir/check.log \
                $::env(OEIRAS_ROOT)/flow/eco_route_check.tcl >@ stdout 2>@ stderr} message]} {
    utl::error FLW 631 "Router's check failed: $message"
  }
  file copy -force $route_dir/check.rpt $route_dir/check_$attempt.rpt
  set check_seconds [expr {[clock seconds] - $start}]

  # Corner spacings between routed and kept wires are mended by line-end
  # patches (flow/eco_route_patch.tcl). Each marker's patch is first put on
  # the routed net, and where the router's check then finds a marker at the
  # patched nets near it, on the kept net, and then nowhere. The check runs
  # in a session of its own that applies the patches to its copy and
  # covers the tiles of every marker, and the patches chosen are then put
  # into this database. The markers read are the first check's outside
  # those tiles and the last check's.
  set markers [drc_markers $route_dir/check.rpt]
  set ::env(ECO_ROUTE_PATCHES) ""
  if {$::env(ECO_ROUTE_PATCH) eq "1"} {
    source $::env(OEIRAS_ROOT)/flow/eco_route_patch.tcl
    set candidates [::eco_route_patch::candidates $block $route_dir/check.rpt $route_nets]
    utl::info FLW 644 "[llength $candidates] corner spacings at routed nets can be patched, $::eco_route_patch::skipped cannot."
  } else {
    set candidates {}
  }
  if {[llength $candidates] > 0} {
    set dbu [$block getDbUnitsPerMicron]
    set near [expr {round(0.2 * $dbu)}]
    set patch_tiles [dict create]
    set choices {}
    foreach candidate $candidates {
      lappend choices 0
      lassign [lindex $candidate 1] x1 y1 x2 y2
      for {set column [expr {max($x1 - $reach, [$die xMin]) / $tile}]} {$column <= min($x2 + $reach, [$die xMax] - 1) / $tile} {incr column} {
        for {set row [expr {max($y1 - $reach, [$die yMin]) / $tile}]} {$row <= min($y2 + $reach, [$die yMax] - 1) / $tile} {incr row} {
          dict set patch_tiles [list $column $row] 1
        }
      }
    }
    set patch_boxes {}
    foreach key [dict keys $patch_tiles] {
      lassign $key column row
      lappend patch_boxes [list [expr {max($column * $tile, [$die xMin])}] [expr {max($row * $tile, [$die yMin])}] \
                                [expr {min(($column + 1) * $tile, [$die xMax])}] [expr {min(($row + 1) * $tile, [$die yMax])}]]
    }
    set file [open $route_dir/patch_tiles.txt w]
    puts $file [join $patch_boxes \n]
    close $file
    for {set round 1} {1} {incr round} {
      set patches {}
      foreach candidate $candidates choice $choices {
        if {$choice < 2} {
          lappend patches [lindex $candidate [expr {2 + $choice}]]
        }
      }
      ::eco_route_patch::write_patches $route_dir/patches_${attempt}_$round.txt $patches
      set patch_start [clock seconds]
      set ::env(ECO_ROUTE_DB)      $route_dir/eco_merged.odb
      set ::env(ECO_ROUTE_BOXES)   $route_dir/patch_tiles.txt
      set ::env(ECO_ROUTE_CHECK)   $route_dir/check_patched.rpt
      set ::env(ECO_ROUTE_PATCHES) $route_dir/patches_${attempt}_$round.txt
      if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -log $route_dir/check_patched.log \
                    $::env(OEIRAS_ROOT)/flow/eco_route_check.tcl >@ stdout 2>@ stderr} message]} {
        utl::error FLW 645 "Router's check of the patched tiles failed: $message"
      }
      set ::env(ECO_ROUTE_PATCHES) ""
      set report $route_dir/check_patched_${attempt}_$round.rpt
      file copy -force $route_dir/check_patched.rpt $report
      set found [::eco_route_patch::markers $report]
      # A choice fails where a marker names a routed net or a patched net
      # within 0.2 um of its marker.
      set patched_nets [dict create]
      foreach patch $patches {
        dict set patched_nets [lindex $patch 0] 1
      }
      set failed 0
      set index 0
      foreach candidate $candidates choice $choices {
        lassign [lindex $candidate 1] x1 y1 x2 y2
        set bad 0
        foreach marker $found {
          lassign [lmap value [lindex $marker 2] { expr {round($value * $dbu)} }] u1 v1 u2 v2
          if {$u2 < $x1 - $near || $u1 > $x2 + $near || $v2 < $y1 - $near || $v1 > $y2 + $near} { continue }
          foreach source [lindex $marker 1] {
            lassign [split $source :] kind name
            if {$kind eq "net" && ([dict exists $route_nets $name] || [dict exists $patched_nets $name])} {
              set bad 1
            }
          }
        }
        if {$bad && $choice < 2} {
          lset choices $index [expr {$choice + 1}]
          incr failed
        }
        incr index
      }
      utl::info FLW 646 [format "Patch round %d: %d patches, router's check of %d tiles %d violations, %d choices failed (%d s)." \
                           $round [llength $patches] [llength $patch_boxes] [llength $found] $failed [expr {[clock seconds] - $patch_start}]]
      if {$failed == 0 || $round == 3} {
        break
      }
    }
    # After three rounds the last failed choices stand as checked; they
    # count among the markers below.
    ::eco_route_patch::apply $block $patches
    utl::info FLW 649 "Put [llength $patches] line-end patches into the database."
    write_db $route_dir/eco_merged.odb
    set outside {}
    foreach marker [::eco_route_patch::markers $route_dir/check.rpt] {
      lassign [lindex $marker 2] x1 y1 x2 y2
      set column [expr {int(round($x1 * $dbu)) / $tile}]
      set row    [expr {int(round($y1 * $dbu)) / $tile}]
      if {![dict exists $patch_tiles [list $column $row]]} {
        lappend outside [lrange $marker 0 1]
      }
    }
    set markers [concat $outside [drc_markers $report]]
  }
  set new_markers 0
  set check_kept  {}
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
    if {$new} {
      foreach source [lindex $marker 1] {
        lassign [split $source :] kind name
        if {$kind eq "net" && [dict exists $kept_sums $name]} {
          lappend check_kept $name
        }
      }
    }
  }
  utl::info FLW 615 [format "Router's check: %d violations in %d tiles, %d of them at routed nets or their cells (%d s)." \
                       [llength $markers] [dict size $tiles] $new_markers $check_seconds]

  # Kept nets beside routed nets at the check's markers
  set released [lsort -unique $check_kept]
  if {[llength $released] == 0} {
    if {$new_markers > 0} {
      utl::warn FLW 634 "$new_markers markers of the router's check at routed nets name no kept net, so no net is released."
    }
    break
  }
  if {$attempt == $attempts || $check_rounds >= $::env(ECO_ROUTE_CHECK_ROUNDS)} {
    utl::warn FLW 632 "$new_markers markers of the router's check at routed nets remain after $attempt scratch routes."
    break
  }
  incr check_rounds
  # The next scratch route starts from the merged wires and routes only the
  # released nets. In trial er03, where every changed net was routed again
  # with them, each round left about five new corner spacings elsewhere.
  foreach name [dict keys $route_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      dict set kept_sums $name [wire_checksum $wire]
    }
  }
  set route_nets [dict create]
  set finished   [dict create]
  foreach name $released {
    dict unset kept_sums $name
    dict set route_nets $name 1
    dict set all_routed $name 1
    utl::info FLW 633 "Scratch route $attempt: the router's check names kept net $name beside a routed net; it is routed again."
  }
}
utl::info FLW 635 "[dict size $all_routed] nets routed again in $attempt scratch routes."
