# ==============================================================================
#  handoff_corner.tcl  routed block at one corner, with sign-off's parasitics
# ==============================================================================
# Sourced by the hand-off sessions. HANDOFF_CORNER names the corner (SS, TT
# or FF), HANDOFF_ODB the routed database and HANDOFF_SPEF sign-off's
# extraction at that corner. Only that corner's libraries are read, since
# with several corners loaded a timing model takes the slow corner's clock
# to output at the fast one.

set corner $::env(HANDOFF_CORNER)
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ------------------------------------------------------------------------------
#  Libraries
# ------------------------------------------------------------------------------
foreach vt {RVT LVT SLVT} {
  foreach library [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                        OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                        SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $library_folder/asap7sc7p5t_$library
  }
}

# The SRAM views are typical only and serve every corner.
read_liberty $library_folder/fakeram_256x64.lib
read_liberty $library_folder/fakeram7_64x256.lib

# ------------------------------------------------------------------------------
#  Layout and parasitics
# ------------------------------------------------------------------------------
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
