# ============================================================================
# route_memory_nets.tcl : memory pin nets routed first at the top
# ============================================================================

# The memories' data pins stand 144 nm apart on M4 between the memory's own
# supply stripes, and 78 of the 208 lie 24 nm from a stripe. Routed with the
# other nets, wires that pass in front of the pins left end-of-line and
# spacing violations there that no later round moved (103 in top run 35).
# The router's -first_nets routes these nets first and lets them give way
# last.
set memory_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend memory_nets [$net getName]
    }
  }
}
set memory_nets [lsort -unique $memory_nets]
utl::info FLW 95 "[llength $memory_nets] memory pin nets are routed first"

# The flow's detailed route, the routed repair (route_repair.tcl) and the
# routed hold stage all take their router options from this variable
set ::env(DETAILED_ROUTE_ARGS) [list -first_nets $memory_nets -verbose 1 -drc_report_iter_step 5]
