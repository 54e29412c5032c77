# ==============================================================================
#  port_skew.tcl  port registers brought to the mean clock arrival
# ==============================================================================
# Sign-off holds every register on a port path to within 5% of the period
# (50 ps) of the clock's mean arrival at each corner. The tree builder
# balances gated branches coarsely: in run p07, on sign-off's extraction,
# the registers behind three clock gates of port 1 arrived 87 to 88 ps
# after the mean of all registers, through five latency buffers ahead of
# the gates, and those behind five gates of ports 2 and 3 33 to 51 ps
# before it. At the tree's own placement estimate the same gates stood at
# +45 to +48 ps and -25 to -41 ps, so the routed offsets were about 1.8
# times the estimated ones.
#
# Each clock gate whose port registers lie off the mean moves once a call:
# a late gate takes its clock from the tree net ahead of it whose arrival
# comes nearest to its own less the offset, and an early gate gets one
# buffer ahead of its clock pin for every 20 ps. cts_post.tcl calls it
# after the tree at the placement estimate with a 15 ps limit, and eco.tcl
# on sign-off's extraction of the routed database with 30 ps.

source /opt/signoff/sdc.tcl

namespace eval ::port_skew {
  # Gates are moved beyond 30 ps on the routed database, which leaves 20 ps
  # of the limit to the rerouted clock wires and the other corners. The
  # tree's hook sets its own limit.
  variable limit_ps  30.0
  variable buffer    BUFx4_ASAP7_75t_L
  variable added     0
  # No tree net takes more than this many moved gates in one call. Run
  # s03's tree stage hung 40 gates on delaynet_32 and 18 on delaynet_14;
  # the latter drove 66.5 fF with 119 ps of slew, and u_walker's response
  # gate, 113 um from its driver, then took 145 ps and left its 52
  # registers +120 ps off the mean at the placement estimate.
  variable gates_per_net 4
}

proc ::port_skew::is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|CLKBUF|HB)} [[$inst getMaster] getName]]
}

proc ::port_skew::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The clock gate above a register's clock pin, or NULL when the register
# hangs on the ungated tree.
proc ::port_skew::gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set out [driver $net]
    if {$out eq "NULL"} { return NULL }
    set inst [$out getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    if {![is_buffer $inst]} { return NULL }
    set net NULL
    foreach in [$inst getITerms] {
      if {[$in isInputSignal]} { set net [$in getNet] }
    }
  }
  return NULL
}

# Registers on paths from the data inputs or to the outputs, by a walk of
# the netlist through combinational cells, as instance names
proc ::port_skew::is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} { return 0 }
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc ::port_skew::all_registers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst]} { lappend names [$inst getName] }
  }
  return $names
}

proc ::port_skew::port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen  [dict create]
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getNet] eq "NULL"} { continue }
    if {![regexp {^(rp|fab_|axi_|err_irq)} $name] || $name in {axi_clk axi_rst_n}} { continue }
    if {[$bterm getIoType] eq "INPUT"} { lappend inputs [$bterm getNet] } else { lappend outputs [$bterm getNet] }
  }
  # Forward from the inputs
  set frontier $inputs
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[is_register $inst]} { dict set found [$inst getName] 1; continue }
        if {[[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} { continue }
        dict set seen [$inst getName] 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set frontier $next
  }
  # Backward from the outputs
  set seen [dict create]
  set frontier $outputs
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set out [driver $net]
      if {$out eq "NULL"} { continue }
      set inst [$out getInst]
      if {[is_register $inst]} { dict set found [$inst getName] 1; continue }
      if {[[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} { continue }
      dict set seen [$inst getName] 1
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL" && ![[$in getNet] isSpecial]} { lappend next [$in getNet] }
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}

# {gate {count mean_offset_ps}} for the port registers of one clock at the
# slow corner, against the clock's mean over all its registers
proc ::port_skew::offsets {clock registers} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means slow]
  set block [ord::get_db_block]
  set sums [dict create]
  set worst 0.0
  dict for {pin corners} $pins {
    # The database escapes the brackets in names, the timer does not.
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $registers [$inst getName]]} { continue }
    set offset [expr {([dict get $corners slow] - $mean) * 1e12}]
    if {abs($offset) > abs($worst)} { set worst $offset }
    set gate [gate_of [$inst findITerm CLK]]
    if {$gate eq "NULL"} { continue }
    dict update sums [$gate getName] entry {
      if {![info exists entry]} { set entry {0 0.0} }
      lassign $entry count total
      set entry [list [expr {$count + 1}] [expr {$total + $offset}]]
    }
  }
  set result [dict create]
  dict for {gate entry} $sums {
    lassign $entry count total
    dict set result $gate [list $count [expr {$total / $count}]]
  }
  return [list $worst $result]
}

# The clock's arrival at a pin at the slow corner, in ps, midway between
# early and late as sign-off measures it
proc ::port_skew::arrival {clock iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins [string map {\\ {}} $name]]
  if {[llength $pin] != 1} {
    utl::error FLW 979 "No single timing pin for $name."
  }
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [expr {[dict get $times $clock slow] * 1e12}]
}

