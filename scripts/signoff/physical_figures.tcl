# ============================================================================
# physical_figures.tcl : utilization, SLVT share and clock insertion
# ============================================================================
# Run by check_physical.sh, once for the area figures (PHYSICAL_CORNER
# empty) and once for each corner's clock figures.

set db_path $::env(PHYSICAL_DB)
set corner  $::env(PHYSICAL_CORNER)

set utilization_floor   53.0
set utilization_ceiling 70.0
set slvt_limit          32.0
set balance_limit_ps    30.0
set clocks              {core_clk 1000 axi_clk 2000}

proc result {word item text} {
  puts [format "%-5s  %s  %s" $word $item $text]
}

proc um2 {width height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($width) * $height / $dbu / $dbu}]
}

if {[catch {read_db $db_path} message]} {
  result ERROR input "cannot read $db_path: $message"
  exit 2
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
# Taps count as cells, as in the flow's own utilization. Fill and decap
# only take room that is free anyway.
if {$corner eq ""} {
  set cell_area  0.0
  set tap_area   0.0
  set macro_area 0.0
  set cells      0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [um2 [$master getWidth] [$master getHeight]]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILL* $name]} {
      continue
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *_ASAP7_75t_SL $name]} { incr slvt_cells }
    }
  }
  set core [$block getCoreArea]
  set core_area [um2 [$core dx] [$core dy]]
  if {$core_area <= 0 || $cells == 0} {
    result ERROR utilization "no core area or no standard cells in $db_path"
    exit 2
  }

  # The outline is sized for the specification's 54% at the floorplan, so
  # a lower figure means it was not sized from the measured cells. The tree,
  # repair and hold buffers add to it, and 70% is kept as the ceiling for
  # routing the south band, which holds every cell.
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set word [expr {$utilization >= $utilization_floor && $utilization <= $utilization_ceiling ? "PASS" : "FAIL"}]
  result $word utilization [format "%.1f%% (cells %.0f + taps %.0f + macros %.0f of %.0f um2), limit %.0f to %.0f%%" \
    $utilization $cell_area $tap_area $macro_area $core_area $utilization_floor $utilization_ceiling]

  set share [expr {100.0 * $slvt_cells / $cells}]
  result [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}] slvt_share \
    [format "%.1f%% (%d of %d cells, without taps, fill and decap), limit %.0f%%" $share $slvt_cells $cells $slvt_limit]
  exit 0
}

# ----------------------------------------------------------------------------
# Libraries and parasitics
# ----------------------------------------------------------------------------
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $library_folder/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$date.lib.gz
  }
  lappend libraries $library_folder/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
lappend libraries $library_folder/fakeram_256x64.lib $library_folder/fakeram7_64x256.lib
foreach library $libraries {
  if {![file readable $library]} {
    result ERROR clocks_$corner "cannot read $library"
    exit 2
  }
}
foreach library $libraries { read_liberty $library }

# The SDC's derates are left out, so insertion is the nominal propagated
# arrival at each corner.
dict for {clock period} $clocks {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [file rootname $db_path].spef
if {$routed && [file readable $spef]} {
  read_spef $spef
  set parasitics "read from [file tail $spef]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef $::env(PHYSICAL_OUT)/extracted_$corner.spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted with the platform's RCX rules"
} else {
  # Clock wires as the flow estimates them before routing, on M5
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "$corner corner, parasitics $parasitics"

# ----------------------------------------------------------------------------
# Registers by clock
# ----------------------------------------------------------------------------
set domain [dict create]
set registers [dict create]
set bit 1
dict for {clock period} $clocks {
  set port_net [[$block findBTerm $clock] getNet]
  set direct 0
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { continue }
    dict set domain [$inst getName] $bit
    dict lappend registers $clock [list [$inst getName] [get_property $pin arrival_max_rise]]
    if {[$iterm getNet] eq $port_net} { incr direct }
  }
  if {![dict exists $registers $clock]} {
    result ERROR clocks_$corner "no register is clocked by $clock"
    exit 2
  }
  if {$direct > 0} {
    result ERROR clocks_$corner "$direct registers hang on the $clock port's own net, so no clock tree is built"
    exit 2
  }
  set bit [expr {$bit * 2}]
}

# SRAMs launch and capture as core_clk registers.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set domain [$inst getName] 1 }
}

