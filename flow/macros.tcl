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
# Bank, way and cache numbers are read from the instance path, escaped
# (g_bank\[0\]) or plain (u_bank0). Walk caches are named by their role or
# numbered context, level 1, level 2.
proc path_index {name word} {
  if {[regexp "${word}\\\\?\\\[?(\\d)" $name -> index]} { return $index }
  return ""
}

set roles [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set role ""
  if {$master eq "fakeram_256x64"} {
    set bank [path_index $name bank]
    set way [path_index $name way]
    set kinds [lmap kind {tag data} {expr {[string match *$kind* $name] ? $kind : [continue]}}]
    if {$bank ne "" && $way ne "" && [llength $kinds] == 1} {
      set role "bank$bank/way$way/$kinds"
    }
  } elseif {$master eq "fakeram7_64x256" && [string match *u_walker* $name]} {
    foreach {word index} {context 0 level1 1 level2 2} {
      if {[string match *$word* $name]} { set role "walk/$index" }
    }
    if {$role eq "" && [path_index $name cache] ne ""} {
      set role "walk/[path_index $name cache]"
    }
  } elseif {![[$inst getMaster] isBlock]} {
    continue
  }
  if {$role eq "" || [dict exists $roles $role]} {
    utl::error FLW 920 "Macro $name ($master) has no place in the plan."
  }
  dict set roles $role $inst
}

proc macro_for {role} {
  upvar 1 roles roles
  if {![dict exists $roles $role]} {
    utl::error FLW 921 "No macro found for $role."
  }
  return [dict get $roles $role]
}

set banks {}
foreach bank {0 1} {
  set ways {}
  foreach way {0 1 2 3} {
    lappend ways [list [macro_for bank$bank/way$way/tag] [macro_for bank$bank/way$way/data]]
  }
  lappend banks $ways
}
set context [macro_for walk/0]
set level1  [macro_for walk/1]
set level2  [macro_for walk/2]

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
