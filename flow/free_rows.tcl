# ==============================================================================
#  free_rows.tcl  free rows for the late change, before global placement
# ==============================================================================
# The late change (specification, Late change) adds a blocked-requester
# check to each port intake and its registers to the register block. Beside
# each of those units the layout keeps free rows, as a placement blockage
# that the ECO removes. They are blocked before global placement, so that
# the placer spreads the logic around them. Blocked after it (runs s01 and
# s02), detailed placement pushed their cells into the rows above: the
# cells there rose from 59% to 70% of the area above intake 2, where both
# runs' last detailed-route violations stayed (run s02).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
#  Clusters
# ------------------------------------------------------------------------------
# Free rows: width in um and height in rows. A trial synthesis of the
# change (integration notes, Late change) added about 190 um2 of cells to
# each intake and 325 um2 to the register block, so the rows hold about
# 1.4 times that. An intake's rows are centred on its port's pins, four
# rows above the core's south edge, where its port buffers stay, and are
# blocked before global placement. The register block's rows are centred
# on its cells, so they are blocked after it, when spares.tcl sources this
# file with free_row_kind set to cells: that block's cells stand nowhere
# before then, and its rows left no route violation in runs s01 and s02.
set free_row_clusters {
  intake_0   pins  rp0_*                  80 12
  intake_1   pins  rp1_*                  80 12
  intake_2   pins  rp2_*                  80 12
  intake_3   pins  rp3_*                  80 12
  registers  cells {u_regs.}             120 14
}
set intake_row_offset 4
if {![info exists free_row_kind]} {
  set free_row_kind pins
}

# ------------------------------------------------------------------------------
#  Blockages
# ------------------------------------------------------------------------------
set property [odb::dbStringProperty_find $block free_rows]
if {$property eq "NULL"} {
  set free_rows {}
} else {
  set free_rows [$property getValue]
  odb::dbProperty_destroy $property
}
foreach {cluster kind pattern width rows} $free_row_clusters {
  if {$kind ne $free_row_kind} { continue }
  set count 0
  set x 0.0
  set y 0.0
  if {$kind eq "pins"} {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} { continue }
      set box [$bterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
  } else {
    foreach inst [$block getInsts] {
      if {[string first $pattern [$inst getName]] != 0} { continue }
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 801 "Free rows $cluster: nothing matches $pattern."
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]

  set half_width [expr {round($width * $dbu / 2.0)}]
  set height [expr {$rows * $row_height}]
  set x_low  [expr {max([$core xMin], min([$core xMax] - 2 * $half_width, round($x) - $half_width))}]
  if {$kind eq "pins"} {
    set y_low [expr {[$core yMin] + $intake_row_offset * $row_height}]
  } else {
    set row   [expr {round(($y - $height / 2.0 - [$core yMin]) / $row_height)}]
    set y_low [expr {max([$core yMin], min([$core yMax] - $height - $row_height, [$core yMin] + $row * $row_height))}]
  }
  set y_high [expr {$y_low + $height}]
  set x_high [expr {$x_low + 2 * $half_width}]
  lappend free_rows [list $cluster $x_low $y_low $x_high $y_high]

  # The free rows stop at each tap cell, which stays where it is.
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match TAP* [$inst getName]]} { continue }
    set box [$inst getBBox]
    if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
      lappend taps [list [$box xMin] [$box xMax] [$box yMin]]
    }
  }
  for {set row_y $y_low} {$row_y < $y_high} {incr row_y $row_height} {
    set start $x_low
    foreach tap [lsort -integer -index 0 $taps] {
      lassign $tap tap_low tap_high tap_y
      if {$tap_y != $row_y} { continue }
      if {$tap_low > $start} {
        odb::dbBlockage_create $block $start $row_y $tap_low [expr {$row_y + $row_height}]
      }
      set start $tap_high
    }
    if {$start < $x_high} {
      odb::dbBlockage_create $block $start $row_y $x_high [expr {$row_y + $row_height}]
    }
  }
  utl::info FLW 805 [format "Free rows %s: %.1f x %.2f um at (%.1f, %.1f)." $cluster \
    [expr {2.0 * $half_width / $dbu}] [expr {double($height) / $dbu}] \
    [expr {double($x_low) / $dbu}] [expr {double($y_low) / $dbu}]]
}

# The blockages stay to the end, so that no repair and no fill takes the
# free rows. The spare cells and the ECO find them by this property.
odb::dbStringProperty_create $block free_rows $free_rows
