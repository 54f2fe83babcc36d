# ============================================================================
# hochtor_ohp_func.sdc : functional mode constraints of the top
# ============================================================================
# Units are ps and fF.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 888.9  [get_ports core_clk]
create_clock -name tx_clk   -period 1216.1 [get_ports tx_clk]
create_clock -name apb_clk  -period 10000  [get_ports apb_clk]
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name rx_clk$lane -period 1216.0 [get_ports rx_clk$lane]
}

set_clock_uncertainty -setup 26.7  [get_clocks core_clk]
set_clock_uncertainty -setup 36.5  [get_clocks {tx_clk rx_clk*}]
set_clock_uncertainty -setup 300.0 [get_clocks apb_clk]
set_clock_uncertainty -hold  8.0   [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

# The block's own timing views are written without the driving cell, which
# the timer would count into every arc of the view
if {![info exists top_views] || !$top_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memories have a typical view only, so they carry 10% in place of 5%
set memory_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late  -cell_delay 1.10 $memory_cells

# ============================================================================
# Port budgets, counted from the mean clock arrival at the registers
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set tx_outside   [at_mean_arrival tx_clk]
set apb_outside  [at_mean_arrival apb_clk]

# ---------------------------------------------------------------- ODUCn receive
set oduc_rx_out [get_ports {oduc_rx_data* oduc_rx_valid oduc_rx_sof}]
set_output_delay {*}$core_outside -max 400.0 $oduc_rx_out
set_output_delay {*}$core_outside -min 0.0   $oduc_rx_out
set_input_delay  {*}$core_outside -max 445.0 [get_ports oduc_rx_ready]
set_input_delay  {*}$core_outside -min 0.0   [get_ports oduc_rx_ready]

# ---------------------------------------------------------------- ODUCn transmit
set oduc_tx_in [get_ports {oduc_tx_data* oduc_tx_valid oduc_tx_sof}]
set_input_delay  {*}$core_outside -max 445.0 $oduc_tx_in
set_input_delay  {*}$core_outside -min 0.0   $oduc_tx_in
set_output_delay {*}$core_outside -max 400.0 [get_ports oduc_tx_ready]
set_output_delay {*}$core_outside -min 0.0   [get_ports oduc_tx_ready]

# ---------------------------------------------------------------- line receive
# No register of the top runs on a receive clock, so the receive budgets
# count from the rx_clk pin, as the lane's do. Flat timing then reads them
# the same way as this level, where the lanes are views.
foreach lane {0 1 2 3 4 5 6 7} {
  set rx_outside [list -clock rx_clk$lane]
  set line_rx_in [get_ports "line_rx${lane}_data* line_rx${lane}_valid"]
  set_input_delay {*}$rx_outside -max 550.0 $line_rx_in
  set_input_delay {*}$rx_outside -min 0.0   $line_rx_in
}

# ---------------------------------------------------------------- line transmit
set line_tx_out [get_ports {line_tx*_data* line_tx*_valid}]
set_output_delay {*}$tx_outside -max 490.0 $line_tx_out
set_output_delay {*}$tx_outside -min 0.0   $line_tx_out

# ---------------------------------------------------------------- APB and interrupt
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay  {*}$apb_outside -max 4000.0 $apb_in
set_input_delay  {*}$apb_outside -min 0.0    $apb_in
set_output_delay {*}$apb_outside -max 4000.0 $apb_out
set_output_delay {*}$apb_outside -min 0.0    $apb_out

# ---------------------------------------------------------------- scan ports
# Chain 3k+j is lane k's chain j (core, rx, tx), then top core, tx and apb
for {set chain 0} {$chain < 27} {incr chain} {
  set lane [expr {$chain / 3}]
  switch [expr {$chain < 24 ? $chain % 3 : $chain}] {
    0 - 24  { set chain_clock core_clk }
    1       { set chain_clock rx_clk$lane }
    2 - 25  { set chain_clock tx_clk }
    26      { set chain_clock apb_clk }
  }
  if {[string match rx_clk* $chain_clock]} {
    set chain_outside [list -clock $chain_clock]
  } else {
    set chain_outside [at_mean_arrival $chain_clock]
  }
  set_input_delay  {*}$chain_outside -max 200.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$chain_outside -min 0.0   [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_outside -max 200.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_outside -min 0.0   [get_ports "scan_out\[$chain\]"]
}

# ============================================================================
# Asynchronous reset assertion
# ============================================================================

# Reset ports assert asynchronously and are released through a synchronizer in
# their own domain, so they get no clock. The bound keeps assertion within one
# period of that domain.
set_max_delay -ignore_clock_latency 888.9  -from [get_ports core_rst_n]
# Transmit reset, one tx_clk period
set_max_delay -ignore_clock_latency 1216.1 -from [get_ports tx_rst_n]
# APB reset, one apb_clk period
set_max_delay -ignore_clock_latency 10000  -from [get_ports apb_rst_n]
# Receive resets, one rx_clk period
set_max_delay -ignore_clock_latency 1216.0 -from [get_ports rx_rst_n*]

# Assertion has no hold requirement, because release is synchronized
set_false_path -hold -from [get_ports {core_rst_n tx_rst_n apb_rst_n rx_rst_n*}]

# ============================================================================
# Clock domain crossings
# ============================================================================

# APB requests reach core_clk through a handshake on two-flop synchronizers.
# Request fields are held until the acknowledge returns, so one core period
# bounds every bit.
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Responses, lane interrupts and the core side's reset handshake flags return
# to apb_clk the same way
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks core_clk] -to [get_clocks apb_clk]

# The core reset enters tx_clk at the transmit reset's capture flops
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks core_clk] -to [get_clocks tx_clk]

# The tx_pace Gray count is the only bus from tx_clk to core_clk. Its limit is
# 600 ps from source flop to first synchronizer flop. The source register and
# the synchronizer bank are placed together to hold the spread under 150 ps.
set_max_delay -ignore_clock_latency 600.0 -from [get_clocks tx_clk] -to [get_clocks core_clk]

# Synchronizers resolve what arrives early, so crossings have no hold check
set_false_path -hold -from [get_clocks apb_clk]  -to [get_clocks core_clk]
# No hold check into apb_clk and tx_clk synchronizers
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {apb_clk tx_clk}]
# No hold check into the tx_pace Gray bank
set_false_path -hold -from [get_clocks tx_clk]   -to [get_clocks core_clk]
