# ============================================================================
# write.tcl : fill, checks and results of an ECO round
# ============================================================================

set out   $::env(ECO_RESULTS)
set block [ord::get_db_block]
file mkdir $out

# Route checks
set drc_report $::env(ECO_REPORTS)/eco_route_drc.rpt
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  utl::error FLW 85 "the router left violations, listed in $drc_report"
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 87 "[llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Database, then DEF without the routing obstructions, as the flow writes them
write_db $out/6_final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/6_final.v

# Extraction and timing of the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}
eco::slack_table after
