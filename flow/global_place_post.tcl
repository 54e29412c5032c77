# ==============================================================================
#  global_place_post.tcl  scan chains, then spare cells and free rows
# ==============================================================================
source $::env(OEIRAS_ROOT)/flow/scan_stitch.tcl
source $::env(OEIRAS_ROOT)/flow/spares.tcl
