# ==============================================================================
#  spares.tcl  spare cells beside the free rows
# ==============================================================================
# A cluster of spare cells with tied inputs stands just above each set of
# free rows (flow/free_rows.tcl). Sourced after global placement, since the
# tree builder and the repairs must see the spares as placed cells.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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
#  Spare cells
# ------------------------------------------------------------------------------
set free_row_kind cells
source $::env(OEIRAS_ROOT)/flow/free_rows.tcl
set property [odb::dbStringProperty_find $block free_rows]
if {$property eq "NULL"} {
  utl::error FLW 806 "No free rows in the database (flow/free_rows.tcl)."
}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set total_spares 0
set total_ties 0
foreach free_row [$property getValue] {
  lassign $free_row cluster x_low y_low x_high y_high
  set half_width [expr {($x_high - $x_low) / 2}]
  set height [expr {$y_high - $y_low}]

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

