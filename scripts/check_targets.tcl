#!/bin/sh
# ============================================================================
# check_targets.tcl : floorplan and scan targets of a placed database
# ============================================================================
# OpenROAD takes no script arguments, so the shell passes them on in the
# environment. \
exec env CHECK_TARGETS_ARGS="$*" openroad -no_init -no_splash -threads 1 -exit "$0"

set usage "usage: scripts/check_targets.tcl \[PLACED_ODB\] \[FLOW_CONFIG\] \[PENDING\]"
set arguments [expr {[info exists ::env(CHECK_TARGETS_ARGS)] ? $::env(CHECK_TARGETS_ARGS) : ""}]
if {[llength $arguments] > 3 || [lsearch -glob $arguments -*] >= 0} {
  puts $usage
  exit 2
}
lassign $arguments odb_path config_path pending_path
if {$odb_path eq ""}     { set odb_path build/flow/results/asap7/oeiras_iommu/base/3_place.odb }
if {$config_path eq ""}  { set config_path flow/config.mk }
if {$pending_path eq ""} { set pending_path signoff/pending }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set planned_utilization 54
set planned_aspect      5.0
set aspect_tolerance    0.02
set utilization_growth  10
set row_start_um        20.0
set way_channel_um      4.0
set walk_channel_um     15.0
set channel_tolerance   0.1
set tap_channel_um      14.0
set full_row_um         450.0
set top_signal_layer    M7
set main_port_centres     {0.125 0.375 0.625 0.875}
set fallback_port_centres {0.125 0.25 0.75 0.875}
set centre_tolerance      0.01
set chain_clocks {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 axi_clk}
set unchained_flops {u_core_reset_sync* u_axi_reset_sync*}

