kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeregfile_128x64 = 4.0
fakeram7_64x256 = 3.0
fakeram7_256x32 = 1.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.2160
uncertainty_ns = [0.008, 0.0365]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 1.2161
uncertainty_ns = [0.008, 0.0365]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "line_rx*"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "line_tx*"
modes = ["func"]
output_ns = [0.0, 0.490]

[[timing.port]]
name = "oduc_rx*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "oduc_tx*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_rx_words_pct"
min = 73.0

[[goal]]
figure = "bench_tx_words_pct"
min = 73.0

[[goal]]
figure = "bench_dropped_words"
max = 0

[[goal]]
figure = "die_area_um2"
max = 170440
