#!/usr/bin/env tclsh
# ============================================================================
# check_sdc.tcl : hand-off SDC stands alone
# ============================================================================
# usage: check_sdc.tcl SDC...

if {[llength $argv] == 0} {
  puts "usage: check_sdc.tcl SDC..."
  exit 2
}

# Anything that reads another file, runs a script or keeps a value in a
# variable
set refused {
  {^\s*source\b}        "sources a file"
  {\bread_sdc\b}        "reads another SDC"
  {^\s*set\s}           "sets a variable"
  {\$}                  "reads a variable"
  {\[\s*expr\b}         "computes a value"
  {^\s*(proc|if|foreach|for|while)\b} "runs script"
  {at_mean_arrival|mean_clock_arrival} "calls the clock arrival helper"
}

set failures 0
foreach path $argv {
  if {![file readable $path]} {
    puts "ERROR  input  cannot read $path"
    exit 2
  }
  set handle [open $path r]
  set text [read $handle]
  close $handle

  # Continued lines are joined before the search.
  set lines [split [string map [list "\\\n" " "] $text] \n]
  set misses {}
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*#} $line]} { continue }
    # Names in braces are literal, and Yosys puts dollars in them.
    regsub -all {\{[^{}]*\}} $line {} bare
    foreach {pattern meaning} $refused {
      if {[regexp $pattern $bare]} { lappend misses "line $number $meaning" }
    }
  }

  # The constraints themselves must be there.
  foreach {pattern meaning} {
    {^create_clock .*core_clk}  "no core_clk"
    {^create_clock .*axi_clk}   "no axi_clk"
    {^set_propagated_clock}     "no propagated clock"
    {^set_input_delay \d}       "no numeric input delay"
    {^set_output_delay \d}      "no numeric output delay"
  } {
    if {![regexp -line $pattern $text]} { lappend misses $meaning }
  }

  set name [file tail $path]
  if {[llength $misses]} {
    puts "FAIL  $name  [join [lrange $misses 0 4] {, }][expr {[llength $misses] > 5 ? " and [expr {[llength $misses] - 5}] more" : ""}]"
    incr failures
  } else {
    puts "PASS  $name  [llength $lines] lines, no source, variable or script"
  }
}

exit [expr {$failures ? 1 : 0}]
