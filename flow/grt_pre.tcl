# ==============================================================================
#  grt_pre.tcl  routing layer adjustments and a legalizer retry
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

# ------------------------------------------------------------------------------
#  Layer adjustments
# ------------------------------------------------------------------------------
# The platform reserves 25% of every layer. Run r02's detailed route spent
# 3 h 8 min, mostly on M2 (377,281 of demand at global route). With 40% of
# M2 and 35% of M3 reserved, the same database routed in 2 h 39 min without
# overflow (run rt01); 60%, 45% and 35% on M2 to M4 overflowed (GRT-0116).
set_global_routing_layer_adjustment M2    0.40
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4-M7 0.25
