# ============================================================================
# metal.tcl : metal-only ECO round on spare cells
# ============================================================================

set eco_dir [file dirname [info script]]
source $eco_dir/load.tcl
set edits [eco::read_edits $::env(ECO_EDITS) 0]
eco::slack_table before

# Edits inside an incremental global route
remove_fillers
global_route -start_incremental
eco::apply $edits
eco::clear_wires
global_route -end_incremental

detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

source $eco_dir/write.tcl
