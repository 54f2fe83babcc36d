# ============================================================================
# functional.tcl : functional ECO round with new cells
# ============================================================================

set eco_dir [file dirname [info script]]
source $eco_dir/load.tcl
set edits [eco::read_edits $::env(ECO_EDITS) 1]
eco::slack_table before

# Edits inside an incremental global route
remove_fillers
global_route -start_incremental
set block  [ord::get_db_block]
set status [dict create]
foreach inst [$block getInsts] {
  dict set status $inst [$inst getPlacementStatus]
}
set added [eco::apply $edits]

# Only the new cells are legalized. Every other cell is locked around the
# placer and then given back its own status, fixed taps included.
dict for {inst placement} $status {
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}
utl::info FLW 86 "[llength $added] new cells placed"

eco::clear_wires
global_route -end_incremental

detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

source $eco_dir/write.tcl
