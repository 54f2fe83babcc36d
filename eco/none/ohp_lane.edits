# ============================================================================
# ohp_lane.edits : lane edits of the null ECO, none
# ============================================================================
