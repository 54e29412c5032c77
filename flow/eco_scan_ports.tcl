# ==============================================================================
#  eco_scan_ports.tcl  scan-port registers brought to the mean clock arrival
# ==============================================================================
# Sign-off times scan_in to the first register of each chain and the last
# register of each chain to scan_out in functional mode, so those
# registers count as port registers and must arrive within 50 ps of their
# clock's mean. In run e04 the head of chain 2
# (g_bank[0].u_bank.u_valid.g_group[14].g_set[5].tree[1]) arrived 63.8 ps
# before core_clk's mean at SS. flow/port_skew.tcl moves whole clock gates
# for the functional ports; a scan register shares its gate with registers
# that no port reaches, so an early one gets buffers ahead of its own clock
# pin, and a late one takes its clock from an earlier net of the tree.
#
# Sourced by flow/eco.tcl after flow/port_skew.tcl, whose helpers and
# limit it uses. Every query comes before the edits.

namespace eval ::eco_scan_ports {
  variable buffer BUFx4_ASAP7_75t_L
  variable added  0
}

# Registers reached from the scan_in ports through buffers, inverters and
# other logic, and registers that reach the scan_out ports, by instance name
proc ::eco_scan_ports::registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  set frontier {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL"} { continue }
    if {[string match scan_in* [$bterm getName]]} { lappend frontier [$bterm getNet] }
    if {[string match scan_out* [$bterm getName]]} { lappend outputs [$bterm getNet] }
  }
  if {[llength $frontier] == 0 || [llength $outputs] == 0} {
    utl::error FLW 955 "No scan_in or scan_out port found."
  }
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[::port_skew::is_register $inst]} { dict set found [$inst getName] 1; continue }
        if {[[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} { continue }
        dict set seen [$inst getName] 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set frontier $next
  }
  set seen [dict create]
  set frontier $outputs
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set out [::port_skew::driver $net]
      if {$out eq "NULL"} { continue }
      set inst [$out getInst]
      if {[::port_skew::is_register $inst]} { dict set found [$inst getName] 1; continue }
      if {[[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} { continue }
      dict set seen [$inst getName] 1
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL" && ![[$in getNet] isSpecial]} { lappend next [$in getNet] }
      }
    }
    set frontier $next
  }
  return $found
}

# The clock's arrival at a register's clock pin less the mean, at the slow
# corner, in ps
proc ::eco_scan_ports::offset {clock pin mean} {
  # The path iterator reads stored arrivals: bring them up to date first.
  sta::find_timing_cmd 0
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  return [expr {[::port_skew::arrival $clock $iterm] - $mean * 1e12}]
}

# Buffers go ahead of each early register's clock pin one at a time, while
# one more brings the register nearer the mean; the resizer estimates each
# new net, so every step is measured. Late registers are returned with the
# tree net ahead whose arrival lies nearest to their own less the offset;
# ::eco_scan_ports::move connects them, in the database, once every query
# is done.
proc ::eco_scan_ports::balance {clock} {
  variable buffer
  variable added
  set limit $::port_skew::limit_ps
  set registers [registers]
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means slow]
  set early {}
  set late {}
  set count 0
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $registers [$inst getName]]} { continue }
    incr count
    set offset [expr {([dict get $corners slow] - $mean) * 1e12}]
    if {$offset < -$limit} {
      lappend early [list [get_full_name $pin] $offset]
    } elseif {$offset > $limit} {
      set net [::port_skew::earlier_net $clock $inst $offset]
      if {$net eq "NULL"} {
        utl::warn FLW 956 [format "%s: scan-port register %+.1f ps off the mean at the slow corner, late, and no earlier tree net is nearer." \
          [get_full_name $pin] $offset]
      } else {
        lappend late [list $inst $net $offset]
      }
    }
  }
  foreach entry $early {
    lassign $entry pin offset
    set first $offset
    # Measured as every later step is, at the clock pin alone
    set offset [offset $clock $pin $mean]
    set step 20.0
    set buffers 0
    while {$offset < -$step / 2.0 && $buffers < 4} {
      insert_buffer -buffer_cell $buffer -load_pins [list [get_pins $pin]] \
        -buffer_name eco_scan_clkbuf_${added}_ -net_name eco_scan_clknet_${added}_
      [[sta::sta_to_db_pin [get_pins $pin]] getNet] setSigType CLOCK
      incr added
      incr buffers
      set before $offset
      set offset [offset $clock $pin $mean]
      set step [expr {$offset - $before}]
      if {$step <= 0} {
        utl::error FLW 959 "A clock buffer ahead of $pin added no delay."
      }
    }
    utl::info FLW 957 [format "%s: scan-port register %+.1f ps off the mean at the slow corner, %d buffers added ahead, now %+.1f ps at its clock pin." \
      $pin $first $buffers $offset]
  }
  utl::info FLW 958 [format "%s: %d scan-port registers, %d early and %d late beyond %.0f ps." \
    $clock $count [llength $early] [llength $late] $limit]
  return $late
}

# Connects each late register's clock pin to the tree net chosen by
# ::eco_scan_ports::balance. The parasitics must be estimated again after.
proc ::eco_scan_ports::move {late} {
  foreach entry $late {
    lassign $entry inst net offset
    set clk [$inst findITerm CLK]
    $clk disconnect
    $clk connect $net
    utl::info FLW 954 [format "%s: scan-port register %+.1f ps off the mean at the slow corner, clock taken from %s." \
      [$inst getName] $offset [$net getName]]
  }
  return [llength $late]
}
