# ==============================================================================
#  macros.tcl  SRAM row along the north edge
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Row geometry (um)
set row_start   20.0
set way_channel 4.0
set bank_gap    2.0
set walk_channel 15.0
set walk_escape 8.0

# ------------------------------------------------------------------------------
#  Find each macro by master and instance path
# ------------------------------------------------------------------------------
set ::macro_seen [dict create]

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 920 "Expected one $master matching $pattern, found [llength $found]."
  }
  set inst [lindex $found 0]
  if {[dict exists $::macro_seen [$inst getName]]} {
    utl::error FLW 921 "Macro [$inst getName] matches two roles."
  }
  dict set ::macro_seen [$inst getName] $pattern
  return $inst
}

# Pins are on the master's west edge, so MY turns them to the east. y is
# rounded down to the M4 track pitch, which puts the macro pins on tracks and
# keeps the row under the core's top edge.
proc put_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set track 0.048
  set y [expr {floor($y / $track + 1e-6) * $track}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  return [expr {[[$inst getBBox] xMax] / double($dbu)}]
}

proc bank_ways {bank} {
  set ways {}
  foreach way {0 1 2 3} {
    lappend ways [list \
      [find_macro fakeram_256x64 "*u_bank${bank}*way${way}*tag*"] \
      [find_macro fakeram_256x64 "*u_bank${bank}*way${way}*data*"]]
  }
  return $ways
}

set banks   [list [bank_ways 0] [bank_ways 1]]
set context [find_macro fakeram7_64x256 "*u_walker*context*"]
set level1  [find_macro fakeram7_64x256 "*u_walker*level1*"]
set level2  [find_macro fakeram7_64x256 "*u_walker*level2*"]

set strays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $::macro_seen [$inst getName]]} {
    lappend strays [$inst getName]
  }
}
if {[llength $strays] > 0} {
  utl::error FLW 922 "Macros outside the plan: [join $strays {, }]"
}

# ------------------------------------------------------------------------------
#  Row widths
# ------------------------------------------------------------------------------
proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

lassign [master_size [lindex $banks 0 0 0]] way_width way_height
lassign [master_size $context] walk_width walk_height
set bank_width [expr {4 * (2 * $way_width + $way_channel)}]
set walk_width_all [expr {3 * $walk_width + $walk_channel}]
set row_width [expr {2 * $bank_width + $bank_gap + $walk_width_all + $walk_escape}]
set core_width [expr {$core_ux - $core_lx}]

# The full row needs a core of at least 450 um. A narrower core takes the
# fallback: walk caches at the south edge centre.
set narrow [expr {$core_width < 450.0}]
utl::info FLW 923 [format "Macro row %.2f um in a core %.2f um wide, %s floorplan." \
  $row_width $core_width [expr {$narrow ? "fallback" : "main"}]]

# Each way: tag (MY) and data (R0) face across the channel, and the next way
# stands back to back with this one.
proc place_bank {ways x top channel} {
  foreach way $ways {
    lassign $way tag data
    set height [lindex [master_size $tag] 1]
    set x [put_macro $tag $x [expr {$top - $height}] MY]
    set x [put_macro $data [expr {$x + $channel}] [expr {$top - $height}] R0]
  }
  return $x
}

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------
set x [expr {$core_lx + $row_start}]
set x [place_bank [lindex $banks 0] $x $core_uy $way_channel]

if {!$narrow} {
  set x [expr {$x + $bank_gap}]
  set walk_y [expr {$core_uy - $walk_height}]
} else {
  set walk_x $x
  set x [expr {$core_lx + ($core_width - $walk_width_all) / 2.0}]
  set walk_y $core_ly
}

# Context and level 1 pins face the shared decoder channel, and level 2
# stands back to back with level 1.
set x [put_macro $context $x $walk_y MY]
set x [put_macro $level1 [expr {$x + $walk_channel}] $walk_y R0]
set x [put_macro $level2 $x $walk_y MY]

if {!$narrow} {
  set x [expr {$x + $walk_escape}]
} else {
  set x [expr {$core_ux - $bank_width - $row_start}]
}
set x [place_bank [lindex $banks 1] $x $core_uy $way_channel]

# ------------------------------------------------------------------------------
#  Every macro inside the core
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 924 "Macro [$inst getName] lies outside the core."
  }
}
