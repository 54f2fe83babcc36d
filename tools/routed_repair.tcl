# ============================================================================
# routed_repair.tcl : setup and limits repaired on the routed top's extraction
# ============================================================================

# Setup is repaired to 30 ps on the top's own extraction, and each round's
# routes take the detailed route's options, which route the memory pin nets
# first. Without them the rounds of top run 35 left shorts at those pins.
repair_routed_timing -skip_hold -setup_margin 30 -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin 20 -cap_margin 20] -route_args $::env(DETAILED_ROUTE_ARGS)
