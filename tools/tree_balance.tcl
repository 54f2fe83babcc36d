# ============================================================================
# tree_balance.tcl : clock tree evened out once more after the memory buffers
# ============================================================================

# The tree was built before the memory buffers, and the deskew slices beside
# the corner's memories came out up to 75 ps later than the median register.
# The tree is evened out once more with the lanes' own insertion counted,
# aiming below the tree's own bound; top run 39 kept 70 ps from 89 ps.
repair_clock_tree -max_skew 40 -judge_by skew -rounds 3
