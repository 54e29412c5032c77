# ============================================================================
# sim_netlist.tcl : netlist and testbench facts from a database
# ============================================================================
# Run by sim_prepare.sh. OpenROAD takes no script arguments, so the database
# and the output folder come in SIM_DB and SIM_OUT.

set db_path $::env(SIM_DB)
set out     $::env(SIM_OUT)
set top     oeiras_iommu
set chains  8

read_db $db_path
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Taps, fill and decap have no signal pins and no model, so they are left out.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals == 0} { dict set physical [$master getName] 1 }
}
write_verilog -remove_cells [dict keys $physical] $out/netlist.v

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Buses are gathered from bit names such as scan_in[3].
set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  set bit -1
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { set name $base }
  set direction [string tolower [$bterm getIoType]]
  if {[dict exists $ports $name]} {
    lassign [dict get $ports $name] known width
    if {$known ne $direction} { error "port $name has bits of both directions" }
    dict set ports $name [list $direction [expr {max($width, $bit + 1)}]]
  } else {
    dict set ports $name [list $direction [expr {max(1, $bit + 1)}]]
  }
}

set names [lsort [dict keys $ports]]
set handle [open $out/dut_ports.svh w]
puts $handle "// Generated from $db_path"
puts $handle ""
foreach name $names {
  lassign [dict get $ports $name] direction width
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\]" : ""}]
  puts $handle [format "logic %-8s %s;" $range $name]
}

puts $handle ""
puts $handle "$top dut ("
set connections [lmap name $names {format "  .%s(%s)" $name $name}]
puts $handle "[join $connections ,\n]\n);"

puts $handle ""
puts $handle "task automatic clear_inputs;"
foreach name $names {
  lassign [dict get $ports $name] direction width
  if {$direction eq "input"} { puts $handle "  $name = '0;" }
}
puts $handle "endtask"

# Every one-bit output is a control output. Vectors are data or scan.
set controls [lmap name $names {
  lassign [dict get $ports $name] direction width
  expr {$direction eq "output" && $width == 1 ? $name : [continue]}
}]
puts $handle ""
puts $handle "localparam int CONTROL_OUTPUTS = [llength $controls];"
puts $handle "wire \[CONTROL_OUTPUTS-1:0\] control_outputs = {[join [lreverse $controls] {, }]};"
puts $handle "function automatic string control_name(input int index);"
puts $handle "  case (index)"
set index 0
foreach name $controls {
  puts $handle "    $index: return \"$name\";"
  incr index
}
puts $handle "    default: return \"none\";"
puts $handle "  endcase"
puts $handle "endfunction"
close $handle

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is followed back from scan_out through buffers, inverters and
# scan flops (SI to QN) to its scan_in. The simulation must then see the
# pattern after exactly the flops found, with one inversion per flop and
# inverter.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc trace_chain {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { return [list 0 0 "no net on scan_out\[$chain\]"] }
  set net [$port getNet]
  set flops 0
  set inversions 0
  for {set step 0} {$step < 1000000} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} { continue }
      if {[$bterm getName] eq "scan_in\[$chain\]"} { return [list $flops $inversions ""] }
      return [list $flops $inversions "reaches port [$bterm getName]"]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [list $flops $inversions "net [$net getName] has no driver"] }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr flops
      incr inversions
      set input [$inst findITerm SI]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set input [$inst findITerm A]
    } elseif {[regexp {^INV} $master]} {
      incr inversions
      set input [$inst findITerm A]
    } else {
      return [list $flops $inversions "passes [$inst getName] ($master)"]
    }
    set net [$input getNet]
    if {$net eq "NULL"} { return [list $flops $inversions "[$inst getName] has an open [[$input getMTerm] getName]"] }
  }
  return [list $flops $inversions "does not end"]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}

set handle [open $out/scan_chains.svh w]
puts $handle "// Generated from $db_path"
puts $handle ""
puts $handle "localparam int CHAINS = $chains;"
puts $handle "localparam int SCAN_FLOPS = $scan_flops;"
set traces {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend traces [trace_chain $chain]
}
foreach {function field} {chain_length 0 chain_inversions 1} {
  puts $handle ""
  puts $handle "function automatic int ${function}(input int chain);"
  puts $handle "  case (chain)"
  for {set chain 0} {$chain < $chains} {incr chain} {
    puts $handle "    $chain: return [lindex $traces $chain $field];"
  }
  puts $handle "    default: return 0;"
  puts $handle "  endcase"
  puts $handle "endfunction"
}
puts $handle ""
puts $handle "function automatic string chain_break(input int chain);"
puts $handle "  case (chain)"
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $handle "    $chain: return \"[lindex $traces $chain 2]\";"
}
puts $handle "    default: return \"\";"
puts $handle "  endcase"
puts $handle "endfunction"
close $handle

puts "netlist: [llength $names] ports, [llength $controls] control outputs, $scan_flops scan flops"