# A spare flop for the late change stays off the chains: named spare_*,
# with every input on a tie cell.
proc tied_spare {inst} {
  if {![string match spare_* [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {!$tied} { return 0 }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
set failures 0
set pending [dict create]
set reported [dict create]

proc report {target passed figure} {
  global failures pending reported
  dict set reported $target 1
  set key "check_targets.$target"
  if {$passed} {
    set word PASS
    if {[dict exists $pending $key]} {
      set word FAIL
      set figure "$figure; listed in the pending file although it passes"
      incr failures
    }
  } elseif {[dict exists $pending $key]} {
    set word OPEN
    set figure "$figure; pending: [dict get $pending $key]"
  } else {
    set word FAIL
    incr failures
  }
  puts [format "%-4s  %-16s %s" $word $target $figure]
}

# A target that cannot be measured fails and is never taken as pending.
proc measure {target body} {
  global failures
  if {[catch {uplevel 1 $body} message]} {
    puts [format "%-4s  %-16s cannot measure: %s" FAIL $target $message]
    incr failures
  }
}

proc um {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach path [list $odb_path $config_path] {
  if {![file readable $path]} {
    puts [format "%-4s  %-16s cannot read %s" FAIL input $path]
    exit 2
  }
}

# Pending rows of this script are keyed check_targets.TARGET.
if {[file readable $pending_path]} {
  set handle [open $pending_path]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    set key [lindex [split $line] 0]
    if {[string match check_targets.* $key]} {
      dict set pending $key [string trim [string range $line [string length $key] end]]
    }
  }
  close $handle
}

# Plain assignments of flow/config.mk, continuation lines joined
set settings [dict create]
set handle [open $config_path]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
foreach line [split $text \n] {
  regsub {\s*#.*$} $line {} line
  if {[regexp {^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?:\?=|:=|=)\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}

proc setting {name} {
  global settings config_path
  if {![dict exists $settings $name]} {
    error "$config_path sets no $name"
  }
  set value [dict get $settings $name]
  if {[string first "\$" $value] >= 0} {
    error "$config_path sets $name from other variables ($value)"
  }
  return $value
}

if {[catch {read_db $odb_path} message]} {
  puts [format "%-4s  %-16s cannot read %s: %s" FAIL input $odb_path $message]
  exit 2
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts [format "%-4s  %-16s %s holds no block" FAIL input $odb_path]
  exit 2
}
puts "database $odb_path"
puts "settings $config_path"

lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set die_width   [expr {$die_ux - $die_lx}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------
# The plan fixes the outline at RTL freeze, so the flow gives DIE_AREA and
# CORE_AREA and no CORE_UTILIZATION, and the database must hold that
# outline. Taps and placement repair then add a few points to the planned
# starting utilization; more than the allowed growth means the outline no
# longer fits the logic.
proc outline_of {name} {
  set values [setting $name]
  if {[llength $values] != 4 || [catch {foreach value $values { expr {double($value)} }}]} {
    error "$name is not four numbers ($values)"
  }
  return $values
}

measure outline {
  global settings
  set die_set  [outline_of DIE_AREA]
  set core_set [outline_of CORE_AREA]
  set sized [dict exists $settings CORE_UTILIZATION]
  set passed [expr {!$sized}]
  foreach set_value [concat $die_set $core_set] held [list $die_lx $die_ly $die_ux $die_uy $core_lx $core_ly $core_ux $core_uy] {
    if {![near $set_value $held 0.001]} { set passed 0 }
  }
  report outline $passed [format "die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um; DIE_AREA {%s}, CORE_AREA {%s}%s" \
    $die_width [expr {$die_uy - $die_ly}] [expr {$die_width * ($die_uy - $die_ly)}] $core_width $core_height \
    $die_set $core_set [expr {$sized ? ", and CORE_UTILIZATION is set" : ""}]]
}

measure utilization {
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[string match CORE_SPACER* [$master getType]]} { continue }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set macro_area 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {$core_width * $core_height}]
  set used [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set low  [expr {$planned_utilization - 1}]
  set high [expr {$planned_utilization + $utilization_growth}]
  set passed [expr {$used >= $low && $used <= $high}]
  report utilization $passed [format "%.1f%% (cells %.0f + macros %.0f of %.0f um2); planned %d, allowed %d to %d" \
    $used $cell_area $macro_area $core_area $planned_utilization $low $high]
}

measure aspect {
  set measured [expr {$core_width / $core_height}]
  set passed [near $measured $planned_aspect [expr {$planned_aspect * $aspect_tolerance}]]
  report aspect $passed [format "core %.2f x %.2f um, %.3f:1, planned %.1f:1" $core_width $core_height $measured $planned_aspect]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc macro_role {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256"} { return walk }
  if {$master ne "fakeram_256x64"} { return other }
  if {![regexp {bank\\?\[?(\d)} $name -> bank] || ![regexp {way\\?\[?(\d)} $name -> way]} { return other }
  if {[string match *tag* $name]} { return [list bank $bank $way tag] }
  if {[string match *data* $name]} { return [list bank $bank $way data] }
  return other
}

# West to east, with each macro's box, orientation and role
proc row_of {insts} {
  set row {}
  foreach inst $insts {
    lappend row [list {*}[box_um [$inst getBBox]] [$inst getOrient] [macro_role $inst] [$inst getName]]
  }
  return [lsort -real -index 0 $row]
}

set walk_macros {}
set bank_macros {}
foreach inst $macros {
  if {[macro_role $inst] eq "walk"} { lappend walk_macros $inst } else { lappend bank_macros $inst }
}

# The walk caches stand in the north row, or at the south edge centre in
# the fallback for a core narrower than the full row.
set fallback [expr {$core_width < $full_row_um}]
if {$fallback} {
  set north_row [row_of $bank_macros]
  set south_group [row_of $walk_macros]
} else {
  set north_row [row_of $macros]
  set south_group {}
}
set plan_name [expr {$fallback ? "fallback" : "main"}]
puts [format "floorplan %s (core %.2f um wide, the full row needs %.0f um)" $plan_name $core_width $full_row_um]

measure macro_row {
  set misses {}
  if {[llength $macros] != 19} { lappend misses "[llength $macros] macros" }
  foreach macro $north_row {
    lassign $macro lx ly ux uy orient role name
    if {![near $uy $core_uy 0.3]} { lappend misses [format "%s top %.2f" $name $uy] }
  }
  foreach macro $south_group {
    lassign $macro lx ly ux uy orient role name
    if {![near $ly $core_ly 0.3]} { lappend misses [format "%s bottom %.2f" $name $ly] }
  }
  set first [lindex $north_row 0 0]
  set start [expr {$first - $core_lx}]
  if {![near $start $row_start_um 1.0]} { lappend misses [format "row starts %.2f um from the west edge" $start] }
  if {$fallback} {
    set last [lindex $north_row end 2]
    set end [expr {$core_ux - $last}]
    if {![near $end $row_start_um 1.0]} { lappend misses [format "row ends %.2f um from the east edge" $end] }
    set group_centre [expr {([lindex $south_group 0 0] + [lindex $south_group end 2]) / 2.0}]
    if {![near $group_centre [expr {($core_lx + $core_ux) / 2.0}] 1.0]} { lappend misses [format "walk caches centred at %.2f" $group_centre] }
  }
  report macro_row [expr {[llength $misses] == 0}] [format "%d macros, %d in the north row from %.2f um, core top %.2f%s" \
    [llength $macros] [llength $north_row] $start $core_uy [expr {[llength $misses] ? "; [join $misses {, }]" : ""}]]
}

measure macro_orient {
  set misses {}
  foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} { lappend misses "[$inst getName] [$inst getOrient]" }
  }
  report macro_orient [expr {[llength $misses] == 0}] [expr {[llength $misses] ? [join $misses {, }] : "all R0 or MY"}]
}

measure macro_order {
  set roles {}
  foreach macro $north_row {
    set role [lindex $macro 5]
    lappend roles [expr {$role eq "walk" ? "walk" : ($role eq "other" ? "other" : "bank[lindex $role 1]")}]
  }
  set expected [concat [lrepeat 8 bank0] [expr {$fallback ? {} : [lrepeat 3 walk]}] [lrepeat 8 bank1]]
  set runs {}
  foreach role $roles {
    if {[lindex $runs end 0] eq $role} {
      lset runs end 1 [expr {[lindex $runs end 1] + 1}]
    } else {
      lappend runs [list $role 1]
    }
  }
  set shown [join [lmap run $runs {join $run " x"}] ", "]
  report macro_order [expr {$roles eq $expected}] "west to east: $shown"
}

# Pins are on the master's west edge, so R0 faces west and MY faces east.
measure way_channels {
  set misses {}
  set pairs 0
  foreach bank {0 1} {
    set ways [lmap macro $north_row {expr {[lindex $macro 5 0] eq "bank" && [lindex $macro 5 1] == $bank ? $macro : [continue]}}]
    foreach {west east} $ways {
      lassign $west wlx wly wux wuy worient wrole wname
      lassign $east elx ely eux euy eorient erole ename
      set gap [expr {$elx - $wux}]
      set same_way [expr {[lindex $wrole 2] == [lindex $erole 2] && [lsort [list [lindex $wrole 3] [lindex $erole 3]]] eq {data tag}}]
      if {!$same_way || $worient ne "MY" || $eorient ne "R0" || ![near $gap $way_channel_um $channel_tolerance]} {
        lappend misses [format "%s %s | %.2f um | %s %s" $wname $worient $gap $ename $eorient]
      }
      incr pairs
    }
  }
  report way_channels [expr {$pairs == 8 && [llength $misses] == 0}] [format "%d tag and data pairs facing across %.1f um%s" \
    $pairs $way_channel_um [expr {[llength $misses] ? "; [join $misses {, }]" : ""}]]
}

measure walk_channel {
  set group [expr {$fallback ? $south_group : [lmap macro $north_row {expr {[lindex $macro 5] eq "walk" ? $macro : [continue]}}]}]
  set found {}
  foreach west [lrange $group 0 end-1] east [lrange $group 1 end] {
    set gap [expr {[lindex $east 0] - [lindex $west 2]}]
    if {[lindex $west 4] eq "MY" && [lindex $east 4] eq "R0" && [near $gap $walk_channel_um $channel_tolerance]} {
      lappend found [format "%s | %.2f um | %s" [lindex $west 6] $gap [lindex $east 6]]
    }
  }
  report walk_channel [expr {[llength $group] == 3 && [llength $found] == 1}] [format "%d walk-cache macros, channels of %.1f um with facing pins: %s" \
    [llength $group] $walk_channel_um [expr {[llength $found] ? [join $found {, }] : "none"}]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A channel is a gap under the tap distance between neighbouring macros, or
# between a macro and the core edge, over the height that both sides share.
# Hard placement blockages must cover all of it. Cells are not counted,
# because global placement still overlaps blockages that legalization clears.
proc uncovered_area {lx ly ux uy blockages} {
  set cuts [list $ly $uy]
  foreach blockage $blockages {
    foreach y [list [lindex $blockage 1] [lindex $blockage 3]] {
      if {$y > $ly && $y < $uy} { lappend cuts $y }
    }
  }
  set cuts [lsort -real -unique $cuts]
  set area 0.0
  foreach bottom [lrange $cuts 0 end-1] top [lrange $cuts 1 end] {
    set pieces [list [list $lx $ux]]
    foreach blockage $blockages {
      lassign $blockage blx bly bux buy
      if {$bly > $bottom || $buy < $top} { continue }
      set cut {}
      foreach piece $pieces {
        lassign $piece from to
        if {$bux <= $from || $blx >= $to} { lappend cut $piece; continue }
        if {$blx > $from} { lappend cut [list $from $blx] }
        if {$bux < $to} { lappend cut [list $bux $to] }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      set area [expr {$area + ([lindex $piece 1] - [lindex $piece 0]) * ($top - $bottom)}]
    }
  }
  return $area
}

measure keepouts {
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend blockages [box_um [$blockage getBBox]] }
  }
  set channels {}
  foreach group [list $north_row $south_group] {
    if {![llength $group]} { continue }
    set edges [list [list $core_lx 0 $core_lx 0] {*}$group [list $core_ux 0 $core_ux 0]]
    foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
      set gap [expr {[lindex $east 0] - [lindex $west 2]}]
      if {$gap <= 0.001 || $gap >= $tap_channel_um} { continue }
      set sides [lmap side [list $west $east] {expr {[llength $side] > 4 ? $side : [continue]}}]
      set ly [tcl::mathfunc::max {*}[lmap side $sides {lindex $side 1}]]
      set uy [tcl::mathfunc::min {*}[lmap side $sides {lindex $side 3}]]
      if {$uy <= $ly} { continue }
      lappend channels [list [lindex $west 2] $ly [lindex $east 0] $uy]
    }
  }
  set misses {}
  foreach channel $channels {
    lassign $channel lx ly ux uy
    set open [uncovered_area $lx $ly $ux $uy $blockages]
    if {$open > 0.001} {
      lappend misses [format "x %.2f to %.2f: %.2f um2 unblocked" $lx $ux $open]
    }
  }
  report keepouts [expr {[llength $misses] == 0}] [format "%d channels under %.0f um, %d not fully blocked%s" \
    [llength $channels] $tap_channel_um [llength $misses] [expr {[llength $misses] ? "; [join $misses {, }]" : ""}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Edge and centre of every signal port, from its pin shapes
set port_edges [dict create]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  set sides {}
  set centres {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} { continue }
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] lx ly ux uy
      if {[near $ly $die_ly 0.001]} { lappend sides south }
      if {[near $uy $die_uy 0.001]} { lappend sides north }
      if {[near $lx $die_lx 0.001]} { lappend sides west }
      if {[near $ux $die_ux 0.001]} { lappend sides east }
      lappend centres [list [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}] [[$box getTechLayer] getName]]
    }
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] != 1} {
    lappend unplaced $name
    continue
  }
  dict set port_edges $name [list [lindex $sides 0] {*}[lindex $centres 0]]
}

proc ports_matching {patterns} {
  global port_edges
  set names {}
  dict for {name place} $port_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return $names
}

proc off_edge {names edge} {
  global port_edges
  return [lmap name $names {expr {[lindex [dict get $port_edges $name] 0] eq $edge ? [continue] : $name}}]
}

measure pins_placed {
  set count [dict size $port_edges]
  report pins_placed [expr {[llength $unplaced] == 0}] [format "%d ports on one die edge each%s" \
    $count [expr {[llength $unplaced] ? "; not on one edge: [join [lrange $unplaced 0 9] {, }]" : ""}]]
}

measure pins_south {
  set centres [expr {$fallback ? $fallback_port_centres : $main_port_centres}]
  set misses {}
  set shown {}
  set previous_east -1e9
  foreach port {0 1 2 3} fraction $centres {
    set names [ports_matching [list rp${port}_*]]
    if {![llength $names]} { error "no port matches rp${port}_*" }
    set wrong [off_edge $names south]
    if {[llength $wrong]} { lappend misses "rp$port off the south edge: [lindex $wrong 0]" }
    set xs [lmap name $names {lindex [dict get $port_edges $name] 1}]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set centre [expr {(([tcl::mathop::+ {*}$xs] / [llength $xs]) - $die_lx) / $die_width}]
    if {$west <= $previous_east} { lappend misses "rp$port overlaps the group to its west" }
    if {![near $centre $fraction $centre_tolerance]} { lappend misses [format "rp%d centred at %.3f, planned %.3f" $port $centre $fraction] }
    set previous_east $east
    lappend shown [format "rp%d %.3f" $port $centre]
  }
  report pins_south [expr {[llength $misses] == 0}] "group centres over the width: [join $shown {, }][expr {[llength $misses] ? "; [join $misses {, }]" : ""}]"
}

measure pins_clock {
  set misses {}
  set shown {}
  foreach name {core_clk core_rst_n} {
    if {![dict exists $port_edges $name]} { error "no placed port $name" }
    lassign [dict get $port_edges $name] edge x
    set fraction [expr {($x - $die_lx) / $die_width}]
    if {$edge ne "south" || ![near $fraction 0.5 $centre_tolerance]} { lappend misses [format "%s on %s at %.3f" $name $edge $fraction] }
    lappend shown [format "%s %s %.3f" $name $edge $fraction]
  }
  report pins_clock [expr {[llength $misses] == 0}] [join $shown {, }]
}

measure pins_north {
  set names [ports_matching {fab_*}]
  if {![llength $names]} { error "no port matches fab_*" }
  set wrong [off_edge $names north]
  report pins_north [expr {[llength $wrong] == 0}] [format "%d fab_* ports, %d off the north edge%s" \
    [llength $names] [llength $wrong] [expr {[llength $wrong] ? ": [join [lrange $wrong 0 9] {, }]" : ""}]]
}

measure pins_west {
  set names [ports_matching {axi_* err_irq scan_* test_mode}]
  foreach required {axi_clk axi_rst_n err_irq scan_en test_mode scan_in[0] scan_out[7]} {
    if {$required ni $names} { error "no placed port $required" }
  }
  set wrong [off_edge $names west]
  set others [lmap name [dict keys $port_edges] {expr {[lindex [dict get $port_edges $name] 0] eq "east" ? $name : [continue]}}]
  report pins_west [expr {[llength $wrong] == 0 && [llength $others] == 0}] [format "%d AXI, interrupt, scan and test ports, %d off the west edge, %d on the east edge%s" \
    [llength $names] [llength $wrong] [llength $others] [expr {[llength $wrong] ? ": [join [lrange $wrong 0 9] {, }]" : ""}]]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
measure routing_layers {
  set max_layer [setting MAX_ROUTING_LAYER]
  set tech [[ord::get_db] getTech]
  set top [$tech findLayer $top_signal_layer]
  if {$top eq "NULL"} { error "the technology has no layer $top_signal_layer" }
  set top_level [$top getRoutingLevel]
  set high {}
  dict for {name place} $port_edges {
    set layer [$tech findLayer [lindex $place 3]]
    if {[$layer getRoutingLevel] > $top_level} { lappend high "$name on [lindex $place 3]" }
  }
  set wired 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr wired }
  }
  if {$wired} {
    puts "note  $wired signal nets carry wires, which this script does not read; signoff's routing check holds them to $top_signal_layer"
  }
  report routing_layers [expr {$max_layer eq $top_signal_layer && [llength $high] == 0}] \
    [format "MAX_ROUTING_LAYER %s, ports above %s: %d%s" $max_layer $top_signal_layer [llength $high] \
      [expr {[llength $high] ? " ([join [lrange $high 0 9] {, }])" : ""}]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc is_flop {inst}  { return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] }
proc is_scan {inst}  { return [regexp {^SDF} [[$inst getMaster] getName]] }
proc is_latch {inst} { return [regexp {^(DLL|DHL)} [[$inst getMaster] getName]] }
proc is_repeater {inst} { return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]] }

proc pin_of {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} { return $iterm }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# Clock port that reaches a register's clock pin through buffers, inverters
# and clock gates
proc clock_source {inst} {
  set pin [pin_of $inst CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return "" }
    set net [$pin getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      set pin [pin_of $gate CLK]
    } elseif {[is_repeater $gate]} {
      set pin [pin_of $gate A]
    } else {
      return ""
    }
  }
  return ""
}

# Next element after a net: a scan input or a scan-out port, searched
# breadth first through repeaters and lockup latches
proc chain_step {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [is_scan $inst]} { return [list flop $inst] }
        if {[is_repeater $inst] || ([is_latch $inst] && $pin eq "D")} {
          set out [output_net $inst]
          if {$out ne "NULL"} { lappend next $out }
        }
      }
    }
    set frontier $next
  }
  return {}
}

