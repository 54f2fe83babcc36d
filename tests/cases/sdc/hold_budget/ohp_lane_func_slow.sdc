# ============================================================================
# ohp_lane_func_slow.sdc : lane functional constraints, one hold budget 20 ps short
# ============================================================================
# Written by make standalone-sdc-lane, then edited by hand: the -min budget of
# tx_srst_n and scan_in[2] is 0 ps in place of 20 ps. The tx_clk hold slack
# of the lane moves with it, so make standalone-sdc-check must fail here.

set_units -time ps -capacitance fF

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name rx_clk -period 1216.0 [get_ports rx_clk]
create_clock -name tx_clk -period 1216.1 [get_ports tx_clk]

# Setup uncertainty is 3% of each functional period
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]
set_clock_uncertainty -setup 36.5 [get_clocks rx_clk]
set_clock_uncertainty -hold 8.0 [get_clocks rx_clk]
set_clock_uncertainty -setup 36.5 [get_clocks tx_clk]
set_clock_uncertainty -hold 8.0 [get_clocks tx_clk]

# The port budgets count from register clock pins of the built tree, so
# every clock is propagated. Each clock's budgets refer to the register
# nearest its mean clock arrival with the parasitics named above:
#   core_clk   u_tx.u_buffer.g_entry[7].entry_data[116]$_DFF_P_/CLK
#   tx_clk     u_tx.u_buffer.read_bank_active$_SDFF_PP0_/CLK
set_propagated_clock [get_clocks {core_clk rx_clk tx_clk}]

# ============================================================================
# Test controls
# ============================================================================

# Functional mode holds scan off and the reset synchronizer in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================

# Every input is driven by a buffer of the top and every output sees one
# buffer input and its wire
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Budgets count from the mean clock arrival at the registers. The top keeps
# 55% of the core period on the system and register ports, and the line ports
# take the specification's budgets at the same share of the period in shift.

# ---------------------------------------------------------------- core_clk
set_input_delay -clock core_clk -reference_pin [get_pins {u_tx.u_buffer.g_entry[7].entry_data[116]$_DFF_P_/CLK}] -max 488.895 [get_ports {sys_tx_data* sys_tx_valid sys_tx_sof reg_req reg_write reg_addr* reg_wdata* core_srst_n scan_in[0]}]
set_input_delay -clock core_clk -reference_pin [get_pins {u_tx.u_buffer.g_entry[7].entry_data[116]$_DFF_P_/CLK}] -min 20.0 [get_ports {sys_tx_data* sys_tx_valid sys_tx_sof reg_req reg_write reg_addr* reg_wdata* core_srst_n scan_in[0]}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_tx.u_buffer.g_entry[7].entry_data[116]$_DFF_P_/CLK}] -max 488.895 [get_ports {sys_rx_data* sys_rx_valid sys_rx_sof sys_rx_inframe reg_ack reg_rdata* reg_irq oh_req scan_out[0]}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_tx.u_buffer.g_entry[7].entry_data[116]$_DFF_P_/CLK}] -min 0.0 [get_ports {sys_rx_data* sys_rx_valid sys_rx_sof sys_rx_inframe reg_ack reg_rdata* reg_irq oh_req scan_out[0]}]

# ---------------------------------------------------------------- rx_clk
# The top has no register on a receive clock, so its budgets on these ports
# count from the rx_clk pin. The lane's receive budgets count from that pin
# too, which makes hold repair delay the inputs by the lane's own receive
# tree. The top keeps 50 ps of the setup budget for its buffer and wire.
set_input_delay -clock rx_clk -max 600.0 [get_ports {line_rx_data* line_rx_valid}]
set_input_delay -clock rx_clk -min 0.0 [get_ports {line_rx_data* line_rx_valid}]

set_input_delay -clock rx_clk -max 668.8 [get_ports {scan_in[1]}]
set_input_delay -clock rx_clk -min 0.0 [get_ports {scan_in[1]}]

set_output_delay -clock rx_clk -max 668.8 [get_ports {scan_out[1]}]
set_output_delay -clock rx_clk -min 0.0 [get_ports {scan_out[1]}]

# ---------------------------------------------------------------- tx_clk
set_output_delay -clock tx_clk -reference_pin [get_pins {u_tx.u_buffer.read_bank_active$_SDFF_PP0_/CLK}] -max 490.0 [get_ports {line_tx_data* line_tx_valid}]
set_output_delay -clock tx_clk -reference_pin [get_pins {u_tx.u_buffer.read_bank_active$_SDFF_PP0_/CLK}] -min 0.0 [get_ports {line_tx_data* line_tx_valid}]

set_input_delay -clock tx_clk -reference_pin [get_pins {u_tx.u_buffer.read_bank_active$_SDFF_PP0_/CLK}] -max 668.855 [get_ports {tx_srst_n scan_in[2]}]
set_input_delay -clock tx_clk -reference_pin [get_pins {u_tx.u_buffer.read_bank_active$_SDFF_PP0_/CLK}] -min 0.0 [get_ports {tx_srst_n scan_in[2]}]
set_output_delay -clock tx_clk -reference_pin [get_pins {u_tx.u_buffer.read_bank_active$_SDFF_PP0_/CLK}] -max 668.855 [get_ports {scan_out[2]}]
set_output_delay -clock tx_clk -reference_pin [get_pins {u_tx.u_buffer.read_bank_active$_SDFF_PP0_/CLK}] -min 0.0 [get_ports {scan_out[2]}]

# ---------------------------------------------------------------- receive reset
# rx_rst_n is asserted asynchronously and released through the lane's own
# reset synchronizer, so it is bounded to one receive period and has no hold
set_max_delay 1216.0 -ignore_clock_latency -from [get_ports rx_rst_n]
# Asynchronous assertion, so hold has no meaning
set_false_path -hold -from [get_ports rx_rst_n]

# ============================================================================
# Clock domain crossings
# ============================================================================

# Every crossing passes a two-flop synchronizer or a Gray pointer bank. The
# pointer bound of 600 ps from source flop to first stage is applied to every
# crossing path, clock latency aside.

# Receive write pointer, receive words and receive reset into core_clk
set_max_delay 600.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# Receive read pointer and core reset into rx_clk
set_max_delay 600.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Transmit write pointer, transmit words and core reset into tx_clk
set_max_delay 600.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# Transmit read pointer and transmit reset into core_clk
set_max_delay 600.0 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
