# ==============================================================================
#  scan_stitch.tcl  eight scan chains stitched by location
# ==============================================================================
# Chains 0 to 6 share the core_clk flops in seven bands, south to north, of
# equal flop count, and chain 7 takes the axi_clk flops. A chain runs east
# along the lower half of its band and back west along the upper half, so its
# scan_in and scan_out both sit near the west edge. Within each 20 um step
# along the band the flops of one clock gate follow each other.

set block [ord::get_db_block]
set core_chains 7

# ------------------------------------------------------------------------------
#  Netlist helpers
# ------------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Clock port behind buffers, inverters and clock gates
proc clock_port {inst} {
  set pin [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return "" }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      set pin [$gate findITerm CLK]
    } elseif {[is_repeater $gate]} {
      set pin [$gate findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { utl::error FLW 940 "Cannot create net $name." }
  return $net
}

# A buffer next to a port, placed at the port's pin for the placer to legalize
proc add_port_buffer {bterm name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set inst [odb::dbInst_create $block $master $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Net on the core side of an input port, through its port buffer. The
# placer's port buffering skips inputs under case analysis (scan_en,
# test_mode) and inputs that drive nothing yet (scan_in), so those get one here.
proc port_input_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 941 "No port $name." }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $bterm connect $net
  }
  set sinks [net_sinks $net]
  if {[llength $sinks] == 1 && [is_repeater [[lindex $sinks 0] getInst]]} {
    set inst [[lindex $sinks 0] getInst]
    return [[$inst findITerm Y] getNet]
  }
  set buffer [add_port_buffer $bterm "${name}_buffer"]
  set inner [new_net "${name}_inner"]
  foreach sink $sinks {
    $sink disconnect
    $sink connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  return $inner
}

# Tie cells and their nets that no longer drive anything
proc drop_if_dead {net} {
  if {[llength [net_sinks $net]] > 0 || [llength [$net getBTerms]] > 0} { return }
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}

# Drive an output port from a net, reusing its port buffer if it has one
proc drive_output {name source} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 943 "No port $name." }
  set net [$bterm getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
  if {$driver ne "NULL" && [is_repeater [$driver getInst]] && [llength [net_sinks $net]] == 0} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $source
    drop_if_dead $old
    return
  }
  if {$net ne "NULL"} {
    $bterm disconnect
    drop_if_dead $net
  }
  set buffer [add_port_buffer $bterm "${name}_buffer"]
  [$buffer findITerm A] connect $source
  set outer [new_net "${name}_outer"]
  [$buffer findITerm Y] connect $outer
  $bterm connect $outer
}

