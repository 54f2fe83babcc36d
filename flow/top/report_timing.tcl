# ============================================================================
# report_timing.tcl : timing of one top stage, slow corner
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set stage    $::env(TOP_STAGE)
set out      $::env(TOP_OUT)
file mkdir $out

# Standard cells first, because the first library sets the time unit
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
  }
}
foreach memory {fakeregfile_128x64 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_liberty $::env(LANE_VIEWS)/ohp_lane_slow.lib

read_db $::env(TOP_RESULTS)/$stage.odb

# From the clock tree on, port budgets count from the built tree
if {[scan $stage %d] >= 4} {
  set ::clock_tree_built 1
}
read_sdc constraints/hochtor_ohp_func.sdc
source $platform/setRC.tcl
if {[scan $stage %d] >= 4} {
  set_propagated_clock [all_clocks]
}

set spef $::env(TOP_RESULTS)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ============================================================================
# Slack per clock
# ============================================================================

proc group_figures { group delay } {
  set worst ""
  set total 0.0
  set paths [find_timing_paths -path_group $group -path_delay $delay \
               -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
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

set groups {core_clk tx_clk apb_clk rx_clk0 rx_clk7}
puts [format "%-10s %10s %12s %10s %10s" group setup_wns setup_tns endpoints hold_wns]
foreach group $groups {
  lassign [group_figures $group max] wns tns count
  lassign [group_figures $group min] hold
  puts [format "%-10s %10.1f %12.1f %10d %10.1f" $group $wns $tns $count $hold]
}

# ============================================================================
# Worst paths
# ============================================================================

# Levels count the cells a path passes; wire is the delay of the nets alone
proc path_summary { path } {
  set levels 0
  set wire   0.0
  set last_arrival ""
  set last_was_output 0
  foreach point [get_property $path points] {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    set is_input [expr {[get_property $pin direction] eq "input"}]
    if {$last_arrival ne "" && $is_input && $last_was_output} {
      set wire [expr {$wire + $arrival - $last_arrival}]
    }
    if {!$is_input && ![get_property $pin is_port]} {
      incr levels
    }
    set last_was_output [expr {!$is_input}]
    set last_arrival $arrival
  }
  return [list $levels $wire]
}

puts ""
puts [format "%-9s %8s %6s %7s  %s" clock slack levels wire "start -> end"]
foreach group {core_clk tx_clk} {
  foreach path [find_timing_paths -path_group $group -path_delay max -group_path_count 10 \
                  -endpoint_path_count 1 -sort_by_slack] {
    lassign [path_summary $path] levels wire
    puts [format "%-9s %8.1f %6d %7.1f  %s -> %s" $group [get_property $path slack] $levels $wire \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# ============================================================================
# Reports
# ============================================================================

report_checks -path_delay max -group_path_count 5 -fields {fanout slew cap} -digits 1 > $out/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${stage}_limits.rpt
report_design_area
