# ==============================================================================
#  axi_balance.tcl  axi_clk's delay chain on the routed database
# ==============================================================================
# The tree's hook (cts_post.tcl) aims axi_clk's mean insertion at the mean of
# all core_clk registers. The specification holds the two clocks within
# 30 ps at the crossing registers, whose core_clk mean lay 18 ps later than
# the mean of all core_clk registers in run p09; there axi_clk's crossing
# registers arrived 36 ps before core_clk's at the slow corner, and 28 ps
# before them at the fast one (own check, build/own/physical).
#
# The routed repair measures both means at the crossing registers on
# sign-off's extraction and adds buffers at the head of axi_clk's delay
# chain while one more brings the slow corner's difference nearer zero.
#
# A register crosses when a register of the other clock lies in the fan-in
# of its data input or in the fan-out of its output, as in the own check;
# scan inputs and enables are left out.

source /opt/signoff/sdc.tcl

namespace eval ::axi_balance {
  variable buffer BUFx4_ASAP7_75t_L
  variable added  0
}

# Registers of one clock, by instance name, without macros: {name clock pin}
proc ::axi_balance::registers {clock} {
  set names [dict create]
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isBlock]} {
      dict set names [$inst getName] $pin
    }
  }
  return $names
}

# Data inputs (D alone, without scan input and enable) of one clock's registers
proc ::axi_balance::data_pins {clock names} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock $clock -data_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $names [[$iterm getInst] getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc ::axi_balance::output_pins {clock names} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock $clock -output_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $names [[$iterm getInst] getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Instance names of the cells that own the given pins
proc ::axi_balance::owners {pins} {
  set names [dict create]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
      dict set names [[$iterm getInst] getName] 1
    }
  }
  return $names
}

proc ::axi_balance::intersect {a b} {
  set both [dict create]
  foreach name [dict keys $a] {
    if {[dict exists $b $name]} { dict set both $name [dict get $b $name] }
  }
  return $both
}

proc ::axi_balance::union {a b} {
  return [dict merge $a $b]
}

# {core_clk names axi_clk names}: the crossing registers of each clock
proc ::axi_balance::crossing {} {
  set core [registers core_clk]
  set axi  [registers axi_clk]
  set crossing [dict create]
  foreach {own other} [list $core $axi $axi $core] clock {core_clk axi_clk} {
    set fanin  [owners [get_fanin -to [data_pins $clock $own] -flat -startpoints_only]]
    set fanout [owners [get_fanout -from [output_pins $clock $own] -flat -endpoints_only]]
    # Registers of the other clock that this clock's registers see or reach
    dict set crossing [expr {$clock eq "core_clk" ? "axi_clk" : "core_clk"}] \
      [union [intersect $fanin $other] [intersect $fanout $other]]
  }
  foreach clock {core_clk axi_clk} {
    if {[dict size [dict get $crossing $clock]] == 0} {
      utl::error FLW 940 "No $clock register crosses to the other clock."
    }
  }
  return $crossing
}

