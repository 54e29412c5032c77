# ==============================================================================
#  handoff_layout.tcl  layout, abstract, pins and scan of the routed block
# ==============================================================================
# OpenROAD takes no script arguments: the routed database comes in
# HANDOFF_ODB and the output folder in HANDOFF_OUT.

set out $::env(HANDOFF_OUT)
set top oeiras_iommu

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# ------------------------------------------------------------------------------
#  Layout and netlists
# ------------------------------------------------------------------------------
write_def $out/$top.def

# Taps, fill and decap have no signal pins, so the plain netlist leaves them
# out. The netlist with supply pins keeps every cell for LVS.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals == 0} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $out/$top.v
write_verilog -include_pwr_gnd $out/$top.pg.v

# ------------------------------------------------------------------------------
#  Abstract
# ------------------------------------------------------------------------------
# The writer bounds each layer's obstruction by the shapes on it, which
# leaves the die margin east of the core open. The obstruction is written
# again over the whole outline on every routing layer that the block uses.
write_abstract_lef -bloat_occupied_layers $out/$top.stock.lef

set handle [open $out/$top.stock.lef r]
set lines [split [read $handle] \n]
close $handle
set obs [lsearch -exact $lines "  OBS"]
if {$obs < 0} { error "the abstract has no obstruction section" }

set used {}
foreach line [lrange $lines $obs end] {
  if {[regexp {^\s+LAYER (\S+) ;} $line -> name]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { lappend used $name }
  }
}
if {[llength $used] == 0} { error "the abstract obstructs no routing layer" }

set outline [format "%s %s %s %s" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set handle [open $out/$top.lef w]
puts $handle [join [lrange $lines 0 $obs] \n]
foreach name $used {
  puts $handle "    LAYER $name ;"
  puts $handle "     RECT  $outline ;"
}
puts $handle "  END"
puts $handle "END $top"
puts $handle "END LIBRARY"
close $handle
file delete $out/$top.stock.lef

# ------------------------------------------------------------------------------
#  Pin list
# ------------------------------------------------------------------------------
# One row a signal pin, in order along each edge: south and north from west
# to east, west from south to north.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} { error "port [$bterm getName] has [llength $bpins] pins" }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] != 1} { error "port [$bterm getName] has [llength $boxes] shapes" }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    set edge south; set along $x
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north; set along $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west; set along $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east; set along $y
  } else {
    error "port [$bterm getName] does not touch the die edge"
  }
  lappend rows [list [lsearch {south north west east} $edge] $along [$bterm getName] $edge [[$box getTechLayer] getName] [um $x] [um $y]]
}

set handle [open $out/${top}_pins.csv w]
puts $handle "name,edge,layer,x_um,y_um"
foreach row [lsort -integer -index 1 [lsort -integer -index 0 $rows]] {
  puts $handle [join [lrange $row 2 end] ,]
}
close $handle

# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------
# Names as the netlist writes them, without the database's escapes
proc plain_name {object} { return [string map {\\ {}} [$object getName]] }

proc is_repeater {inst} { return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] }
proc is_inverter {inst} { return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]] }

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# Clock port behind a register's clock pin, through the tree's buffers,
# inverters and clock gates
proc clock_port {inst} {
  set pin [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return "" }
    set net [$pin getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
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

# A chain is followed back from its scan output through repeaters and scan
# flops (SI to QN). Its flops come back in order from the head, each as
# {name master inverted clock}, where inverted is the parity of the
# inversions ahead of its SI.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan_out\[$chain\] has no net" }
  set net [$port getNet]
  set flops {}
  set inversions 0
  set limit [llength [$block getInsts]]
  while {1} {
    set head ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set head [$bterm getName] }
    }
    if {$head ne ""} { break }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { error "chain $chain: net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend flops [list $inst $master $inversions]
      incr inversions
      set input [$inst findITerm SI]
    } elseif {[is_repeater $inst]} {
      if {[is_inverter $inst]} { incr inversions }
      set input [$inst findITerm A]
    } else {
      error "chain $chain passes [$inst getName] ($master)"
    }
    if {[llength $flops] > $limit} { error "chain $chain does not end" }
    set net [$input getNet]
    if {$net eq "NULL"} { error "chain $chain: [$inst getName] has an open input" }
  }
  # Turned round to count from the head
  set ordered {}
  foreach flop [lreverse $flops] {
    lassign $flop inst master after
    lappend ordered [list [plain_name $inst] $master [expr {($inversions - $after - 1) % 2}] [clock_port $inst]]
  }
  return [list $head "scan_out\[$chain\]" $inversions $ordered]
}

