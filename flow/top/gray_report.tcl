# ============================================================================
# gray_report.tcl : delay and spread of the tx_pace Gray bus
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set stage    $::env(TOP_STAGE)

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
source $platform/setRC.tcl

# Both clocks get one period and one launch edge, so that the arrival of each
# bit at its first synchronizer stage counts from the same source edge
create_clock -name tx_clk   -period 1216.1 [get_ports tx_clk]
create_clock -name core_clk -period 1216.1 [get_ports core_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_timing_derate -early 0.95
set_timing_derate -late  1.05
estimate_parasitics -placement
if {[scan $stage %d] >= 4} {
  set_propagated_clock [all_clocks]
}

set delay_limit  600.0
set spread_limit 150.0

# ============================================================================
# Bits of each bank
# ============================================================================

set first_stages [get_pins -quiet {*.g_bit*.u_sync.stage1*/D}]
if {[llength $first_stages] == 0} {
  puts "gray_report: no Gray synchronizer bank found"
  exit 1
}

set failed 0
set banks {}
foreach pin $first_stages {
  set name [get_full_name $pin]
  set bank [string range $name 0 [expr {[string first ".g_bit" $name] - 1}]]
  set path [lindex [find_timing_paths -from [get_clocks tx_clk] -to $pin -path_delay max] 0]
  if {$path eq ""} {
    puts "gray_report: no tx_clk path reaches $name"
    set failed 1
    continue
  }
  set early_path [lindex [find_timing_paths -from [get_clocks tx_clk] -to $pin -path_delay min] 0]
  set source_clock [get_property [get_property $path startpoint] arrival_max_rise]
  dict lappend banks $bank [list [get_property $path arrival] [get_property $early_path arrival] \
                              [expr {[get_property $path arrival] - $source_clock}]]
}

puts [format "%-28s %4s %9s %10s %s" bank bits delay_ps spread_ps verdict]
dict for {bank bits} $banks {
  set delay  0.0
  set latest -1e30
  set earliest 1e30
  foreach bit $bits {
    lassign $bit late early data
    set delay    [expr {max($delay, $data)}]
    set latest   [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $early)}]
  }
  set spread [expr {$latest - $earliest}]
  set verdict pass
  if {$delay > $delay_limit || $spread > $spread_limit} {
    set verdict FAIL
    set failed 1
  }
  puts [format "%-28s %4d %9.1f %10.1f %s" $bank [llength $bits] $delay $spread $verdict]
}
exit $failed