# Mean clock arrival in ps at the named registers' clock pins at a corner,
# midway between early and late as sign-off measures it
proc ::axi_balance::mean_arrival {clock names corner} {
  # Arrivals are read from the timer's paths, which only a query updates.
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  dict for {name pin} $names {
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {[dict exists $times $clock $corner]} {
      set sum [expr {$sum + [dict get $times $clock $corner] * 1e12}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 941 "No arrival of $clock at its crossing registers at the $corner corner."
  }
  return [expr {$sum / $count}]
}

# core_clk's mean less axi_clk's at the crossing registers, in ps
proc ::axi_balance::gap {crossing corner} {
  return [expr {[mean_arrival core_clk [dict get $crossing core_clk] $corner] \
                - [mean_arrival axi_clk [dict get $crossing axi_clk] $corner]}]
}

# One buffer at the head of the chain: it takes every load of the pin net.
proc ::axi_balance::add_buffer {} {
  variable buffer
  variable added
  set block [ord::get_db_block]
  set net [[$block findBTerm axi_clk] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set box [[[lindex $loads 0] getInst] getBBox]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] axi_clk_eco_delay_$added]
  set output [odb::dbNet_create $block axi_clk_eco_delay_net_$added]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  incr added
}

# Adds buffers while one more brings the slow corner's gap nearer zero and
# the fast corner stays within the limit.
# Buffers are added only when axi_clk lies more than start_ps below
# core_clk at the slow corner.
proc ::axi_balance::balance {{limit_ps 30.0} {start_ps 0.0}} {
  variable added
  set crossing [crossing]
  utl::info FLW 942 [format "Crossing registers: %d of core_clk, %d of axi_clk." \
    [dict size [dict get $crossing core_clk]] [dict size [dict get $crossing axi_clk]]]
  set slow [gap $crossing slow]
  set fast [gap $crossing fast]
  utl::info FLW 943 [format "axi_clk at the crossing registers: %.1f ps slow, %.1f ps fast below core_clk." $slow $fast]
  set step 0.0
  while {$added < 4} {
    if {$step > 0 && $slow < $step / 2} { break }
    if {$step == 0 && $slow <= $start_ps} { break }
    # The new net has no parasitics; every other net keeps the extraction.
    add_buffer
    set before $slow
    set slow [gap $crossing slow]
    set fast [gap $crossing fast]
    set step [expr {$before - $slow}]
    utl::info FLW 944 [format "Added axi_clk delay buffer %d (%.1f ps): %.1f ps slow, %.1f ps fast." \
      $added $step $slow $fast]
    if {$step <= 0} {
      utl::error FLW 945 "An axi_clk delay buffer added no delay."
    }
  }
  if {abs($slow) > $limit_ps || abs($fast) > $limit_ps} {
    utl::warn FLW 946 [format "axi_clk stays %.1f ps slow, %.1f ps fast off core_clk at the crossing registers." $slow $fast]
  }
  return [list $slow $fast]
}

# The delay chain that the tree stage built (axi_clk_delay_*), by name
proc ::axi_balance::chain {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match axi_clk_delay_* [$inst getName]]} {
      lappend buffers [$inst getName]
    }
  }
  return [lsort -dictionary $buffers]
}

# A cell's flavour one step slower (LVT to RVT, SLVT to LVT) or faster
# (RVT to LVT, LVT to SLVT), or "" where the libraries have none. A swap
# keeps the cell's layout and pins. The routed repair uses it too.
proc ::axi_balance::flavour {cell slower} {
  set order {SL L R}
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $cell -> base vt]} { return "" }
  set index [expr {[lsearch $order $vt] + ($slower ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  set next ${base}_ASAP7_75t_[lindex $order $index]
  if {[llength [get_lib_cells -quiet */$next]] == 0} { return "" }
  return $next
}

# Trims the gap at the crossing registers by swapping the threshold voltage
# of the chain's buffers, one at a time: a swap keeps the cell's layout,
# pins and place, so no wire of the routed database changes. A swap is kept
# while it brings the slow corner's gap nearer zero and the fast corner's
# stays within the limit. Returns {slow fast swaps}.
proc ::axi_balance::trim {{limit_ps 30.0}} {
  set crossing [crossing]
  set slow [gap $crossing slow]
  set fast [gap $crossing fast]
  utl::info FLW 830 [format "axi_clk at the crossing registers before the chain's swaps: %.1f ps slow, %.1f ps fast below core_clk." $slow $fast]
  set swaps 0
  # axi_clk early (gap above zero) wants slower buffers, late wants faster.
  set slower [expr {$slow > 0}]
  foreach name [chain] {
    set inst [get_cells $name]
    set cell [get_property $inst ref_name]
    set next [flavour $cell $slower]
    if {$next eq ""} { continue }
    replace_cell $inst $next
    set new_slow [gap $crossing slow]
    set new_fast [gap $crossing fast]
    if {abs($new_slow) >= abs($slow) || abs($new_fast) > $limit_ps} {
      replace_cell $inst $cell
      break
    }
    utl::info FLW 831 [format "%s: %s to %s, %.1f ps slow, %.1f ps fast below core_clk." $name $cell $next $new_slow $new_fast]
    set slow $new_slow
    set fast $new_fast
    incr swaps
  }
  utl::info FLW 832 [format "Swapped %d axi_clk delay buffers: %.1f ps slow, %.1f ps fast below core_clk at the crossing registers." $swaps $slow $fast]
  return [list $slow $fast $swaps]
}

