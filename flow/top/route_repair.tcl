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

# Setup and the limits are repaired on the routed wires, with each round
# routed and extracted again, by the hook that the tool settings name
source $::env(ROUTED_REPAIR_TCL)
set_case_analysis 0 [get_ports scan_en]

# Hold last, on the wires that stay
source [file join [file dirname [info script]] .. common routed_hold.tcl]

# The hold stage repairs the limits on the nets it changed before they are
# routed, on estimated wires, and 56 pins of top run 49 broke the slew
# limit at SS once routed. Setup and the limits are repaired once more on
# the extraction after it, by the same hook; its rounds are undone where
# they lose hold.
unset_case_analysis [get_ports scan_en]
source $::env(ROUTED_REPAIR_TCL)
set_case_analysis 0 [get_ports scan_en]
routed_hold_extract $::env(RESULTS_DIR)/5_2_route_final.spef
routed_hold_report final
