#!/usr/bin/env tclsh
# ============================================================================
# verdict.tcl : judge a check's result lines against the pending list
# ============================================================================
# usage: verdict.tcl SCRIPT LOG [PENDING]
#
# A miss listed in the pending file as SCRIPT.ITEM is shown as OPEN and does
# not fail. ERROR marks an item that could not be measured, which no pending
# row can cover.

if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts "usage: verdict.tcl SCRIPT LOG \[PENDING\]"
  exit 2
}
lassign $argv script log_path pending_path
if {$pending_path eq ""} {
  set pending_path [file join [file dirname [info script]] .. .. signoff pending]
}

# ----------------------------------------------------------------------------
# Pending rows
# ----------------------------------------------------------------------------
set pending [dict create]
if {[file readable $pending_path]} {
  set handle [open $pending_path]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    set key [lindex [split $line] 0]
    if {[string match $script.* $key]} {
      dict set pending $key [string trim [string range $line [string length $key] end]]
    }
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
if {![file readable $log_path]} {
  puts "ERROR  input  cannot read $log_path"
  exit 2
}
set handle [open $log_path]
set lines [split [read $handle] \n]
close $handle

set results 0
set failures 0
set errors 0
set seen [dict create]
foreach line $lines {
  if {[regexp {^INFO\s+(\S+)\s+(.*)$} $line -> item text]} {
    puts [format "%-5s  %-22s %s" INFO $item $text]
    continue
  }
  if {![regexp {^(PASS|FAIL|ERROR)\s+(\S+)\s+(.*)$} $line -> word item text]} { continue }
  incr results
  set key $script.$item
  dict set seen $key 1
  switch $word {
    PASS {
      if {[dict exists $pending $key]} {
        set word FAIL
        set text "$text; listed as pending although it passes"
        incr failures
      }
    }
    FAIL {
      if {[dict exists $pending $key]} {
        set word OPEN
        set text "$text; pending: [dict get $pending $key]"
      } else {
        incr failures
      }
    }
    ERROR {
      incr errors
    }
  }
  puts [format "%-5s  %-22s %s" $word $item $text]
}

dict for {key reason} $pending {
  if {![dict exists $seen $key]} {
    puts [format "%-5s  %-22s the pending row names no result of %s" FAIL [string range $key [string length $script.] end] $script]
    incr failures
  }
}

if {$results == 0} {
  puts "ERROR  input  no result lines in $log_path"
  exit 2
}
if {$errors > 0} { exit 2 }
exit [expr {$failures > 0}]
