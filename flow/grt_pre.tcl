# ==============================================================================
#  grt_pre.tcl  legalizer retry for repair buffers after global route
# ==============================================================================
# In the first clock-tree trial, detailed placement after the post-route
# slew repair could not place 8 new buffers within the default window
# (DPL-0036) and the stage stopped. Here a failed legalization is retried
# once with a window four times wider, and the cells it could not place are
# named first.
if {[info commands ::oeiras_detailed_placement] eq ""} {
  rename ::detailed_placement ::oeiras_detailed_placement

  proc ::detailed_placement {args} {
    if {![catch {::oeiras_detailed_placement {*}$args} message]} {
      return
    }
    utl::warn FLW 970 "Detailed placement failed ($message), retried with a wider window."
    ::oeiras_detailed_placement -max_displacement {2000 400}
  }
}
