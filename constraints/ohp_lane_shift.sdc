# ============================================================================
# ohp_lane_shift.sdc : lane partition, scan shift mode
# ============================================================================

set lane_mode shift
source [file join [file dirname [info script]] ohp_lane.sdc]
