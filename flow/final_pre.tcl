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
