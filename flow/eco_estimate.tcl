# ==============================================================================
#  eco_estimate.tcl  parasitics of the nets that a routed repair changes
# ==============================================================================
# The routed repair times the database on sign-off's extraction. A net that
# the repair adds or reconnects has no extraction, or a stale one: in run
# e03 the clock leaf buffers were timed without any wire, and the register
# that one of them clocked (u_regs.u_axi_front.request) missed hold by
# 18.0 ps at FF once the new net was extracted.
#
# Every net therefore first gets the placement estimate, and sign-off's
# extraction then replaces it on every net that the file names. The
# resizer estimates each net that it adds or changes afterwards, while the
# other nets keep the extraction. A connection changed in the database
# itself, outside the resizer, leaves the estimator's state inconsistent
# (EST-0104 at the next resizer command, seen on a test block), so after
# such changes ::eco_estimate::refresh estimates every net again, reads the
# extraction again and puts back the estimate of each changed net, which
# it writes to a SPEF file of its own first.
#
# On a test block (the platform's gcd, routed and extracted) this kept the
# extraction's clock arrival on an untouched register through
# repair_design and repair_timing, while the sinks moved behind a new
# buffer took a wire delay that the extraction alone had left out.

namespace eval ::eco_estimate {
  variable spef_slow {}
  variable spef_fast {}
  variable start     [dict create]
  variable scratch   {}
  variable rounds    0
}

proc ::eco_estimate::net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Reads the extraction over the estimate and notes every net's pins, so
# that changed nets can be found later.
proc ::eco_estimate::start {spef_slow spef_fast scratch} {
  variable start
  set ::eco_estimate::spef_slow $spef_slow
  set ::eco_estimate::spef_fast $spef_fast
  set ::eco_estimate::scratch   $scratch
  set start [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set start [$net getName] [net_pins $net]
    }
  }
  estimate_parasitics -placement
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
}

# Names of the nets, as the timer gives them, that were added or whose
# pins changed since start, and that join two pins or more.
proc ::eco_estimate::changed {} {
  variable start
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set name [$net getName]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {![dict exists $start $name] || [dict get $start $name] ne [net_pins $net]} {
      lappend names [string map {\\ {}} $name]
    }
  }
  return $names
}

# estimate_parasitics writes one file a corner, named after the corner,
# when several corners are defined. The timer replaces all parasitics of a
# corner with each SPEF file that it reads (a second file of two nets left
# every other net of a test block without wires), so the estimates of the
# changed nets are merged into a copy of the extraction by
# flow/spef_merge.py, and that copy is read.
proc ::eco_estimate::refresh {} {
  variable rounds
  variable scratch
  set names [changed]
  set list [file join $scratch eco_estimate_$rounds.nets]
  set handle [open $list w]
  puts $handle [join $names \n]
  close $handle
  set all [file join $scratch eco_estimate_all.spef]
  estimate_parasitics -placement -spef_file $all
  set merge [file join $::env(OEIRAS_ROOT) flow spef_merge.py]
  foreach corner {slow fast} spef [list $::eco_estimate::spef_slow $::eco_estimate::spef_fast] {
    set written [file join $scratch eco_estimate_all_$corner.spef]
    if {![file exists $written]} { set written $all }
    if {![file exists $written]} {
      utl::error FLW 952 "estimate_parasitics wrote no SPEF file for corner $corner."
    }
    set merged [file join $scratch eco_merged_$corner.spef]
    if {[catch {exec python3 $merge $spef $written $list $merged} message]} {
      utl::error FLW 950 "Merging the estimate into the extraction failed: $message"
    }
    utl::info FLW 953 "$corner: $message"
    read_spef -corner $corner $merged
    file delete $merged
  }
  foreach written [glob -nocomplain [file join $scratch eco_estimate_all*.spef]] {
    file delete $written
  }
  incr rounds
  utl::info FLW 951 "Parasitics: [llength $names] changed nets estimated, every other net extracted."
  return [llength $names]
}
