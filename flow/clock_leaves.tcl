# ==============================================================================
#  clock_leaves.tcl  leaf buffers for slow and far clock sinks
# ==============================================================================

namespace eval clock_leaves {
  variable far   0
  variable nets  0
  variable added 0
}

proc ::clock_leaves::location {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Distance in um from a net's driving cell, or -1 for a net driven by a port
proc ::clock_leaves::reach {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  set net [$db_pin getNet]
  if {$net eq "NULL"} { return -1 }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [::clock_leaves::location $pin] x y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }
  }
  return -1
}

# One buffer for all of a net's slow sinks left them over 60 ps at TT on
# sign-off's extraction of run s01 where they lay apart: clock_leaf_net_29
# fed data_read_b1 and b2 of three ways of bank 1 from their centre, up to
# 72.3 ps at TT. The sinks are therefore split into groups no wider than
# the span in x or y, each with a buffer at its centre.
proc ::clock_leaves::groups {pins span} {
  set xs [lmap pin $pins { lindex [::clock_leaves::location $pin] 0 }]
  set ys [lmap pin $pins { lindex [::clock_leaves::location $pin] 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] < 2 || ($width <= $span && $height <= $span)} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap pin $pins { list $pin [lindex [::clock_leaves::location $pin] $axis] }]]
  set half [expr {[llength $sorted] / 2}]
  set low  [lmap item [lrange $sorted 0 [expr {$half - 1}]] { lindex $item 0 }]
  set high [lmap item [lrange $sorted $half end] { lindex $item 0 }]
  return [concat [::clock_leaves::groups $low $span] [::clock_leaves::groups $high $span]]
}

# ------------------------------------------------------------------------------
#  Buffer the register clock sinks over a slew or beyond a reach
# ------------------------------------------------------------------------------
# Sinks over slew_limit ps at the present estimate, or further than reach um
# from their net's driver, get a BUFx12 for each group of them no wider than
# span um. SRAM clock pins stay on their leaves. Buffer and net names start
# with prefix. Sets far, nets and added.
proc ::clock_leaves::buffer {slew_limit reach span prefix} {
  variable far
  variable nets
  variable added
  set far 0
  set nets 0
  set added 0
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { continue }
    set distance [::clock_leaves::reach $pin]
    set is_far [expr {$distance > $reach}]
    if {$is_far || [get_property $pin slew_max] > $slew_limit} {
      dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
      incr far $is_far
    }
  }
  dict for {net pins} $leaves {
    incr nets
    foreach group [::clock_leaves::groups $pins $span] {
      set x 0.0
      set y 0.0
      foreach pin $group {
        lassign [::clock_leaves::location $pin] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $group -location [list $x $y] \
        -buffer_name ${prefix}_buffer_${added}_ -net_name ${prefix}_net_${added}_
      # insert_buffer may append a number to the names it is given, so the
      # new net is taken from a load pin, and its driver must be a new buffer.
      set new_net [[sta::sta_to_db_pin [lindex $group 0]] getNet]
      set driver [[lindex [lmap iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0] getInst]
      if {![string match ${prefix}_buffer* [$driver getName]]} {
        utl::error FLW 966 "Clock leaf net [$new_net getName] is driven by [$driver getName], not by a new buffer."
      }
      $new_net setSigType CLOCK
      incr added
    }
  }
  return $added
}