# ----------------------------------------------------------------------------
# Crossing registers
# ----------------------------------------------------------------------------
# Clock domains are carried forward from register outputs and backward
# from register data inputs through the combinational cells between them.
# A register whose data input sees the other clock's registers, or whose
# output reaches them, crosses. Scan, clock and clock-gate pins are left
# out.
proc is_combinational {inst} {
  global domain
  if {[dict exists $domain [$inst getName]]} { return 0 }
  return [expr {![string match ICG* [[$inst getMaster] getName]]}]
}

proc is_data_pin {iterm} {
  return [expr {[[$iterm getMTerm] getName] ni {CLK SE SI clk}}]
}

proc spread {start forward} {
  global domain
  set masks [dict create]
  set reached [dict create]
  set work {}
  dict for {net bits} $start {
    dict set masks $net $bits
    lappend work $net
  }
  for {set index 0} {$index < [llength $work]} {incr index} {
    set net [lindex $work $index]
    set bits [dict get $masks $net]
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {![is_combinational $inst]} {
        if {$forward && ![is_data_pin $iterm]} { continue }
        dict set reached [$inst getName] [expr {([dict exists $reached [$inst getName]] ? [dict get $reached [$inst getName]] : 0) | $bits}]
        continue
      }
      foreach other [$inst getITerms] {
        if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} { continue }
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} { continue }
        set old [expr {[dict exists $masks $next] ? [dict get $masks $next] : 0}]
        if {($old | $bits) != $old} {
          dict set masks $next [expr {$old | $bits}]
          lappend work $next
        }
      }
    }
  }
  return $reached
}

set launch_start  [dict create]
set capture_start [dict create]
dict for {name bits} $domain {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    if {[$iterm isOutputSignal]} {
      set old [expr {[dict exists $launch_start $net] ? [dict get $launch_start $net] : 0}]
      dict set launch_start $net [expr {$old | $bits}]
    } elseif {[$iterm isInputSignal] && [is_data_pin $iterm]} {
      set old [expr {[dict exists $capture_start $net] ? [dict get $capture_start $net] : 0}]
      dict set capture_start $net [expr {$old | $bits}]
    }
  }
}
set sees    [spread $launch_start 1]
set reaches [spread $capture_start 0]

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
proc statistics {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set means [dict create]
dict for {clock period} $clocks {
  set all {}
  set crossing {}
  foreach register [dict get $registers $clock] {
    lassign $register name arrival
    lappend all $arrival
    set own [dict get $domain $name]
    set seen [expr {([dict exists $sees $name] ? [dict get $sees $name] : 0) | ([dict exists $reaches $name] ? [dict get $reaches $name] : 0)}]
    if {$seen & ~$own} { lappend crossing $arrival }
  }
  lassign [statistics $all] count low mean high
  result INFO ${clock}_$corner [format "%d registers, insertion %.0f to %.0f ps, mean %.0f ps, skew %.0f ps" \
    $count $low $high $mean [expr {$high - $low}]]
  if {[llength $crossing] == 0} {
    result ERROR balance_$corner "no $clock register crosses to the other clock"
    exit 2
  }
  lassign [statistics $crossing] count low mean high
  result INFO ${clock}_crossing_$corner [format "%d crossing registers, insertion %.0f to %.0f ps, mean %.0f ps" \
    $count $low $high $mean]
  dict set means $clock $mean
}

set difference [expr {[dict get $means axi_clk] - [dict get $means core_clk]}]
result [expr {abs($difference) <= $balance_limit_ps ? "PASS" : "FAIL"}] balance_$corner \
  [format "axi_clk mean insertion %+.0f ps from core_clk's at the crossing registers, limit %.0f ps" $difference $balance_limit_ps]