# A late gate takes its clock from the tree net ahead of it whose arrival
# lies nearest to its own less the offset, up through clock buffers. The
# net is chosen here and connected later, since the timer's parasitics must
# not change between the queries.
proc ::port_skew::earlier_net {clock gate offset} {
  set clk [$gate findITerm CLK]
  set own [arrival $clock $clk]
  set want [expr {$own - $offset}]
  set best NULL
  set best_error [expr {abs($offset)}]
  set net [$clk getNet]
  for {set level 0} {$level < 12} {incr level} {
    set out [driver $net]
    if {$out eq "NULL" || ![is_buffer [$out getInst]]} { break }
    set input NULL
    foreach in [[$out getInst] getITerms] {
      if {[$in isInputSignal]} { set input $in }
    }
    set at [arrival $clock $input]
    if {abs($at - $want) < $best_error} {
      set best [$input getNet]
      set best_error [expr {abs($at - $want)}]
    }
    set net [$input getNet]
  }
  return $best
}

# Every tree net ahead of a gate whose arrival lies nearer to the gate's
# own less the offset than the offset itself, nearest first
proc ::port_skew::earlier_nets {clock gate offset} {
  set clk [$gate findITerm CLK]
  set want [expr {[arrival $clock $clk] - $offset}]
  set candidates {}
  set net [$clk getNet]
  for {set level 0} {$level < 12} {incr level} {
    set out [driver $net]
    if {$out eq "NULL" || ![is_buffer [$out getInst]]} { break }
    set input NULL
    foreach in [[$out getInst] getITerms] {
      if {[$in isInputSignal]} { set input $in }
    }
    set error [expr {abs([arrival $clock $input] - $want)}]
    if {$error < abs($offset)} {
      lappend candidates [list $error [$input getNet]]
    }
    set net [$input getNet]
  }
  set nets {}
  foreach candidate [lsort -real -index 0 $candidates] {
    lappend nets [lindex $candidate 1]
  }
  return $nets
}

# An early gate gets buffers ahead of its clock pin, one per 20 ps.
proc ::port_skew::later {gate offset} {
  variable buffer
  variable added
  set count [expr {max(1, round(-$offset / 20.0))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $buffer -load_pins [list [get_pins [string map {\\ {}} [$gate getName]]/CLK]] \
      -buffer_name port_skew_buffer_${added}_ -net_name port_skew_net_${added}_
    [[$gate findITerm CLK] getNet] setSigType CLOCK
    incr added
  }
  return $count
}

# One pass over the clock gates of a clock's port registers, or of the
# registers named; returns the worst offset seen before the moves. Every
# query comes first, then every edit.
proc ::port_skew::balance {clock {names {}}} {
  variable limit_ps
  set block [ord::get_db_block]
  set registers [dict create]
  if {[llength $names] == 0} { set names [port_registers] }
  foreach name $names { dict set registers $name 1 }
  variable gates_per_net
  lassign [offsets $clock $registers] worst gates
  set moves {}
  set taken [dict create]
  set order {}
  dict for {gate entry} $gates {
    lappend order [list $gate {*}$entry]
  }
  foreach entry [lsort -real -decreasing -index 2 $order] {
    lassign $entry gate count offset
    set inst [$block findInst $gate]
    if {$offset > $limit_ps} {
      set net NULL
      foreach candidate [earlier_nets $clock $inst $offset] {
        set name [$candidate getName]
        if {[dict exists $taken $name] && [dict get $taken $name] >= $gates_per_net} { continue }
        set net $candidate
        dict incr taken $name
        break
      }
      if {$net eq "NULL"} {
        utl::warn FLW 978 [format "%s: %d port registers %+.1f ps off the mean, and no earlier tree net with room is nearer." $gate $count $offset]
      } else {
        lappend moves [list earlier $inst $net $count $offset]
      }
    } elseif {$offset < -$limit_ps} {
      lappend moves [list later $inst {} $count $offset]
    }
  }
  # Buffers go in first: the resizer keeps the parasitics of its own
  # insertions, but not of connections changed in the database, after
  # which it stops (EST-0104) until they are estimated again.
  set moves [lsort -index 0 -decreasing $moves]
  foreach move $moves {
    lassign $move kind inst net count offset
    if {$kind eq "earlier"} {
      set clk [$inst findITerm CLK]
      $clk disconnect
      $clk connect $net
      utl::info FLW 975 [format "%s: %d registers %+.1f ps off the mean, clock taken from %s." \
        [$inst getName] $count $offset [$net getName]]
    } else {
      set buffers [later $inst $offset]
      utl::info FLW 976 [format "%s: %d registers %+.1f ps off the mean, %d buffers added ahead." \
        [$inst getName] $count $offset $buffers]
    }
  }
  utl::info FLW 977 [format "%s: worst register %+.1f ps off the mean at the slow corner; %d clock gates moved." \
    $clock $worst [llength $moves]]
  return $worst
}
