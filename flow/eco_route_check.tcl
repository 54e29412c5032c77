# ==============================================================================
#  eco_route_check.tcl  router's check of the merged wires
# ==============================================================================
# Started by flow/eco_route.tcl as an openroad process of its own, on the
# repaired database with the new wires. The router's check reads the whole
# block into its own structures, and in the session of run s02's repair it
# passed 5 GB, so here the block is first cut down to the boxes checked.

read_db $::env(ECO_ROUTE_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Line-end patches to judge (flow/eco_route_patch.tcl), applied to this
# session's copy only
if {[info exists ::env(ECO_ROUTE_PATCHES)] && $::env(ECO_ROUTE_PATCHES) ne ""} {
  source $::env(OEIRAS_ROOT)/flow/eco_route_patch.tcl
  set patches [::eco_route_patch::read_patches $::env(ECO_ROUTE_PATCHES)]
  ::eco_route_patch::apply $block $patches
  utl::info FLW 648 "Applied [llength $patches] line-end patches."
}

set boxes {}
set file [open $::env(ECO_ROUTE_BOXES)]
foreach line [split [string trim [read $file]] \n] {
  lappend boxes $line
}
close $file

proc overlaps_box {x1 y1 x2 y2} {
  foreach box $::boxes {
    lassign $box u1 v1 u2 v2
    if {$u1 < $x2 && $x1 < $u2 && $v1 < $y2 && $y1 < $v2} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
#  Cells, power shapes and wires outside
# ------------------------------------------------------------------------------
# A cell, shape or wire that overlaps a box stays whole. Spare cells and
# their tie nets are dont_touch, which odb keeps from being removed or
# disconnected.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![overlaps_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {![overlaps_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          odb::dbSBox_destroy $box
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set inside 0
  $path_iterator begin $wire
  while {!$inside && [$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set box [[odb::dbWirePathShape_shape_get $path_shape] getBox]
      if {[overlaps_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set inside 1
        break
      }
    }
  }
  if {$inside} {
    incr wires
  } else {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 630 "Checking [llength $boxes] boxes: [llength [$block getInsts]] cells and $wires wires left."

# ------------------------------------------------------------------------------
#  Check
# ------------------------------------------------------------------------------
# A marker that two neighbouring boxes report is counted once.
set markers [dict create]
set report  $::env(ECO_ROUTE_CHECK).box
foreach box $boxes {
  drt::check_drc -output_file $report -box $box
  set file [open $report]
  set text [read $file]
  close $file
  foreach marker [regexp -all -inline -line {^violation type: .*\n.*\n.*bbox = .*$} $text] {
    dict set markers $marker 1
  }
}
set file [open $::env(ECO_ROUTE_CHECK) w]
puts -nonewline $file [join [dict keys $markers] \n]
close $file
