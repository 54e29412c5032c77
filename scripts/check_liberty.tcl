#!/usr/bin/env tclsh
# ============================================================================
# check_liberty.tcl : hand-off timing models agree across corners
# ============================================================================
# usage: check_liberty.tcl SS_LIB TT_LIB FF_LIB

if {[llength $argv] != 3} {
  puts "usage: check_liberty.tcl SS_LIB TT_LIB FF_LIB"
  exit 2
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# ASAP7's operating conditions: voltage in V, temperature in C
set conditions {
  SS {0.63 100}
  TT {0.70 25}
  FF {0.77 0}
}

set failures 0
proc report {item passed figure} {
  global failures
  puts [format "%s  %s  %s" [expr {$passed ? "PASS" : "FAIL"}] $item $figure]
  if {!$passed} { incr failures }
}

# A view's operating conditions, its pins, and the first value of every
# clock-to-output table, keyed by {pin related table}
proc read_view {path} {
  set handle [open $path r]
  set voltage ""
  set temperature ""
  set pins {}
  set delays [dict create]
  set pin ""
  set related ""
  set type ""
  set table ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*nom_voltage\s*:\s*([-\d.]+)} $line -> voltage]} {
    } elseif {[regexp {^\s*nom_temperature\s*:\s*([-\d.]+)} $line -> temperature]} {
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
    } elseif {[regexp {^\s*values\("([-\d.]+)} $line -> value] && $table ne ""} {
      if {$type eq "rising_edge"} { dict set delays [list $pin $related $table] $value }
      set table ""
    }
  }
  close $handle
  return [list $voltage $temperature [lsort $pins] $delays]
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set views [dict create]
foreach corner {SS TT FF} path $argv {
  if {![file readable $path]} {
    puts "ERROR  input  cannot read $path"
    exit 2
  }
  set view [read_view $path]
  if {[llength [lindex $view 2]] == 0} {
    puts "ERROR  input  $path holds no pin"
    exit 2
  }
  dict set views $corner $view
}

# ----------------------------------------------------------------------------
# Operating conditions
# ----------------------------------------------------------------------------
set misses {}
set shown {}
dict for {corner view} $views {
  lassign $view voltage temperature
  lassign [dict get $conditions $corner] wanted_voltage wanted_temperature
  lappend shown "$corner $voltage V $temperature C"
  if {$voltage eq "" || $temperature eq "" || abs($voltage - $wanted_voltage) > 1e-6 || abs($temperature - $wanted_temperature) > 1e-6} {
    lappend misses "$corner view at $voltage V and $temperature C"
  }
}
report conditions [expr {[llength $misses] == 0}] \
  "[join $shown {, }][expr {[llength $misses] ? "; [join $misses {, }]" : ""}]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set slow_pins [lindex [dict get $views SS] 2]
set misses {}
foreach corner {TT FF} {
  if {[lindex [dict get $views $corner] 2] ne $slow_pins} { lappend misses "$corner pins differ from SS" }
}
report pins [expr {[llength $misses] == 0}] \
  "[llength $slow_pins] pins[expr {[llength $misses] ? ": [join $misses {, }]" : " in every view"}]"

# ----------------------------------------------------------------------------
# Clock to output
# ----------------------------------------------------------------------------
# Every clock-to-output arc must be slower at SS than at TT and at TT than
# at FF. A view written with another corner's libraries loaded fails here.
set slow [lindex [dict get $views SS] 3]
set typical [lindex [dict get $views TT] 3]
set fast [lindex [dict get $views FF] 3]
set misses {}
dict for {key value} $slow {
  if {![dict exists $typical $key] || ![dict exists $fast $key]} {
    lappend misses "[join $key /] missing"
    continue
  }
  set middle [dict get $typical $key]
  set low [dict get $fast $key]
  if {!($value > $middle && $middle > $low)} {
    lappend misses [format "%s %.1f, %.1f, %.1f ps" [join $key /] $value $middle $low]
  }
}
set arcs [dict size $slow]
report corner_order [expr {[llength $misses] == 0 && $arcs > 0}] \
  "[expr {$arcs - [llength $misses]}] of $arcs clock-to-output arcs slower at SS than TT and at TT than FF[expr {[llength $misses] ? ": [join [lrange $misses 0 2] {, }]" : ""}]"

exit [expr {$failures ? 1 : 0}]