measure scan_chains {
  set misses {}
  set shown {}
  set unstitched {}
  set chained [dict create]
  dict for {chain clock} $chain_clocks {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { error "no port scan_in\[$chain\]" }
    set net [$port getNet]
    set length 0
    set clocks {}
    set end ""
    while {$net ne "NULL" && $length <= [llength $cells]} {
      set step [chain_step $net]
      if {![llength $step]} { break }
      lassign $step kind object
      if {$kind eq "port"} { set end $object; break }
      if {[dict exists $chained [$object getName]]} { lappend misses "chain $chain runs into [$object getName] twice"; break }
      dict set chained [$object getName] $chain
      incr length
      dict set clocks [clock_source $object] 1
      set net [output_net $object]
    }
    set clocks [dict keys $clocks]
    if {$end eq "" && $length == 0} {
      lappend unstitched $chain
    } elseif {$end ne "scan_out\[$chain\]"} {
      lappend misses "chain $chain ends at [expr {$end eq "" ? "no scan output" : $end}] after $length flops"
    } elseif {$length == 0} {
      lappend misses "chain $chain holds no flop"
    } elseif {$clocks ne [list $clock]} {
      lappend misses "chain $chain clocked by [expr {[llength $clocks] ? [join $clocks {, }] : "no port"}]"
    }
    lappend shown "$chain:$length"
  }
  if {[llength $unstitched]} { lappend misses "no scan flop on scan_in of chains [join $unstitched { }]" }
  report scan_chains [expr {[llength $misses] == 0}] "flops per chain [join $shown { }][expr {[llength $misses] ? "; [join $misses {, }]" : ""}]"

  set flops 0
  set spares 0
  set outside {}
  foreach inst $cells {
    if {![is_flop $inst]} { continue }
    incr flops
    if {[dict exists $chained [$inst getName]]} { continue }
    set excluded 0
    foreach pattern $unchained_flops {
      if {[string match $pattern [$inst getName]]} { set excluded 1 }
    }
    if {!$excluded && [tied_spare $inst]} {
      incr spares
      set excluded 1
    }
    if {!$excluded} { lappend outside [$inst getName] }
  }
  report scan_flops [expr {[llength $outside] == 0}] [format "%d of %d flops chained, %d outside the chains beyond the reset synchronizers and %d tied spare flops%s" \
    [dict size $chained] $flops [llength $outside] $spares [expr {[llength $outside] ? ": [join [lrange $outside 0 4] {, }]" : ""}]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
dict for {key reason} $pending {
  set target [string range $key [string length check_targets.] end]
  if {![dict exists $reported $target]} {
    puts [format "%-4s  %-16s the pending row names no target of this script" FAIL $target]
    incr failures
  }
}
puts [expr {$failures ? "TARGETS FAIL ($failures)" : "TARGETS PASS"}]
exit [expr {$failures ? 1 : 0}]
