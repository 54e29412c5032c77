# ==============================================================================
#  eco_scan_ports.tcl  single port registers brought to the mean clock arrival
# ==============================================================================
# Sign-off holds every port register within 5% of its clock's period of
# the clock's mean arrival, at each corner. It times scan_in to the first
# register of each chain and the last register of each chain to scan_out
# in functional mode, so those registers count as port registers too. In
# run e04 the head of chain 2
# (g_bank[0].u_bank.u_valid.g_group[14].g_set[5].tree[1]) arrived 63.8 ps
# before core_clk's mean at SS. flow/port_skew.tcl moves whole clock gates
# for the functional ports; a scan register shares its gate with registers
# that no port reaches, so an early one gets buffers ahead of its own clock
# pin, and a late one takes its clock from an earlier net of the tree.
#
# Run e06 left one functional port register over the limit:
# u_walker.fab_req_addr[22], on the ungated tree, 62.0 ps after core_clk's
# mean at SS, the only sink of a leaf buffer (clock_leaf_buffer_31_14644,
# BUFx12) that the tree stage placed 64 um from its leaf driver. The gate
# step passes over ungated registers, and over single registers of a gate
# whose mean lies within the limit. So every port register, functional or
# scan, is measured here one at a time after the gate step, and treated as
# the scan registers are. A tree buffer left without a load by such a move
# is removed with its net.
#
# Sourced by flow/eco.tcl after flow/port_skew.tcl, whose helpers it uses.
# Every query comes before the edits.

namespace eval ::eco_scan_ports {
  variable buffer BUFx4_ASAP7_75t_L
  variable added  0
  # The part of each clock's limit left to the rerouted clock wires and
  # the other corners: for scan-port registers as in flow/port_skew.tcl,
  # and a smaller one for functional port registers. In run e06's repair
  # the estimate of u_walker.fab_req_addr[22], whose clock net the repair
  # left alone, came within 0.4 ps of sign-off's (+61.6 against +62.0 ps).
  # At 20 ps, the first trial of run e07 (make eco-placed) would have moved
  # 56 core_clk port registers of +30.6 to +39.7 ps, which sign-off had
  # passed on e06, 45 of them onto one tree net (clknet_5_26_0): run e02
  # had moved 56 registers onto two leaves and broken the clock slew limit.
  # A move sends the register's clock net to the router again, which
  # passes over the whole die (run s01), so from run s02 on scan-port
  # registers too keep only 5 ps of the limit: sign-off holds every port
  # register to the same 5% of the period.
  variable margin_ps 5.0
  variable functional_margin_ps 5.0
  # No tree net takes more than this many moved registers.
  variable per_net 4
  variable removed 0
  variable moved {}
}

# The limit of a clock's port registers at the routed repair, in ps: 5% of
# the period less the margin (scan-port registers 30 ps for core_clk and
# 80 for axi_clk; functional port registers 45 and 95).
proc ::eco_scan_ports::limit {clock margin} {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {0.05 * $period - $margin}]
  if {$limit <= 0} {
    utl::error FLW 960 "$clock: period $period gives no port-register limit (times are taken in ps)."
  }
  return $limit
}

