# ==============================================================================
#  pins.tcl  block pins by edge and interface
# ==============================================================================

# Hooks run inside a procedure, so the procedures below read the block
# themselves instead of sharing variables.
proc die_box {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  return [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}

# M4 and M5 tracks share one grid (platform make_tracks)
proc on_track {value} {
  set offset 0.012
  set pitch 0.048
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

lassign [die_box] die_lx die_ly die_ux die_uy
set width [expr {$die_ux - $die_lx}]

# Pins are spaced by whole tracks, so every pin sits on one.
set edge_pitch 0.288
set west_pitch 0.384

# A pattern without a star names one port exactly.
proc port_bits {pattern} {
  set names {}
  set exact [expr {[string first * $pattern] < 0}]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {($exact && $name eq $pattern) || (!$exact && [string match $pattern $name])} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc group_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits [port_bits $pattern]
    if {[llength $bits] == 0} {
      utl::error FLW 901 "Pin pattern $pattern matches no port."
    }
    lappend names {*}$bits
  }
  return $names
}

set ::placed_pins [dict create]

proc place_row {names edge centre pitch} {
  lassign [die_box] die_lx die_ly die_ux die_uy
  set first [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      south { set x [on_track $along]; set y $die_ly; set layer M5; set size {0.024 0.384} }
      north { set x [on_track $along]; set y $die_uy; set layer M5; set size {0.024 0.384} }
      west  { set x $die_lx; set y [on_track $along]; set layer M4; set size {0.384 0.024} }
    }
    if {[dict exists $::placed_pins $name]} {
      utl::error FLW 903 "Port $name falls in two pin groups."
    }
    dict set ::placed_pins $name $edge
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    incr index
  }
}

# ------------------------------------------------------------------------------
#  South edge: root ports, core clock and reset
# ------------------------------------------------------------------------------
# Port groups sit at 1/8, 3/8, 5/8 and 7/8 of the width. With the narrow
# fallback floorplan the walk caches take the centre, so groups 1 and 2 move
# out to 1/4 and 3/4.
set core_box [[ord::get_db_block] getCoreArea]
set narrow [expr {[$core_box dx] / double([[ord::get_db_block] getDbUnitsPerMicron]) < 450.0}]
if {$narrow} {
  set port_centres {0.125 0.25 0.75 0.875}
} else {
  set port_centres {0.125 0.375 0.625 0.875}
}

foreach port {0 1 2 3} fraction $port_centres {
  set names [group_bits [list \
    rp${port}_req_valid rp${port}_req_ready rp${port}_req_iova* rp${port}_req_rid* \
    rp${port}_req_tag* rp${port}_req_write rp${port}_rsp_valid rp${port}_rsp_ppn* \
    rp${port}_rsp_tag* rp${port}_rsp_status*]]
  place_row $names south [expr {$die_lx + $fraction * $width}] $edge_pitch
}

place_row [group_bits {core_rst_n core_clk}] south [expr {$die_lx + 0.5 * $width}] 1.0

# ------------------------------------------------------------------------------
#  North edge: fabric walk port over the walker
# ------------------------------------------------------------------------------
set names [group_bits {fab_req_valid fab_req_ready fab_req_addr* fab_req_id* \
  fab_rsp_valid fab_rsp_ready fab_rsp_data* fab_rsp_poison fab_rsp_id*}]
place_row $names north [expr {$die_lx + 0.5 * $width}] $edge_pitch

# ------------------------------------------------------------------------------
#  West edge: scan at the south end, then AXI4-Lite and the interrupt
# ------------------------------------------------------------------------------
set scan_names {}
foreach chain {0 1 2 3 4 5 6 7} {
  lappend scan_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend scan_names scan_en test_mode
set scan_names [group_bits $scan_names]
set scan_centre [expr {$die_ly + 4.0 + ([llength $scan_names] - 1) * $west_pitch / 2.0}]
place_row $scan_names west $scan_centre $west_pitch

set axi_names [group_bits {axi_clk axi_rst_n axi_aw* axi_wvalid axi_wready axi_wdata* \
  axi_wstrb* axi_b* axi_ar* axi_rvalid axi_rready axi_rdata* axi_rresp* err_irq}]
set axi_first [expr {$scan_centre + ([llength $scan_names] + 1) * $west_pitch / 2.0 + 2.0}]
place_row $axi_names west [expr {$axi_first + ([llength $axi_names] - 1) * $west_pitch / 2.0}] $west_pitch

# ------------------------------------------------------------------------------
#  Every port placed
# ------------------------------------------------------------------------------
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {![dict exists $::placed_pins [$bterm getName]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 902 "Ports without a place: [join $unplaced { }]"
}
