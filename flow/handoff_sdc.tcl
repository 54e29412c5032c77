# ==============================================================================
#  handoff_sdc.tcl  stand-alone SDC of one mode
# ==============================================================================
# The mode's SDC is read on the routed block with propagated clocks and
# written back, so that the port budgets come out as numbers against the
# register that sign-off's helper picks at the mean clock arrival. The
# register is picked at the corner loaded (SS for the hand-off).

source [file join [file dirname [info script]] handoff_corner.tcl]

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
