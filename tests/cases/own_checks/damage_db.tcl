# ============================================================================
# damage_db.tcl : copy of a database with one planted fault
# ============================================================================

set source_db  $::env(DAMAGE_IN)
set damaged_db $::env(DAMAGE_OUT)
set fault      $::env(DAMAGE_FAULT)

read_db $source_db
set block [ord::get_db_block]
set db    [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Flops of one chain, from scan_out back to scan_in
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT] < 0} {
    set inst [[driver_of $net] getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return $flops
}

proc tie_low {name near} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] $name]
  set box [$near getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm L] connect $net
  return $net
}

# Comments in a switch body would be read as patterns, so each fault
# carries its note inside its own branch.
switch $fault {
  broken_chain {
    # SI of the middle flop of chain 3 left open
    set flops [chain_flops 3]
    set victim [lindex $flops [expr {[llength $flops] / 2}]]
    [$victim findITerm SI] disconnect
    puts "opened SI of [$victim getName] in chain 3"
  }
  gate_test_enable {
    # Test enable of the first clock gate tied low
    set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    if {[llength $gates] == 0} { error "no clock gate in $source_db" }
    set victim [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] 0]
    set pin [$victim findITerm SE]
    $pin disconnect
    $pin connect [tie_low damage_tie_low $victim]
    puts "tied SE of [$victim getName] low"
  }
  unreset_flop {
    # The first registered control output loses its reset: its flop takes
    # its own inverted output, so it toggles and stays unknown.
    set victim NULL
    foreach port {rp0_req_ready rp0_rsp_valid fab_req_valid axi_bvalid axi_rvalid err_irq} {
      set inst [[driver_of [[$block findBTerm $port] getNet]] getInst]
      while {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set inst [[driver_of [[$inst findITerm A] getNet]] getInst]
      }
      if {[string match SDF* [[$inst getMaster] getName]]} {
        set victim $inst
        break
      }
    }
    if {$victim eq "NULL"} { error "no control output is driven by a flop through buffers" }
    set pin [$victim findITerm D]
    $pin disconnect
    $pin connect [[$victim findITerm QN] getNet]
    puts "fed [$victim getName] from its own QN"
    puts "victim $port"
  }
  slvt_swap {
    # Every second LVT or RVT cell moves to SLVT. The masters share
    # footprint and pins, so placement and wiring stay valid.
    set swapped 0
    set index 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem vt]} { continue }
      if {[regexp {^(TAP|FILL|DECAP|TIE)} $name]} { continue }
      if {[incr index] % 2} { continue }
      set master [$db findMaster "${stem}SL"]
      if {$master eq "NULL"} { continue }
      $inst swapMaster $master
      incr swapped
    }
    puts "swapped $swapped cells to SLVT"
  }
  axi_clk_delay {
    # A string of buffers between the axi_clk port and its tree delays
    # every axi_clk register alike.
    set count [expr {[info exists ::env(DAMAGE_BUFFERS)] ? $::env(DAMAGE_BUFFERS) : 16}]
    set port [$block findBTerm axi_clk]
    set net [$port getNet]
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set box [[lindex [$port getBPins] 0] getBBox]
    set master [$db findMaster BUFx2_ASAP7_75t_L]
    set index 0
    for {set added 0} {$added < $count} {incr added} {
      while {[$block findInst "damage_axi_delay_$index"] ne "NULL"} { incr index }
      set buffer [odb::dbInst_create $block $master "damage_axi_delay_$index"]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "damage_axi_delay_net_$index"]
      [$buffer findITerm Y] connect $net
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    puts "delayed axi_clk by $count buffers"
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $damaged_db
