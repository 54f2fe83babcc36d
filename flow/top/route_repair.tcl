# ============================================================================
# route_repair.tcl : limits and timing on the routed top's own parasitics
# ============================================================================

# Repair meets the slew limit on estimated wires. On the extracted wires of
# run 19, 44 pins still broke the 320 ps limit at SS (hold buffer inputs and
# scan enables of the deskew clock gates), so the routed design is repaired
# on its own parasitics and routed and extracted again.
set ::clock_tree_built 1
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin 20 -cap_margin 20]
