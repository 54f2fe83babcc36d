# ============================================================================
# ohp_lane_abstract.sdc : lane partition, timing views for the top
# ============================================================================

# The views leave the driving cells out, since the timing model would count
# the clock driver into every arc. The top's own drivers stand in.
set lane_mode abstract
source [file join [file dirname [info script]] ohp_lane.sdc]
