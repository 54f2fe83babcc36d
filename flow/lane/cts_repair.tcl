# ============================================================================
# cts_repair.tcl : port budgets on the built tree, then repair
# ============================================================================

# The port budgets count from the mean clock arrival at the registers, which
# only exists once the tree is built, so the constraints are read again here
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Every port keeps the buffer that placement gave it. In lane run 16 the
# repair here put an inverter of its own on rx_rst_n and joined the port to
# two reset pins, which sign-off refuses for a port.
set_dont_touch [get_nets -of_objects [get_ports *]]

repair_timing_helper -setup
detailed_placement
check_placement -verbose
