#!/usr/bin/env tclsh
# ============================================================================
# check_scan_netlist.tcl : scan description against the routed netlist
# ============================================================================
# usage: check_scan_netlist.tcl SCAN_DESCRIPTION NETLIST

if {[llength $argv] != 2} {
  puts "usage: check_scan_netlist.tcl SCAN_DESCRIPTION NETLIST"
  exit 2
}
lassign $argv scan_path netlist_path
foreach path [list $scan_path $netlist_path] {
  if {![file readable $path]} {
    puts "ERROR  input  cannot read $path"
    exit 2
  }
}

# ----------------------------------------------------------------------------
# Description
# ----------------------------------------------------------------------------
set described [dict create]
set handle [open $scan_path r]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+)\s+input (\S+)\s+output (\S+)\s+clock (\S+)\s+length (\d+)\s+inversions (\d+)} $line -> chain input output clock length inversions]} {
    dict set described $chain [dict create input $input output $output length $length inversions $inversions flops {}]
  } elseif {[regexp {^\s+(\d+)\s+([01])\s+(\S+)\s+(\S+)$} $line -> position inverted master name]} {
    dict with described $chain { lappend flops [list $name $inverted] }
  }
}
close $handle
if {[dict size $described] == 0} {
  puts "ERROR  input  no chain in $scan_path"
  exit 2
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Escaped names lose their backslash and closing space, so that they read
# as in the description.
proc plain {name} {
  set name [string trim $name]
  if {[string index $name 0] eq "\\"} { return [string range $name 1 end] }
  return $name
}

set handle [open $netlist_path r]
set text [read $handle]
close $handle

# Driver of each net, as {instance master input}, for the cells that a
# chain may pass
set drivers [dict create]
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
    dict set drivers [plain $target] [list "" assign [plain $source]]
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $statement -> master name body]} { continue }
  if {[regexp {^SDF} $master]} {
    set output QN
    set input SI
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
    set output Y
    set input A
  } else {
    continue
  }
  set pins [dict create]
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    dict set pins $pin [plain $net]
  }
  if {![dict exists $pins $output] || ![dict exists $pins $input]} { continue }
  dict set drivers [dict get $pins $output] [list [plain $name] $master [dict get $pins $input]]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set failures 0
dict for {chain expected} $described {
  set net [dict get $expected output]
  set flops {}
  set inversions 0
  set problem ""
  while {$net ne [dict get $expected input]} {
    if {![dict exists $drivers $net]} {
      set problem "net $net has no buffer, inverter or scan flop driver"
      break
    }
    lassign [dict get $drivers $net] name master input
    if {[string match SDF* $master]} {
      lappend flops [list $name $inversions]
      incr inversions
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    }
    set net $input
    if {[llength $flops] > [dict size $drivers]} {
      set problem "the chain does not end"
      break
    }
  }
  # Each flop with the parity of the inversions between the chain's input
  # and its scan input
  set flops [lmap flop [lreverse $flops] {
    lassign $flop name after
    list $name [expr {($inversions - $after - 1) % 2}]
  }]
  set wanted [dict get $expected flops]

  if {$problem eq "" && [llength $flops] != [dict get $expected length]} {
    set problem "[llength $flops] flops in the netlist against length [dict get $expected length]"
  }
  if {$problem eq "" && [llength $wanted] != [dict get $expected length]} {
    set problem "[llength $wanted] flops listed against length [dict get $expected length]"
  }
  if {$problem eq "" && $inversions != [dict get $expected inversions]} {
    set problem "$inversions inversions in the netlist against [dict get $expected inversions]"
  }
  if {$problem eq ""} {
    for {set index 0} {$index < [llength $flops]} {incr index} {
      lassign [lindex $flops $index] found found_inverted
      lassign [lindex $wanted $index] listed listed_inverted
      if {$found ne $listed} {
        set problem "flop [expr {$index + 1}] is $found in the netlist and $listed in the description"
        break
      }
      if {$found_inverted != $listed_inverted} {
        set problem "flop [expr {$index + 1}] ($found) has inversion $found_inverted at SI in the netlist and $listed_inverted in the description"
        break
      }
    }
  }
  if {$problem eq ""} {
    puts [format "PASS  chain_%s  %d flops from %s to %s, %d inversions" $chain [llength $flops] [dict get $expected input] [dict get $expected output] $inversions]
  } else {
    puts [format "FAIL  chain_%s  %s" $chain $problem]
    incr failures
  }
}

exit [expr {$failures ? 1 : 0}]
