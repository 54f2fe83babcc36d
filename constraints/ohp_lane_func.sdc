# ============================================================================
# ohp_lane_func.sdc : lane partition, functional mode
# ============================================================================

set lane_mode func
source [file join [file dirname [info script]] ohp_lane.sdc]
