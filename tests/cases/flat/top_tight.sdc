# ============================================================================
# top_tight.sdc : test top that fails setup and hold
# ============================================================================

create_clock -name core_clk -period 60 [get_ports core_clk]
create_clock -name rx_clk0  -period 1000 [get_ports rx_clk0]
create_clock -name rx_clk1  -period 1000 [get_ports rx_clk1]
set_clock_uncertainty -hold 500.0 [all_clocks]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_input_delay  -clock rx_clk0  200.0 [get_ports d0]
set_input_delay  -clock rx_clk1  200.0 [get_ports d1]
set_output_delay -clock core_clk 100.0 [get_ports {q0 q1 qt}]

# The lanes' receive flops reach core_clk through a synchronizer stage
foreach lane {0 1} {
  set_max_delay 600.0 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
}
