# ============================================================================
# load.tcl : released database with its timing, for an ECO round
# ============================================================================

source [file dirname [info script]]/edits.tcl

# Libraries by corner
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# Database, constraints and parasitics. The flow extracts with one set of RC
# rules, so its parasitics serve both corners, as at sign-off.
read_db $::env(ECO_START)/6_final.odb
read_sdc $::env(ECO_START)/6_final.sdc
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START)/6_final.spef
}

# Routing layers of the level's flow
source $::env(FASTROUTE_TCL)

proc eco::slack_table { title } {
  utl::info FLW 83 [format "%-8s %-6s %10s %10s" $title corner setup_ns hold_ns]
  foreach corner {slow fast} {
    utl::info FLW 84 [format "%-8s %-6s %10.4f %10.4f" $title $corner \
      [expr {[worst_slack -max -corner $corner] / 1000.0}] [expr {[worst_slack -min -corner $corner] / 1000.0}]]
  }
}
