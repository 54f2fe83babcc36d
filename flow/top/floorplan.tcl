# ============================================================================
# floorplan.tcl : macro and pin placement of the top
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
source $flow_dir/rows.tcl
