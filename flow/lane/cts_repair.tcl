# ============================================================================
# cts_repair.tcl : port budgets on the built tree, then repair
# ============================================================================

# The port budgets count from the mean clock arrival at the registers, which
# only exists once the tree is built, so the constraints are read again here
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Every signal port that placement gave a buffer keeps it. In lane run 16
# the repair here put an inverter of its own on rx_rst_n and joined the port
# to two reset pins, which sign-off refuses for a port. Supply nets stay
# free, so the fill cells join them later, and a port that meets a flop
# directly (the top's scan inputs) stays free for hold repair.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}

repair_timing_helper -setup
detailed_placement
check_placement -verbose
