# ============================================================================
# write_netlist.tcl : logic netlist of one stage, without physical cells
# ============================================================================

read_db $::env(ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
