# ============================================================================
# gray_report.tcl : delay and spread of every Gray pointer bus
# ============================================================================

# Each bit is timed from its source flop to the first stage of its
# synchronizer. The delay (at most 600 ps) leaves the clock latency out. The
# spread (at most 150 ps) is the latest arrival of any bit less the earliest
# of any other, with the source clock latency in.

set lane_corner $::env(LANE_CORNER)
source flow/lane/libraries.tcl

set stage $::env(LANE_STAGE)
read_db $::env(LANE_RESULTS)/$stage.odb
source $platform/setRC.tcl

# The three clocks get one period here, so that every arrival counts from a
# common launch edge at 0 and the crossings are timed as plain paths
foreach clock {core_clk rx_clk tx_clk} {
  create_clock -name $clock -period 1216.0 [get_ports $clock]
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set spef $::env(LANE_RESULTS)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {[scan $stage %d] >= 4} {
  set_propagated_clock [all_clocks]
}

set delay_bound  600.0
set spread_bound 150.0

proc clock_arrival {pin edge} {
  set value [get_property $pin arrival_${edge}_rise]
  if {$value eq "" || $value > 1e20 || $value < -1e20} {
    return 0.0
  }
  return $value
}

# ============================================================================
# Banks
# ============================================================================

set banks [dict create]
foreach pin [get_pins {*gray_sync.g_bit*.u_sync.stage1*/D}] {
  set name [get_full_name $pin]
  dict lappend banks [string range $name 0 [expr {[string first ".g_bit" $name] - 1}]] $pin
}

set failures 0
puts [format "%-40s %4s %10s %10s %10s" bank bits delay_ps spread_ps verdict]

dict for {bank pins} $banks {
  set worst_delay 0.0
  set latest  -1e30
  set earliest 1e30

  foreach pin $pins {
    set source ""
    foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 10 -endpoint_path_count 10] {
      if {[get_name [get_property $path startpoint_clock]] ne [get_name [get_property $path endpoint_clock]]} {
        set source [get_property $path startpoint]
        set late [get_property $path arrival]
        break
      }
    }
    if {$source eq ""} {
      puts "gray_report.tcl: no foreign source reaches [get_full_name $pin]"
      incr failures
      continue
    }

    set flop       [get_cells -of_objects $source]
    set clock      [get_pins -of_objects $flop -filter "name == CLK"]
    set early_path [lindex [find_timing_paths -from $flop -to $pin -path_delay min] 0]

    set worst_delay [expr {max($worst_delay, $late - [clock_arrival $clock max])}]
    set latest      [expr {max($latest, $late)}]
    set earliest    [expr {min($earliest, [get_property $early_path arrival])}]
  }

  set spread  [expr {$latest - $earliest}]
  set verdict pass
  if {$worst_delay > $delay_bound || $spread > $spread_bound} {
    set verdict FAIL
    incr failures
  }
  puts [format "%-40s %4d %10.1f %10.1f %10s" $bank [llength $pins] $worst_delay $spread $verdict]
}

if {[dict size $banks] == 0 || $failures > 0} {
  puts "gray_report.tcl: FAIL"
  exit 1
}
puts "gray_report.tcl: every Gray bus within ${delay_bound} ps and ${spread_bound} ps ($lane_corner corner)"