proc flop_output {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# The clock gate that a flop's clock passes through, or the clock port
proc clock_group {inst} {
  set pin [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return "" }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} { return [$gate getName] }
    if {![is_repeater $gate]} { return "" }
    set pin [$gate findITerm A]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
#  Scan flops by clock
# ------------------------------------------------------------------------------
set core_flops {}
set axi_flops  {}
set unknown    {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  lassign [centre $inst] x y
  set entry [list $inst $x $y [clock_group $inst]]
  switch [clock_port $inst] {
    core_clk { lappend core_flops $entry }
    axi_clk  { lappend axi_flops $entry }
    default  { lappend unknown [$inst getName] }
  }
}
if {[llength $unknown] > 0} {
  utl::error FLW 944 "Scan flops on no known clock: [join [lrange $unknown 0 9] {, }]"
}
if {[llength $core_flops] < $core_chains || [llength $axi_flops] == 0} {
  utl::error FLW 945 "Too few scan flops: [llength $core_flops] on core_clk, [llength $axi_flops] on axi_clk."
}

# ------------------------------------------------------------------------------
#  Chain order
# ------------------------------------------------------------------------------
# Shift paths between flops of different clock gates see the gates' skew,
# and in run r02 they took most of the 21,479 hold buffers. The flops of
# one step are therefore taken gate by gate, starting with the gate that
# ended the step before.
set ::scan_step [expr {20 * [$block getDbUnitsPerMicron]}]

proc group_order {entries direction} {
  set steps [dict create]
  foreach entry $entries {
    dict lappend steps [expr {[lindex $entry 1] / $::scan_step}] $entry
  }
  set keys [lsort -integer [dict keys $steps]]
  if {$direction eq "-decreasing"} { set keys [lreverse $keys] }
  set order {}
  set last ""
  foreach key $keys {
    set groups [dict create]
    foreach entry [lsort -integer {*}$direction -index 1 [dict get $steps $key]] {
      dict lappend groups [lindex $entry 3] $entry
    }
    set names [lsort [dict keys $groups]]
    if {$last in $names} {
      set names [concat [list $last] [lsearch -all -inline -not -exact $names $last]]
    }
    foreach name $names {
      lappend order {*}[dict get $groups $name]
      set last $name
    }
  }
  return $order
}

# East along the lower half, west along the upper half. A chain never ends on
# a synchronizer stage, so such a flop is moved off the end.
proc loop_order {entries} {
  set entries [lsort -integer -index 2 $entries]
  set half [expr {[llength $entries] / 2}]
  set out  [group_order [lrange $entries 0 [expr {$half - 1}]] -increasing]
  set back [group_order [lrange $entries $half end] -decreasing]
  set order [lmap entry [concat $out $back] {lindex $entry 0}]
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match -nocase *sync* [[lindex $order $index] getName]]} { break }
  }
  if {$index < 0} { utl::error FLW 946 "A chain holds only synchronizer flops." }
  set last [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $last]]
}

set chains {}
set core_flops [lsort -integer -index 2 $core_flops]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last  [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [loop_order [lrange $core_flops $first $last]]
}
lappend chains [loop_order $axi_flops]

# ------------------------------------------------------------------------------
#  Scan enable tree
# ------------------------------------------------------------------------------
# The functional SDC holds scan_en by case analysis, so repair sees no slew on
# it and would leave every SE pin on one net. The pins are split by location
# into groups of at most 24, each driven by a buffer at its centre, level by
# level, until one group is left for the port buffer's net.
proc split_groups {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

proc enable_tree {root pins limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set level 0
  set buffers 0
  while {[llength $pins] > $limit} {
    set next {}
    set index 0
    foreach group [split_groups $pins $limit] {
      set name "scan_enable_${level}_$index"
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [new_net $name]
      [$buffer findITerm Y] connect $net
      foreach item $group { [lindex $item 0] connect $net }
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    set pins $next
    incr level
  }
  foreach item $pins { [lindex $item 0] connect $root }
  return [list $buffers $level]
}

# ------------------------------------------------------------------------------
#  Stitching
# ------------------------------------------------------------------------------
set enable [port_input_net scan_en]
port_input_net test_mode

# The clock gates' test enables join the tree with the scan flops.
set enable_pins {}
foreach iterm [net_sinks $enable] {
  lassign [centre [$iterm getInst]] x y
  lappend enable_pins [list $iterm $x $y]
  $iterm disconnect
}
set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set previous [port_input_net "scan_in\[$chain\]"]
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend enable_pins [list [$inst findITerm SE] $x $y]
    [$inst findITerm SI] connect $previous
    set previous [flop_output $inst]
  }
  drive_output "scan_out\[$chain\]" $previous
  lappend lengths [llength $flops]
}
lassign [enable_tree $enable $enable_pins 24] buffers levels

global_connect
utl::info FLW 947 "Scan chains stitched, flops per chain: [join $lengths { }]."

set changes 0
foreach chain $chains {
  set previous ""
  foreach inst $chain {
    set group [clock_group $inst]
    if {$previous ne "" && $group ne $previous} { incr changes }
    set previous $group
  }
}
utl::info FLW 949 "Scan chains change clock gate $changes times."
utl::info FLW 948 "Scan enable tree: $buffers buffers in $levels levels."