# Every port register by instance name, with its limit: the functional
# ones that ::port_skew::port_registers finds, and the scan-port ones,
# whose smaller limit holds where a register is both.
proc ::eco_scan_ports::port_registers {clock} {
  variable margin_ps
  variable functional_margin_ps
  set found [dict create]
  set functional [limit $clock $functional_margin_ps]
  foreach name [::port_skew::port_registers] { dict set found $name $functional }
  set scan [limit $clock $margin_ps]
  foreach name [dict keys [registers]] { dict set found $name $scan }
  return $found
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

# Whether an odd number of inverters lies between a tree net and a clock
# pin below it: ::port_skew::earlier_net climbs through inverters too.
proc ::eco_scan_ports::inverted {iterm target} {
  set net [$iterm getNet]
  set odd 0
  while {$net ne "NULL" && [$net getName] ne [$target getName]} {
    set out [::port_skew::driver $net]
    if {$out eq "NULL"} { break }
    set inst [$out getInst]
    if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} { set odd [expr {!$odd}] }
    set net NULL
    foreach in [$inst getITerms] {
      if {[$in isInputSignal]} { set net [$in getNet] }
    }
  }
  return $odd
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
  variable per_net
  set registers [port_registers $clock]
  set targets [dict create]
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means slow]
  set early {}
  set late {}
  set count 0
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $registers [$inst getName]]} { continue }
    set limit [dict get $registers [$inst getName]]
    incr count
    set offset [expr {([dict get $corners slow] - $mean) * 1e12}]
    if {$offset < -$limit} {
      lappend early [list [get_full_name $pin] $offset]
    } elseif {$offset > $limit} {
      set net [::port_skew::earlier_net $clock $inst $offset]
      if {$net ne "NULL" && [inverted [$inst findITerm CLK] $net]} {
        utl::warn FLW 962 [format "%s: the earlier tree net %s has the opposite polarity; not moved." \
          [get_full_name $pin] [$net getName]]
        continue
      }
      if {$net eq "NULL"} {
        utl::warn FLW 956 [format "%s: port register %+.1f ps off the mean at the slow corner, late, and no earlier tree net is nearer." \
          [get_full_name $pin] $offset]
      } else {
        lappend late [list $inst $net $offset $clock]
      }
    }
  }
  # The latest registers first, and no more than per_net onto one net
  set kept {}
  foreach entry [lsort -real -decreasing -index 2 $late] {
    lassign $entry inst net offset clock
    dict incr targets [$net getName]
    if {[dict get $targets [$net getName]] > $per_net} {
      utl::warn FLW 963 [format "%s: port register %+.1f ps off the mean at the slow corner, late; %s already takes %d moved registers, not moved." \
        [$inst getName] $offset [$net getName] $per_net]
    } else {
      lappend kept $entry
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
    utl::info FLW 957 [format "%s: port register %+.1f ps off the mean at the slow corner, %d buffers added ahead, now %+.1f ps at its clock pin." \
      $pin $first $buffers $offset]
  }
  utl::info FLW 958 [format "%s: %d port registers, %d early and %d late beyond their limits (scan %.0f ps, functional %.0f ps), one at a time." \
    $clock $count [llength $early] [llength $late] [limit $clock $::eco_scan_ports::margin_ps] \
    [limit $clock $::eco_scan_ports::functional_margin_ps]]
  return $kept
}

# Connects each late register's clock pin to the tree net chosen by
# ::eco_scan_ports::balance. A clock buffer whose output net is left with
# no load is removed with that net. The parasitics must be estimated
# again after.
proc ::eco_scan_ports::move {late} {
  variable removed
  set block [ord::get_db_block]
  foreach entry $late {
    lassign $entry inst net offset clock
    set clk [$inst findITerm CLK]
    set old [$clk getNet]
    $clk disconnect
    $clk connect $net
    utl::info FLW 954 [format "%s: port register %+.1f ps off the mean at the slow corner, clock taken from %s." \
      [$inst getName] $offset [$net getName]]
    lappend ::eco_scan_ports::moved [list [$inst getName] $offset $clock]
    # A buffer left driving nothing goes, and so may the buffer ahead of it.
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set driver [::port_skew::driver $old]
      if {$driver eq "NULL" || [llength [$old getITerms]] != 1} { break }
      set buffer [$driver getInst]
      if {![::port_skew::is_buffer $buffer]} { break }
      set input NULL
      foreach in [$buffer getITerms] {
        if {[$in isInputSignal]} { set input [$in getNet] }
      }
      utl::info FLW 961 [format "Removed clock buffer %s (%s), left without a load." \
        [$buffer getName] [[$buffer getMaster] getName]]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old
      incr removed
      set old $input
    }
  }
  return [llength $late]
}

# The moved registers measured again, once the parasitics are estimated
# again, for the log
proc ::eco_scan_ports::report {} {
  variable moved
  set block [ord::get_db_block]
  set means [dict create]
  foreach entry $moved {
    lassign $entry name before clock
    if {![dict exists $means $clock]} {
      lassign [::clock_arrival::measure $clock] clock_name pins clock_means
      dict set means $clock [dict get $clock_means slow]
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 965 "Moved register $name is not in the database."
    }
    set after [expr {[::port_skew::arrival $clock [$inst findITerm CLK]] - [dict get $means $clock] * 1e12}]
    utl::info FLW 964 [format "%s: port register %+.1f ps off the mean at the slow corner after its move (%+.1f before)." \
      $name $after $before]
  }
}
