# ==============================================================================
#  port_skew_registers.tcl  ungated port registers moved between tree leaves
# ==============================================================================
# After the clock gates (port_skew.tcl), port registers on the ungated tree
# can still lie off the mean: in run p09, at the tree's placement estimate,
# the walker's fabric request address registers stood 43 to 56 ps after the
# mean on two register-tree leaves and one leaf buffer of cts_post.tcl.
# Such a register takes its clock from the leaf net of its own clock within
# 30 um whose sinks arrive nearest to the mean, if that brings it within the
# limit. An early one with no such leaf gets a buffer ahead of its clock pin
# for every 20 ps. Sourced by eco.tcl after port_skew.tcl, on sign-off's
# extraction of the routed database.

namespace eval ::port_skew {
  variable radius_um 30.0
}

# {net {x y mean_ps count}} for every leaf net of a clock's ungated tree,
# from the arrivals that measure gives. A leaf behind a clock gate is never
# a candidate, since the register would then be gated.
proc ::port_skew::leaf_nets {clock pins mean} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sums [dict create]
  set gated [dict create]
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net  [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $gated [$net getName]]} { continue }
    if {![dict exists $sums [$net getName]] && [gate_of [$inst findITerm CLK]] ne "NULL"} {
      dict set gated [$net getName] 1
      continue
    }
    set out [driver $net]
    if {$out eq "NULL" || ![is_buffer [$out getInst]]} { continue }
    set offset [expr {([dict get $corners slow] - $mean) * 1e12}]
    dict update sums [$net getName] entry {
      if {![info exists entry]} {
        set box [[$out getInst] getBBox]
        set entry [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] 0.0 0]
      }
      lassign $entry x y total count
      set entry [list $x $y [expr {$total + $offset}] [expr {$count + 1}]]
    }
  }
  return [dict map {net entry} $sums {
    lassign $entry x y total count
    list $x $y [expr {$total / $count}] $count
  }]
}

proc ::port_skew::balance_registers {clock} {
  variable limit_ps
  variable radius_um
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set registers [dict create]
  foreach name [port_registers] { dict set registers $name 1 }
  lassign [::clock_arrival::measure $clock] name pins means
  set mean  [dict get $means slow]
  set leaves [leaf_nets $clock $pins $mean]

  set moves {}
  set worst 0.0
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $registers [$inst getName]]} { continue }
    set offset [expr {([dict get $corners slow] - $mean) * 1e12}]
    if {abs($offset) > abs($worst)} { set worst $offset }
    if {abs($offset) <= $limit_ps} { continue }
    set clk [$inst findITerm CLK]
    if {[gate_of $clk] ne "NULL"} { continue }
    set box [$inst getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu)}]
    set own [[$clk getNet] getName]
    set best ""
    set best_offset $offset
    dict for {net entry} $leaves {
      lassign $entry nx ny leaf_offset count
      if {$net eq $own || abs($nx - $x) + abs($ny - $y) > $radius_um} { continue }
      if {abs($leaf_offset) < abs($best_offset)} {
        set best $net
        set best_offset $leaf_offset
      }
    }
    if {$best ne "" && abs($best_offset) <= $limit_ps} {
      lappend moves [list leaf $inst $best $offset $best_offset]
    } elseif {$offset < -$limit_ps} {
      lappend moves [list later $inst {} $offset {}]
    } else {
      utl::warn FLW 980 [format "%s: %+.1f ps off the mean, and no leaf within %.0f um is nearer." \
        [$inst getName] $offset $radius_um]
    }
  }

  # Buffers first, as in balance.
  set moves [lsort -index 0 $moves]
  set moved 0
  foreach move $moves {
    lassign $move kind inst net offset leaf_offset
    set clk [$inst findITerm CLK]
    if {$kind eq "later"} {
      set buffers [later_register $inst $offset]
      utl::info FLW 981 [format "%s: %+.1f ps off the mean, %d buffers added ahead." [$inst getName] $offset $buffers]
    } else {
      $clk disconnect
      $clk connect [$block findNet $net]
      utl::info FLW 982 [format "%s: %+.1f ps off the mean, moved to %s (%+.1f ps)." \
        [$inst getName] $offset $net $leaf_offset]
    }
    incr moved
  }
  utl::info FLW 983 [format "%s: worst port register %+.1f ps off the mean at the slow corner; %d ungated registers moved." \
    $clock $worst $moved]
  return $worst
}

proc ::port_skew::later_register {inst offset} {
  variable buffer
  variable added
  set count [expr {max(1, round(-$offset / 20.0))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $buffer -load_pins [list [get_pins [string map {\\ {}} [$inst getName]]/CLK]] \
      -buffer_name port_skew_buffer_${added}_ -net_name port_skew_net_${added}_
    [[$inst findITerm CLK] getNet] setSigType CLOCK
    incr added
  }
  return $count
}
