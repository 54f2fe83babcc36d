# ============================================================================
# ohp_lane.sdc : lane partition constraints common to every mode
# ============================================================================

# The mode files set lane_mode before they source this file. Without it the
# file serves layout, with scan_en and test_mode left free so that shift paths
# are repaired for hold as well.
if {![info exists lane_mode]} {
  set lane_mode layout
}

# ============================================================================
# Clocks
# ============================================================================

if {$lane_mode eq "shift"} {
  set core_period    10000.0
  set rx_period      10000.0
  set tx_period      10000.0
  set setup_margin   300.0
} else {
  set core_period    888.9
  set rx_period      1216.0
  set tx_period      1216.1
}
set hold_margin      8.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk   -period $rx_period   [get_ports rx_clk]
create_clock -name tx_clk   -period $tx_period   [get_ports tx_clk]

# Setup uncertainty is 3% of each functional period
foreach {clock period} [list core_clk $core_period rx_clk $rx_period tx_clk $tx_period] {
  if {$lane_mode eq "shift"} {
    set_clock_uncertainty -setup $setup_margin [get_clocks $clock]
  } else {
    set_clock_uncertainty -setup [format %.1f [expr {0.03 * $period}]] [get_clocks $clock]
  }
  set_clock_uncertainty -hold $hold_margin [get_clocks $clock]
}

# ============================================================================
# Test controls
# ============================================================================

# Functional mode holds scan off and the reset synchronizer in use
if {$lane_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Shift mode selects the scan inputs of every flop and bypasses the reset
# synchronizer, as the tester holds them during the whole shift
if {$lane_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Drivers and loads
# ============================================================================

# Every input is driven by a buffer of the top and every output sees one
# buffer input and its wire
if {$lane_mode ne "abstract"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Budgets count from the mean clock arrival at the registers. The top keeps
# 55% of the core period on the system and register ports, and the line ports
# take the specification's budgets at the same share of the period in shift.
source /opt/signoff/sdc.tcl

set system_share     0.55
set line_rx_share    [expr {550.0 / 1216.0}]
set line_tx_share    [expr {490.0 / 1216.1}]
set input_hold       20.0
set output_hold      0.0

# ---------------------------------------------------------------- core_clk
set outside [at_mean_arrival core_clk]
set budget  [expr {$system_share * $core_period}]

set core_inputs  [get_ports {sys_tx_data* sys_tx_valid sys_tx_sof reg_req reg_write reg_addr* reg_wdata* core_srst_n scan_in[0]}]
set core_outputs [get_ports {sys_rx_data* sys_rx_valid sys_rx_sof sys_rx_inframe reg_ack reg_rdata* reg_irq oh_req scan_out[0]}]

set_input_delay  {*}$outside -max $budget      $core_inputs
set_input_delay  {*}$outside -min $input_hold  $core_inputs
set_output_delay {*}$outside -max $budget      $core_outputs
set_output_delay {*}$outside -min $output_hold $core_outputs

# ---------------------------------------------------------------- rx_clk
# The top has no register on a receive clock, so its budgets on these ports
# count from the rx_clk pin. The lane's receive budgets count from that pin
# too, which makes hold repair delay the inputs by the lane's own receive
# tree. The top keeps 50 ps of the setup budget for its buffer and wire.
set top_line_wire 50.0
set budget [expr {$line_rx_share * $rx_period + $top_line_wire}]

set rx_inputs [get_ports {line_rx_data* line_rx_valid}]
set_input_delay -clock rx_clk -max $budget $rx_inputs
set_input_delay -clock rx_clk -min 0.0     $rx_inputs

set budget [expr {$system_share * $rx_period}]
set_input_delay -clock rx_clk -max $budget [get_ports {scan_in[1]}]
set_input_delay -clock rx_clk -min 0.0     [get_ports {scan_in[1]}]

set_output_delay -clock rx_clk -max $budget      [get_ports {scan_out[1]}]
set_output_delay -clock rx_clk -min $output_hold [get_ports {scan_out[1]}]

# ---------------------------------------------------------------- tx_clk
set outside [at_mean_arrival tx_clk]
set budget  [expr {$line_tx_share * $tx_period}]

set tx_outputs [get_ports {line_tx_data* line_tx_valid}]
set_output_delay {*}$outside -max $budget      $tx_outputs
set_output_delay {*}$outside -min $output_hold $tx_outputs

set budget [expr {$system_share * $tx_period}]
set_input_delay  {*}$outside -max $budget      [get_ports {tx_srst_n scan_in[2]}]
set_input_delay  {*}$outside -min $input_hold  [get_ports {tx_srst_n scan_in[2]}]
set_output_delay {*}$outside -max $budget      [get_ports {scan_out[2]}]
set_output_delay {*}$outside -min $output_hold [get_ports {scan_out[2]}]

# ---------------------------------------------------------------- scan controls
# Free in layout only, where they stand still during a shift. They take a
# short budget on core_clk, and their paths into rx_clk and tx_clk flops fall
# under the crossing bounds below.
if {$lane_mode in {layout abstract}} {
  set control_share 0.10
  set controls      [get_ports {scan_en test_mode}]
  set outside       [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max [expr {$control_share * $core_period}] $controls
  set_input_delay {*}$outside -min $input_hold $controls
}

# ---------------------------------------------------------------- receive reset
# rx_rst_n is asserted asynchronously and released through the lane's own
# reset synchronizer, so it is bounded to one receive period and has no hold
set_max_delay $rx_period -ignore_clock_latency -from [get_ports rx_rst_n]
# Asynchronous assertion, so hold has no meaning
set_false_path -hold -from [get_ports rx_rst_n]

# ============================================================================
# Clock domain crossings
# ============================================================================

# Every crossing passes a two-flop synchronizer or a Gray pointer bank. The
# pointer bound of 600 ps from source flop to first stage is applied to every
# crossing path, clock latency aside.
set crossing_bound 600.0

# Receive write pointer, receive words and receive reset into core_clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# Receive read pointer and core reset into rx_clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Transmit write pointer, transmit words and core reset into tx_clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# Transmit read pointer and transmit reset into core_clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# ---------------------------------------------------------------- Gray spread
# The bits of a Gray pointer must reach their first stages within 150 ps of
# each other. OpenSTA has no skew constraint on data, so in layout every pair
# of bits gets a data check both ways with a setup of -150 ps, which lets
# repair close the spread. The sign-off modes leave these checks out, since
# the reset gate in front of each first stage would make them timed paths
# between the clocks. The Gray bus report measures the spread there.
if {$lane_mode eq "layout"} {
  set first_stages [get_pins -quiet {*gray_sync.g_bit*.u_sync.stage1*/D}]
  if {[llength $first_stages] == 0} {
    error "ohp_lane.sdc: no Gray pointer synchronizer found"
  }
  set banks [dict create]
  foreach pin $first_stages {
    set name [get_full_name $pin]
    dict lappend banks [string range $name 0 [string first ".g_bit" $name]] $pin
  }
  dict for {bank pins} $banks {
    foreach early $pins {
      foreach late $pins {
        if {$early ne $late} {
          set_data_check -from $early -to $late -setup -150.0
        }
      }
    }
  }
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
