#!/usr/bin/env tclsh
# ============================================================================
# check_pins.tcl : hand-off pin list and LEF abstract
# ============================================================================
# usage: check_pins.tcl PIN_LIST LEF

if {[llength $argv] != 2} {
  puts "usage: check_pins.tcl PIN_LIST LEF"
  exit 2
}
lassign $argv pins_path lef_path
foreach path [list $pins_path $lef_path] {
  if {![file readable $path]} {
    puts "ERROR  input  cannot read $path"
    exit 2
  }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set edge_of_interface {
  rp*        south
  core_clk   south
  core_rst_n south
  fab_*      north
  axi_*      west
  err_irq    west
  scan_*     west
  test_mode  west
}
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M9}
set blocked_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set root_ports {0 1 2 3}

set failures 0
proc report {item passed figure} {
  global failures
  puts [format "%s  %s  %s" [expr {$passed ? "PASS" : "FAIL"}] $item $figure]
  if {!$passed} { incr failures }
}

# ----------------------------------------------------------------------------
# Pin list
# ----------------------------------------------------------------------------
set handle [open $pins_path r]
set header [gets $handle]
set pins [dict create]
while {[gets $handle line] >= 0} {
  if {$line eq ""} { continue }
  lassign [split $line ,] name edge layer x y
  dict set pins $name [list $edge $layer $x $y]
}
close $handle
if {$header ne "name,edge,layer,x_um,y_um" || [dict size $pins] == 0} {
  puts "ERROR  input  $pins_path is no pin list"
  exit 2
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
# {name {use {layer rect ...}}} for the pins, {layer {rect ...}} for the
# obstructions, and the outline from SIZE
set handle [open $lef_path r]
set lef_lines [split [read $handle] \n]
close $handle
set lef_pins [dict create]
set obstructions [dict create]
set size {}
set section ""
foreach line $lef_lines {
  set line [string trim $line]
  if {[regexp {^SIZE (\S+) BY (\S+) ;} $line -> width height]} {
    set size [list $width $height]
  } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
    set section pin
    dict set lef_pins $pin [list SIGNAL {}]
  } elseif {[regexp {^END (\S+)$} $line -> name] && $section eq "pin" && $name eq $pin} {
    set section ""
  } elseif {$line eq "OBS"} {
    set section obs
  } elseif {$line eq "END" && $section eq "obs"} {
    set section ""
  } elseif {[regexp {^USE (\S+) ;} $line -> use] && $section eq "pin"} {
    dict set lef_pins $pin [list $use [lindex [dict get $lef_pins $pin] 1]]
  } elseif {[regexp {^LAYER (\S+) ;} $line -> layer]} {
  } elseif {[regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    if {$section eq "pin"} {
      lassign [dict get $lef_pins $pin] use shapes
      lappend shapes $layer [list $x1 $y1 $x2 $y2]
      dict set lef_pins $pin [list $use $shapes]
    } elseif {$section eq "obs"} {
      dict lappend obstructions $layer [list $x1 $y1 $x2 $y2]
    }
  }
}
if {[llength $size] != 2 || [dict size $lef_pins] == 0} {
  puts "ERROR  input  $lef_path is no block abstract"
  exit 2
}

# ----------------------------------------------------------------------------
# Edges and layers
# ----------------------------------------------------------------------------
set misses {}
dict for {name pin} $pins {
  lassign $pin edge layer x y
  set wanted ""
  foreach {pattern side} $edge_of_interface {
    if {[string match $pattern $name]} { set wanted $side; break }
  }
  if {$wanted eq ""} {
    lappend misses "$name belongs to no interface"
  } elseif {$edge ne $wanted} {
    lappend misses "$name on the $edge edge"
  }
}
report pin_edges [expr {[llength $misses] == 0}] \
  "[dict size $pins] signal pins[expr {[llength $misses] ? ": [join [lrange $misses 0 4] {, }]" : " on their interfaces' edges"}]"

set misses {}
dict for {name pin} $pins {
  if {[lindex $pin 1] ni $signal_layers} { lappend misses "$name on [lindex $pin 1]" }
}
report pin_layers [expr {[llength $misses] == 0}] \
  "[expr {[llength $misses] ? [join [lrange $misses 0 4] {, }] : "every signal pin on $signal_layers"}]"

# ----------------------------------------------------------------------------
# Root-port order
# ----------------------------------------------------------------------------
# Each root port's request and response pins form one group on the south
# edge, and the groups run from port 0 in the west to port 3 in the east.
set spans {}
set misses {}
foreach port $root_ports {
  set xs {}
  dict for {name pin} $pins {
    if {[string match rp${port}_* $name]} { lappend xs [lindex $pin 2] }
  }
  if {[llength $xs] == 0} {
    lappend misses "root port $port has no pins"
    continue
  }
  lappend spans [list $port [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
  if {[lindex $west 2] >= [lindex $east 1]} {
    lappend misses "root port [lindex $west 0] reaches x = [lindex $west 2] um, east of root port [lindex $east 0] at [lindex $east 1] um"
  }
}
report root_port_order [expr {[llength $misses] == 0}] \
  "[join [lmap span $spans { format "rp%d %.1f to %.1f um" {*}$span }] {, }][expr {[llength $misses] ? "; [join $misses {, }]" : ""}]"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every listed pin is a LEF pin with a shape on its layer around its point,
# and the LEF has no signal pin that the list lacks.
set misses {}
dict for {name pin} $pins {
  lassign $pin edge layer x y
  if {![dict exists $lef_pins $name]} {
    lappend misses "$name missing from the LEF"
    continue
  }
  set inside 0
  foreach {shape_layer rect} [lindex [dict get $lef_pins $name] 1] {
    lassign $rect x1 y1 x2 y2
    if {$shape_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set inside 1 }
  }
  if {!$inside} { lappend misses "$name has no $layer shape at ($x, $y)" }
}
dict for {name pin} $lef_pins {
  if {[lindex $pin 0] eq "SIGNAL" && ![dict exists $pins $name]} { lappend misses "LEF pin $name not listed" }
}
report lef_pins [expr {[llength $misses] == 0}] \
  "[expr {[llength $misses] ? [join [lrange $misses 0 4] {, }] : "[dict size $pins] signal pins as listed"}]"

set misses {}
set supplies {}
dict for {name pin} $lef_pins {
  lassign $pin use shapes
  if {$use ni {POWER GROUND}} { continue }
  lappend supplies $name
  if {[llength $shapes] == 0} { lappend misses "$name has no shape" }
  foreach {layer rect} $shapes {
    if {$layer ni $supply_layers} { lappend misses "$name on $layer"; break }
  }
}
if {[llength $supplies] < 2} { lappend misses "[llength $supplies] supply pins" }
report lef_supplies [expr {[llength $misses] == 0}] \
  "[join [lsort $supplies] {, }][expr {[llength $misses] ? ": [join $misses {, }]" : " on $supply_layers"}]"

# The obstruction of each layer must cover the whole outline.
set misses {}
lassign $size width height
foreach layer $blocked_layers {
  set covered 0
  if {[dict exists $obstructions $layer]} {
    foreach rect [dict get $obstructions $layer] {
      lassign $rect x1 y1 x2 y2
      if {$x1 <= 0 && $y1 <= 0 && $x2 >= $width && $y2 >= $height} { set covered 1 }
    }
  }
  if {!$covered} { lappend misses $layer }
}
report lef_obstructions [expr {[llength $misses] == 0}] \
  "outline $width x $height um[expr {[llength $misses] ? ", not covered on [join $misses { }]" : ", covered on [join $blocked_layers { }]"}]"

exit [expr {$failures ? 1 : 0}]
