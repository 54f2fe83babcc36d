# ============================================================================
# abstract.tcl : lane LEF and one corner's Liberty view
# ============================================================================

set lane_corner $::env(LANE_CORNER)
source flow/lane/libraries.tcl

set stage $::env(LANE_STAGE)
set out   $::env(LANE_OUT)

read_db $::env(LANE_RESULTS)/$stage.odb
# From the clock tree on, port budgets count from the built tree
if {[scan $stage %d] >= 4} {
  set ::clock_tree_built 1
}
read_sdc constraints/ohp_lane_abstract.sdc
source $platform/setRC.tcl

set spef $::env(LANE_RESULTS)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Stages from the clock tree on time the built tree
if {[scan $stage %d] >= 4} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name ohp_lane_$lane_corner -cell_name ohp_lane $out/ohp_lane_$lane_corner.lib

# Shapes as they are, the M6 straps among them, rather than whole layers.
# The M6 band blockages only keep the lane's own signals out, so they are
# removed before the abstract is written. This session saves no database.
if {$lane_corner eq "slow"} {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $out/ohp_lane.lef
}
