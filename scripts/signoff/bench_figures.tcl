#!/usr/bin/env tclsh
# ============================================================================
# bench_figures.tcl : throughput and hit latency from the bench
# ============================================================================
# usage: bench_figures.tcl SOURCE [LIMITS] [BINARY]
#
# SOURCE is the workload run's log or a sign-off report.json.

package require json

if {[llength $argv] < 1 || [llength $argv] > 3} {
  puts "usage: bench_figures.tcl SOURCE \[LIMITS\] \[BINARY\]"
  exit 2
}
lassign $argv source limits_path binary
if {$limits_path eq ""} { set limits_path signoff/oeiras_iommu.limits.toml }
if {$binary eq ""}      { set binary build/tb/obj/oeiras_iommu_tb }
set figures {hits_per_kcycle hit_latency_cycles}

proc result {word item text} {
  puts [format "%-5s  %s  %s" $word $item $text]
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The bounds are the specification's goals in the locked limits file.
if {![file readable $limits_path]} {
  result ERROR input "cannot read $limits_path"
  exit 2
}
set bounds [dict create]
foreach block [lrange [split [string map {"\[\[goal\]\]" \x01} [read_file $limits_path]] \x01] 1 end] {
  set block [lindex [split $block "\["] 0]
  if {![regexp {figure\s*=\s*"bench_([a-z_]+)"} $block -> figure]} { continue }
  if {[regexp {\nmin\s*=\s*([0-9.]+)} $block -> value]} { dict set bounds $figure [list min $value] }
  if {[regexp {\nmax\s*=\s*([0-9.]+)} $block -> value]} { dict set bounds $figure [list max $value] }
}
foreach figure $figures {
  if {![dict exists $bounds $figure]} {
    result ERROR $figure "no goal for bench_$figure in $limits_path"
    exit 2
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
if {![file readable $source]} {
  result ERROR input "cannot read $source"
  exit 2
}
set values [dict create]

if {[file extension $source] eq ".json"} {
  if {[catch {::json::json2dict [read_file $source]} report]} {
    result ERROR input "$source is not JSON: $report"
    exit 2
  }
  if {![dict exists $report checks bench status]} {
    result ERROR input "$source holds no bench check"
    exit 2
  }
  set status [dict get $report checks bench status]
  if {$status ne "pass"} {
    result ERROR input "the bench check in $source is $status, so its figures are not taken"
    exit 2
  }
  foreach figure $figures {
    if {[dict exists $report figures bench_$figure]} {
      dict set values $figure [dict get $report figures bench_$figure]
    }
  }
  puts "figures from $source, bench check $status"
} else {
  # A log older than the bench binary belongs to an earlier build.
  if {[file exists $binary] && [file mtime $source] < [file mtime $binary]} {
    result ERROR input "$source is older than $binary"
    exit 2
  }
  set lines [split [string trimright [read_file $source]] \n]
  set own [lsearch -all -inline -not -regexp $lines {^- }]
  if {[lindex $own end] ne "BENCH PASS"} {
    result ERROR input "$source does not end in BENCH PASS, so its figures are not taken"
    exit 2
  }
  foreach line $lines {
    if {[regexp {^FIGURE\s+(\S+)\s+(\S+)\s*$} $line -> figure value] && $figure in $figures} {
      if {[dict exists $values $figure]} {
        result ERROR $figure "printed more than once in $source"
        exit 2
      }
      dict set values $figure $value
    }
  }
  puts "figures from $source"
}

set errors 0
foreach figure $figures {
  lassign [dict get $bounds $figure] kind bound
  if {![dict exists $values $figure] || ![string is double -strict [dict get $values $figure]]} {
    result ERROR $figure "no number for $figure in $source"
    incr errors
    continue
  }
  set value [dict get $values $figure]
  if {$kind eq "min"} {
    result [expr {$value >= $bound ? "PASS" : "FAIL"}] $figure "$value, limit at least $bound"
  } else {
    result [expr {$value <= $bound ? "PASS" : "FAIL"}] $figure "$value, limit at most $bound"
  }
}
exit [expr {$errors ? 2 : 0}]
