# ============================================================================
# route_repair.tcl : limits and timing on the routed top's own parasitics
# ============================================================================

# Repair meets the slew limit on estimated wires. On the extracted wires of
# run 19, 44 pins still broke the 320 ps limit at SS (hold buffer inputs and
# scan enables of the deskew clock gates), so the routed design is repaired
# on its own parasitics and routed and extracted again.
set ::clock_tree_built 1

# The functional constraints hold scan_en at 0, and the timer gives a
# constant net no slew, so repair left the scan enable tree alone (41 pins
# over the limit in run 20). The case is lifted for this repair. Hold on the
# scan paths is left to the earlier repairs and met in shift mode.
unset_case_analysis [get_ports scan_en]

# This repair calls repair_design only where a limit is broken on its own
# extraction, which read these nets up to 7% faster than sign-off, so it
# works to a slew limit of 270 ps here. Sign-off keeps the libraries' limit.
set_max_transition 270 [current_design]

# Setup is repaired to 30 ps. The deskew skid clock gates, which
# oduc_rx_ready enables, are clocked about 170 ps ahead of the registers, so
# the ready input has about 160 ps to reach them. In top run 25 that path
# kept +6.7 ps at sign-off and -1.7 ps in flat timing, where the mean
# arrival that the input budget counts from includes the lanes' registers.
# Its routes take the detailed route's options, which route the memory pin
# nets first. Without them the rounds of top run 35 left shorts at those pins.
repair_routed_timing -skip_hold -setup_margin 30 -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin 20 -cap_margin 20] -route_args $::env(DETAILED_ROUTE_ARGS)
set_case_analysis 0 [get_ports scan_en]

# Hold last, on the wires that stay
source [file join [file dirname [info script]] .. common routed_hold.tcl]