# Loads of a test pin behind its buffer tree, with the inversions to each
proc test_loads {name} {
  set block [ord::get_db_block]
  set frontier [list [list [[$block findBTerm $name] getNet] 0]]
  set loads {}
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net inversions
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
          lappend next [list [output_net $inst] [expr {$inversions + [is_inverter $inst]}]]
        } else {
          lappend loads [list [plain_name $inst] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [expr {$inversions % 2}]]
        }
      }
    }
    set frontier $next
  }
  return $loads
}

set chains {}
set scan_flops {}
for {set chain 0} {$chain < 8} {incr chain} {
  set traced [trace_chain $chain]
  lappend chains $traced
  foreach flop [lindex $traced 3] { dict set scan_flops [lindex $flop 0] $chain }
}

# scan_en must reach the SE pin of every chained flop without inversion, so
# that 1 shifts.
set scan_enable_misses {}
set scan_enable_flops 0
set scan_enable_gates 0
foreach load [test_loads scan_en] {
  lassign $load inst pin master inverted
  if {[dict exists $scan_flops $inst] && $pin eq "SE"} {
    incr scan_enable_flops
    if {$inverted} { lappend scan_enable_misses "$inst/SE inverted" }
  } elseif {[string match ICG* $master] && $pin eq "SE"} {
    incr scan_enable_gates
    if {$inverted} { lappend scan_enable_misses "$inst/SE inverted" }
  }
}
if {$scan_enable_flops != [dict size $scan_flops]} {
  lappend scan_enable_misses "scan_en reaches $scan_enable_flops of [dict size $scan_flops] chained flops"
}
if {[llength $scan_enable_misses]} { error "scan enable: [join [lrange $scan_enable_misses 0 9] {, }]" }

set test_mode_loads [test_loads test_mode]

set handle [open $out/${top}_scan.txt w]
puts $handle "# $top scan chains, traced from the routed database"
puts $handle ""
puts $handle "# mode   scan_en  test_mode"
puts $handle [format "mode     %-6s   %-7s  %s" func  0 0]
puts $handle [format "mode     %-6s   %-7s  %s" shift 1 1]
puts $handle [format "scan_en  reaches SE of %d chained flops and %d clock gates, none inverted" $scan_enable_flops $scan_enable_gates]
puts $handle [format "test_mode reaches %s" [join [lsort [lmap load $test_mode_loads { format "%s/%s" [lindex $load 0] [lindex $load 1] }]] {, }]]
puts $handle ""
puts $handle "# position  inverted at SI  cell  instance"
set index 0
foreach traced $chains {
  lassign $traced head tail inversions flops
  set clocks [lsort -unique [lmap flop $flops { lindex $flop 3 }]]
  puts $handle ""
  puts $handle [format "chain %d  input %s  output %s  clock %s  length %d  inversions %d" \
    $index $head $tail [join $clocks ,] [llength $flops] $inversions]
  set position 1
  foreach flop $flops {
    lassign $flop name master inverted clock
    puts $handle [format "  %5d  %d  %s  %s" $position $inverted $master $name]
    incr position
  }
  incr index
}
close $handle

puts "handoff layout: [llength $rows] signal pins, [dict size $scan_flops] chained flops, routing layers [join $used { }]"
