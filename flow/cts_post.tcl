# ==============================================================================
#  cts_post.tcl  SRAM clocks on the register tree, then timing repair
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  SRAM clock pins onto the nearest leaf of their own tree
# ------------------------------------------------------------------------------
proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|CLKBUF)} [[$inst getMaster] getName]]
}

# Nets below a clock net through tree buffers, and which of them reach flops
proc tree_leaves {net} {
  set leaves {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      set leaf 0
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          set leaf 1
        }
      }
      if {$leaf} { lappend leaves $current }
    }
    set frontier $next
  }
  return $leaves
}

proc driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    }
  }
  return 1e12
}

set hung 0
foreach entry $::sram_clock_nets {
  lassign $entry name net_name
  set inst [$block findInst $name]
  set root [$block findNet $net_name]
  set pin  [$inst findITerm clk]
  set box  [$inst getBBox]
  set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best $root
  set best_distance 1e12
  foreach leaf [tree_leaves $root] {
    set distance [driver_distance $leaf $x $y]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $pin connect $best
  incr hung
}
utl::info FLW 952 "Hung $hung SRAM clock pins on register tree leaves."

# ------------------------------------------------------------------------------
#  Port budgets against the built tree, then repair
# ------------------------------------------------------------------------------
# The SDC computes its port delays from the mean clock arrival, which exists
# only now, so it is read again before repair.
set ::clock_tree_built 1
source $::env(OEIRAS_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
