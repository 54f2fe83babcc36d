# ============================================================================
# report_timing.tcl : functional timing of one stage and corner
# ============================================================================

set lane_corner slow
if {[info exists ::env(LANE_CORNER)]} {
  set lane_corner $::env(LANE_CORNER)
}
source flow/lane/libraries.tcl

set stage  $::env(LANE_STAGE)
set out    $::env(LANE_OUT)
file mkdir $out

read_db $::env(LANE_RESULTS)/$stage.odb
# From the clock tree on, port budgets count from the built tree
if {[scan $stage %d] >= 4} {
  set ::clock_tree_built 1
}
read_sdc constraints/ohp_lane_func.sdc
source $platform/setRC.tcl

set spef $::env(LANE_RESULTS)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {[scan $stage %d] >= 4} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- per clock
proc group_figures {group delay} {
  set worst ""
  set total 0.0
  set paths [find_timing_paths -path_group $group -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq ""} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total [llength $paths]]
}

puts [format "%-12s %10s %12s %10s %10s" group setup_wns setup_tns endpoints hold_wns]
foreach group {core_clk rx_clk tx_clk} {
  lassign [group_figures $group max] wns tns count
  lassign [group_figures $group min] hold
  puts [format "%-12s %10.1f %12.1f %10d %10.1f" $group $wns $tns $count $hold]
}
report_wns
report_tns
report_worst_slack -min

# ---------------------------------------------------------------- paths
report_checks -path_delay max -group_path_count 5 -fields {fanout slew cap} -digits 1 > $out/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${stage}_limits.rpt

# ---------------------------------------------------------------- area
report_design_area
report_cell_usage > $out/${stage}_cells.rpt

# ---------------------------------------------------------------- flavours
# SLVT may take at most 28% of the cells. Taps, fill and decap cells do not
# count.
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr counts $flavour
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
puts [format "cells %d: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $counts R] / $cells}] \
  [expr {100.0 * [dict get $counts L] / $cells}] \
  [expr {100.0 * [dict get $counts SL] / $cells}]]
