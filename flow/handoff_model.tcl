# ==============================================================================
#  handoff_model.tcl  Liberty timing model of the block at one corner
# ==============================================================================
# Reads the stand-alone functional SDC in HANDOFF_SDC, writes the model's
# own constraints to HANDOFF_MODEL_SDC and the model to HANDOFF_LIBERTY.

source [file join [file dirname [info script]] handoff_corner.tcl]

# write_timing_model counts a clock port's driving cell into every arc, and
# the die adds its own clock driver again. The clock ports' driving cells
# are therefore left out of the model's constraints.
set handle [open $::env(HANDOFF_SDC) r]
set lines [split [read $handle] \n]
close $handle

set clock_ports {}
foreach line $lines {
  if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]} $line -> port]} { lappend clock_ports $port }
}
if {[llength $clock_ports] == 0} { error "no clock port in $::env(HANDOFF_SDC)" }

set kept {}
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]} $line -> port] && $port in $clock_ports} { continue }
  lappend kept $line
}
set model_sdc $::env(HANDOFF_MODEL_SDC)
set handle [open $model_sdc w]
puts $handle [join $kept \n]
close $handle

# The SDC's OCV derate reaches no arc of the model (run v01), so the model
# holds the block's paths at nominal delay.
read_sdc $model_sdc
write_timing_model -library_name oeiras_iommu_$corner -cell_name oeiras_iommu $::env(HANDOFF_LIBERTY)
