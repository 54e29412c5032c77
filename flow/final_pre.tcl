# ==============================================================================
#  final_pre.tcl  supply-layer resistance and names the netlist can hold
# ==============================================================================
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# Values are the extraction rules' (ohm per square).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ------------------------------------------------------------------------------
#  Net names apart from instance names
# ------------------------------------------------------------------------------
# The scan enable tree names each buffer and its output net alike, which the
# written Verilog cannot hold. Such nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 981 "Renamed $renamed nets that shared an instance's name."

# The scan port buffers are named after their ports (scan_in[0]_buffer). A
# bracket inside a flat name does not survive a SPEF round trip, so those
# instances take underscores.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^[^.]*\[[0-9]+\]_} $name]} {
    $inst rename [string map {[ _ ] _} $name]
    incr renamed
  }
}
utl::info FLW 982 "Renamed $renamed instances with brackets inside their names."

# ------------------------------------------------------------------------------
#  Free rows filled, supply pins connected
# ------------------------------------------------------------------------------
# The free rows' blockages kept repair and fill out of them. Left empty, they
# cut the rows' n-wells, and sign-off's LVS found 5 wells beside intake 1's
# free rows that reach no tap (run s02). They are filled here like every
# other gap, and the late change removes those fillers as it uses the rows.
# Cells made in the database after the grid, the spare cells and ties
# among them, have no supply connection until global_connect runs again:
# sign-off's grid check found 580 such pins on run s02.
set property [odb::dbStringProperty_find $block free_rows]
if {$property eq "NULL"} {
  utl::error FLW 983 "No free rows in the database (flow/free_rows.tcl)."
}
set freed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach free_row [$property getValue] {
    lassign $free_row cluster x_low y_low x_high y_high
    if {[$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMin] >= $y_low && [$box yMax] <= $y_high} {
      odb::dbBlockage_destroy $blockage
      incr freed
      break
    }
  }
}
# ORFS gives FILL_CELLS to the route stage only: here the fill takes the
# masters that the route stage's fill placed.
set fill_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master] && $master ni $fill_cells} {
    lappend fill_cells $master
  }
}
if {[llength $fill_cells] == 0} {
  utl::error FLW 986 "No fill cell in the database to fill the free rows with."
}
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
# global_connect skips dont_touch instances (ODB-0383), which every spare is.
set untouched {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
}
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
set unconnected 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
utl::info FLW 984 "Filled the free rows ($freed blockages removed); $unconnected supply pins left without a net."
if {$unconnected > 0} {
  utl::error FLW 985 "$unconnected supply pins of standard cells have no net after global_connect."
}
