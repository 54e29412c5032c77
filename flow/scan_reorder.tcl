# ==============================================================================
#  scan_reorder.tcl  scan chains reordered by clock leaf after the tree
# ==============================================================================
# The chains are stitched by location before the tree exists. A shift path
# between flops of two leaf nets sees the skew between the leaves and the
# timing derate on both branches, and in run r02 such paths took about
# 10,000 hold buffers, against none for shift paths within one leaf net
# (hold slack at the fast corner, median 4.0 ps across leaves and 18.3 ps
# within one). Each chain keeps its flops, its ends and its direction
# (east along the lower half of its band, west along the upper half), and
# visits them leaf by leaf.

namespace eval ::scan_reorder {}

proc ::scan_reorder::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc ::scan_reorder::is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The scan input on a net, directly or behind the buffers that repair put
# on a flop output with functional loads
proc ::scan_reorder::scan_input_of {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
  }
  if {$depth >= 16} { return NULL }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set found [scan_input_of [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne "NULL"} { return $found }
    }
  }
  return NULL
}

# The load pin on a net that leads through buffers to a port
proc ::scan_reorder::port_load {net bterm} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} { continue }
    set next [[[$iterm getInst] findITerm Y] getNet]
    for {set depth 0} {$depth < 16 && $next ne "NULL"} {incr depth} {
      if {[$bterm getNet] eq $next} { return $iterm }
      set step NULL
      foreach load [$next getITerms] {
        if {[$load isInputSignal] && [is_buffer [$load getInst]]} { set step $load }
      }
      if {$step eq "NULL"} { break }
      set next [[[$step getInst] findITerm Y] getNet]
    }
  }
  return NULL
}

# The net that a port buffer drives, or the port's own net
proc ::scan_reorder::inner_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# The flops of one chain in order, from its scan_in port
proc ::scan_reorder::chain {index} {
  set block [ord::get_db_block]
  set net [inner_net [$block findBTerm "scan_in\[$index\]"]]
  set flops {}
  while {1} {
    set si [scan_input_of $net]
    if {$si eq "NULL"} { break }
    set inst [$si getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $flops] > 100000} { utl::error FLW 811 "Scan chain $index does not end." }
  }
  return [list $flops $net]
}

proc ::scan_reorder::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::scan_reorder::new_order {flops} {
  set ys [lsort -integer [lmap inst $flops {lindex [centre $inst] 1}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set out {}
  set back {}
  dict for {name members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [centre $inst] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set count [llength $members]
    set entry [list $members [expr {$x / $count}]]
    if {$y / $count < $middle} { lappend out $entry } else { lappend back $entry }
  }
  set order {}
  foreach entry [lsort -real -index 1 $out] {
    set members [lmap inst [lindex $entry 0] {list $inst [lindex [centre $inst] 0]}]
    lappend order {*}[lmap item [lsort -integer -index 1 $members] {lindex $item 0}]
  }
  foreach entry [lsort -real -decreasing -index 1 $back] {
    set members [lmap inst [lindex $entry 0] {list $inst [lindex [centre $inst] 0]}]
    lappend order {*}[lmap item [lsort -integer -decreasing -index 1 $members] {lindex $item 0}]
  }
  # No chain ends on a synchronizer stage.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match -nocase *sync* [[lindex $order $index] getName]]} { break }
  }
  set last [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $last]]
}

proc ::scan_reorder::leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $net ne $previous} { incr changes }
    set previous $net
  }
  return $changes
}

proc ::scan_reorder::reorder {chains} {
  set block [ord::get_db_block]
  set before 0
  set after 0
  set lengths {}
  set dropped 0
  for {set index 0} {$index < $chains} {incr index} {
    lassign [chain $index] flops tail
    set head [inner_net [$block findBTerm "scan_in\[$index\]"]]
    set output [port_load $tail [$block findBTerm "scan_out\[$index\]"]]
    if {$output eq "NULL"} {
      utl::error FLW 814 "Scan chain $index: no path from its last flop to scan_out."
    }
    incr before [leaf_changes $flops]
    set order [new_order $flops]
    if {[llength $order] != [llength $flops]} {
      utl::error FLW 812 "Scan chain $index: reorder lost flops."
    }
    set old_nets {}
    foreach inst $flops {
      set si [$inst findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
    }
    set previous $head
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $output disconnect
    $output connect $previous
    # Buffers that served only a scan input are left without a load.
    foreach net $old_nets {
      set source [driver $net]
      if {$source eq "NULL" || ![is_buffer [$source getInst]]} { continue }
      set loads 0
      foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [$source getInst]
        odb::dbNet_destroy $net
        incr dropped
      }
    }
    incr after [leaf_changes $order]
    lappend lengths [llength $order]
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
  }
  if {[tcl::mathop::+ {*}$lengths] != $scan_flops} {
    utl::error FLW 815 "Scan chains hold [tcl::mathop::+ {*}$lengths] flops of $scan_flops."
  }
  utl::info FLW 813 "Scan chains reordered by clock leaf ([join $lengths { }] flops): $before leaf changes before, $after after; $dropped unloaded buffers removed."
}
