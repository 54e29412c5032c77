# ==============================================================================
#  spares.tcl  spare cells and free rows for the late change
# ==============================================================================
# The late change (specification, Late change) adds a blocked-requester
# check to each port intake and its registers to the register block. Beside
# each of those units the layout keeps free rows, as a placement blockage
# that the ECO removes, and a cluster of spare cells with tied inputs just
# above them. Sourced after global placement, so the units' places are
# known; detailed placement then moves the cells out of the free rows.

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
# 1.4 times that.
set spare_clusters {
  intake_0   {g_port\[0\].u_intake.}   80 12
  intake_1   {g_port\[1\].u_intake.}   80 12
  intake_2   {g_port\[2\].u_intake.}   80 12
  intake_3   {g_port\[3\].u_intake.}   80 12
  registers  {u_regs.}                120 14
}

# The kinds that the trial synthesis added most
set spare_cells {
  AO21x1_ASAP7_75t_R    6
  AND3x1_ASAP7_75t_R    4
  AND2x2_ASAP7_75t_R    4
  XNOR2x2_ASAP7_75t_R   4
  NAND2x1_ASAP7_75t_R   4
  NOR2x1_ASAP7_75t_R    4
  OAI22x1_ASAP7_75t_R   4
  OR4x1_ASAP7_75t_R     2
  INVx1_ASAP7_75t_R     6
  BUFx2_ASAP7_75t_R     4
  DFFHQNx1_ASAP7_75t_R  6
}
set spares_per_tie 3

# ------------------------------------------------------------------------------
#  Free rows and spare cells
# ------------------------------------------------------------------------------
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set free_rows {}
set total_spares 0
set total_ties 0
foreach {cluster prefix width rows} $spare_clusters {
  set count 0
  set x 0.0
  set y 0.0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} { continue }
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 801 "Spare cluster $cluster: no cells named $prefix*."
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]

  set half_width [expr {round($width * $dbu / 2.0)}]
  set height [expr {$rows * $row_height}]
  set x_low  [expr {max([$core xMin], min([$core xMax] - 2 * $half_width, round($x) - $half_width))}]
  set row    [expr {round(($y - $height / 2.0 - [$core yMin]) / $row_height)}]
  set y_low  [expr {max([$core yMin], min([$core yMax] - $height - $row_height, [$core yMin] + $row * $row_height))}]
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

  # Spare cells in the row above, ties among them
  set index 0
  set place_x $x_low
  set tie_net NULL
  set untouchable {}
  foreach {master_name number} $spare_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 802 "No cell $master_name for spares." }
    for {set copy 0} {$copy < $number} {incr copy} {
      if {$index % $spares_per_tie == 0} {
        set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$index]
        set tie_net [odb::dbNet_create $block spare_${cluster}_tie_net_$index]
        [$tie findITerm L] connect $tie_net
        $tie setLocation $place_x $y_high
        $tie setPlacementStatus PLACED
        lappend untouchable $tie $tie_net
        set place_x [expr {$place_x + [$tie_master getWidth]}]
        incr total_ties
      }
      set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
      $inst setLocation $place_x $y_high
      $inst setPlacementStatus PLACED
      # A spare flop stays free, since the tree builder stops on a
      # dont-touch register (ODB-0370).
      if {![string match DFF* $master_name]} { lappend untouchable $inst }
      set place_x [expr {$place_x + [$master getWidth]}]
      if {$place_x > $x_low + 2 * $half_width} { set place_x $x_low }
      incr index
      incr total_spares
    }
  }
  foreach object $untouchable { $object setDoNotTouch 1 }
  utl::info FLW 803 [format "Spare cluster %s: free rows %.1f x %.2f um at (%.1f, %.1f), %d spare cells." \
    $cluster [expr {2.0 * $half_width / $dbu}] [expr {double($height) / $dbu}] \
    [expr {double($x_low) / $dbu}] [expr {double($y_low) / $dbu}] $index]
}
utl::info FLW 804 "Placed $total_spares spare cells and $total_ties tie cells."

# The blockages stay to the end, so that no repair and no fill takes the
# free rows. The ECO finds them by this property.
odb::dbStringProperty_create $block free_rows $free_rows
