# ==============================================================================
#  late_start.tcl  netlist dump of the late change's start database
# ==============================================================================
read_db $::env(ECO_START)
source $::env(OEIRAS_ROOT)/flow/late_dump.tcl
late_dump [ord::get_db_block] $::env(LATE_DUMP)
