# ============================================================================
# cell_limits.tcl : barred cells for steps that repair on their own
# ============================================================================

# The flow bars DONT_USE_CELLS only in placement and the clock tree step. The
# floorplan and global route steps also resize and buffer, so they read the
# same list here.
set_dont_use $::env(DONT_USE_CELLS)
