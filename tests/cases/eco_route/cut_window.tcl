# ============================================================================
# cut_window.tcl : route windows with one routed pin cut through
# ============================================================================

read_db $::env(ECO_ROUTE_DB)
set block [ord::get_db_block]

set file [open $::env(ECO_ROUTE_NETS)]
set names [lsort [split [string trim [read $file]] \n]]
close $file
set file [open $::env(CUT_WINDOWS_IN)]
set windows [split [string trim [read $file]] \n]
close $file

# First routed net, in name order, with a cell pin
foreach name $names {
  set iterms [[$block findNet $name] getITerms]
  if {[llength $iterms] > 0} {
    set iterm [lindex $iterms 0]
    break
  }
}
set box [$iterm getBBox]
set middle [expr {([$box xMin] + [$box xMax]) / 2}]

# The window over the pin ends at the pin's middle.
set index 0
foreach window $windows {
  lassign $window x1 y1 x2 y2
  if {$x1 <= [$box xMin] && [$box xMax] <= $x2 && $y1 <= [$box yMin] && [$box yMax] <= $y2} {
    lset windows $index [list $x1 $y1 $middle $y2]
    break
  }
  incr index
}
set file [open $::env(CUT_WINDOWS_OUT) w]
puts $file [join $windows \n]
close $file
puts "victim [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $name"
