# ============================================================================
# abstract.tcl : top LEF and one corner's Liberty view
# ============================================================================

set corner   $::env(TOP_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set out      $::env(TOP_OUT)
file mkdir $out

# ---------------------------------------------------------------- libraries of one corner
set corner_code [dict get {slow SS typical TT fast FF} $corner]
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach flavour {RVT LVT SLVT} {
  dict for {group release} $releases {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner_code}_nldm_$release
  }
}
foreach memory {fakeregfile_128x64 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_liberty $::env(LANE_VIEWS)/ohp_lane_$corner.lib

# ---------------------------------------------------------------- final layout
read_db $::env(TOP_RESULTS)/6_final.odb
set ::clock_tree_built 1
set top_views 1
read_sdc constraints/hochtor_ohp_func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(TOP_RESULTS)/6_final.spef

write_timing_model -library_name hochtor_ohp_$corner -cell_name hochtor_ohp $out/hochtor_ohp_$corner.lib

# The LEF is written once, in the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/hochtor_ohp.lef
}
