# ==============================================================================
#  tapcell.tcl  channel keep-outs, then taps and endcaps
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Rows narrower than this get no tap, so such channels take no cells.
set min_channel [expr {round(14.0 * $dbu)}]

# ------------------------------------------------------------------------------
#  Narrow channels between macros and beside the core edge
# ------------------------------------------------------------------------------
# A gap narrower than the tap rule allows, between two macros or between a
# macro and the core edge, is blocked over the height that both sides share.
# Below a shorter neighbour the rows stay open and join the logic band.
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

set boxes [macro_boxes]
set sides [list [list [$core xMin] [$core yMin] [$core xMin] [$core yMax]] {*}$boxes \
  [list [$core xMax] [$core yMin] [$core xMax] [$core yMax]]]
set regions [dict create]

foreach box $boxes {
  lassign $box lx ly ux uy
  set west [lindex $sides 0]
  set east [lindex $sides end]
  foreach other $sides {
    lassign $other olx oly oux ouy
    if {$ouy <= $ly || $oly >= $uy} { continue }
    if {$oux <= $lx && $oux > [lindex $west 2]} { set west $other }
    if {$olx >= $ux && $olx < [lindex $east 0]} { set east $other }
  }
  foreach {from to neighbour} [list [lindex $west 2] $lx $west $ux [lindex $east 0] $east] {
    set gap [expr {$to - $from}]
    if {$gap > 0 && $gap < $min_channel} {
      set bottom [expr {max($ly, [lindex $neighbour 1])}]
      set top [expr {min($uy, [lindex $neighbour 3])}]
      dict set regions [list $from $to] [list $bottom $top]
    }
  }
}
dict for {span heights} $regions {
  lassign $span from to
  lassign $heights bottom top
  odb::dbBlockage_create $block $from $bottom $to $top
}
utl::info FLW 930 "Blocked [dict size $regions] narrow channels beside macros."

# ------------------------------------------------------------------------------
#  Taps and endcaps
# ------------------------------------------------------------------------------
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
