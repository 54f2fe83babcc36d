# ============================================================================
# hochtor_ohp_shift.sdc : scan shift mode constraints of the top
# ============================================================================
# Units are ps and fF.

# ============================================================================
# Clocks
# ============================================================================

# Every clock shifts at 100 MHz from its own port
set shift_clocks {core_clk tx_clk apb_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 rx_clk4 rx_clk5 rx_clk6 rx_clk7}
foreach clock $shift_clocks {
  create_clock -name $clock -period 10000 [get_ports $clock]
}

set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold  8.0   [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Shift with every clock gate open
set_case_analysis 1 [get_ports scan_en]
# Every reset taken from its port
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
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
# Port budgets, 20% of the shift period each way
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set tx_outside   [at_mean_arrival tx_clk]
set apb_outside  [at_mean_arrival apb_clk]

# ---------------------------------------------------------------- core_clk ports
set core_in  [get_ports {oduc_tx_data* oduc_tx_valid oduc_tx_sof oduc_rx_ready core_rst_n}]
set core_out [get_ports {oduc_rx_data* oduc_rx_valid oduc_rx_sof oduc_tx_ready}]
set_input_delay  {*}$core_outside -max 2000.0 $core_in
set_input_delay  {*}$core_outside -min 0.0    $core_in
set_output_delay {*}$core_outside -max 2000.0 $core_out
set_output_delay {*}$core_outside -min 0.0    $core_out

# ---------------------------------------------------------------- rx_clk ports
# Receive ports count from the rx_clk pin, as in the functional mode
foreach lane {0 1 2 3 4 5 6 7} {
  set rx_outside [list -clock rx_clk$lane]
  set rx_in [get_ports "line_rx${lane}_data* line_rx${lane}_valid"]
  set_input_delay {*}$rx_outside -max 2000.0 $rx_in
  set_input_delay {*}$rx_outside -min 0.0    $rx_in
}

# ---------------------------------------------------------------- tx_clk ports
set tx_out [get_ports {line_tx*_data* line_tx*_valid}]
set_input_delay  {*}$tx_outside -max 2000.0 [get_ports tx_rst_n]
set_input_delay  {*}$tx_outside -min 0.0    [get_ports tx_rst_n]
set_output_delay {*}$tx_outside -max 2000.0 $tx_out
set_output_delay {*}$tx_outside -min 0.0    $tx_out

# ---------------------------------------------------------------- apb_clk ports
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* apb_rst_n}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay  {*}$apb_outside -max 2000.0 $apb_in
set_input_delay  {*}$apb_outside -min 0.0    $apb_in
set_output_delay {*}$apb_outside -max 2000.0 $apb_out
set_output_delay {*}$apb_outside -min 0.0    $apb_out

# ---------------------------------------------------------------- scan chains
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
  set_input_delay  {*}$chain_outside -max 2000.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$chain_outside -min 0.0    [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_outside -max 2000.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_outside -min 0.0    [get_ports "scan_out\[$chain\]"]
}

# ============================================================================
# Clock domain crossings
# ============================================================================

# The crossing paths stay in the netlist during shift. They keep the
# functional bounds, because the wires are the same in both modes.
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks apb_clk]  -to [get_clocks core_clk]
# Responses, interrupt and the core side's reset handshake flags into apb_clk
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Core reset into tx_clk
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks core_clk] -to [get_clocks tx_clk]

# The tx_pace Gray count keeps its 600 ps limit in every mode
set_max_delay -ignore_clock_latency 600.0 -from [get_clocks tx_clk] -to [get_clocks core_clk]

# The receive resets are asynchronous in every mode, as the lanes take them
# (their own constraints bound them and give them no hold check)
set_max_delay -ignore_clock_latency 10000.0 -from [get_ports rx_rst_n*]
# Receive reset assertion has no hold requirement
set_false_path -hold -from [get_ports rx_rst_n*]

# Test mode bypasses the reset synchronizers, so their capture flops drive
# nothing during shift, and their removal check has no meaning
set_false_path -hold -to [get_pins {u_reset_ctrl.u_*_sync.capture*/RESETN}]

# Synchronizers resolve what arrives early, so crossings have no hold check
set_false_path -hold -from [get_clocks apb_clk]  -to [get_clocks core_clk]
# No hold check into apb_clk and tx_clk synchronizers
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {apb_clk tx_clk}]
# No hold check into the tx_pace Gray bank
set_false_path -hold -from [get_clocks tx_clk]   -to [get_clocks core_clk]
