# ============================================================================
# ohp_lane.edits : edit naming a pin that the cell lacks
# ============================================================================

# NAND2x1 has pins A, B and Y. The round must stop at the check of this line
# with the database untouched.
connect _12595_ C _05536_
