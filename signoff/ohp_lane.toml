# ============================================================================
# ohp_lane.toml : sign-off configuration of the lane partition
# ============================================================================

include = "signoff/ohp_lane.limits.toml"
design  = "designs/ohp_lane.json"

# make signoff runs the lane's sign-off beside the top's layout, where one
# gate-level trace run met the time-out of a lone run and was stopped
patience = 2

[files]
synth = "build/flow_lane/synth/ohp_lane.v"
def   = "build/flow_lane/results/asap7/ohp_lane/base/6_final.def"
gds   = "build/flow_lane/results/asap7/ohp_lane/base/6_final.gds"

# ---------------------------------------------------------------- committed views
# make lane-views and make standalone-sdc-lane build these, and make views
# commits them
[[rebuilt]]
committed = "views/ohp_lane/ohp_lane.lef"
built     = "build/views/ohp_lane/ohp_lane.lef"

[[rebuilt]]
committed = "views/ohp_lane/ohp_lane_slow.lib"
built     = "build/views/ohp_lane/ohp_lane_slow.lib"

[[rebuilt]]
committed = "views/ohp_lane/ohp_lane_typical.lib"
built     = "build/views/ohp_lane/ohp_lane_typical.lib"

[[rebuilt]]
committed = "views/ohp_lane/ohp_lane_fast.lib"
built     = "build/views/ohp_lane/ohp_lane_fast.lib"

[[rebuilt]]
committed = "views/constraints/ohp_lane_func_slow.sdc"
built     = "build/views/constraints/ohp_lane_func_slow.sdc"

[[rebuilt]]
committed = "views/constraints/ohp_lane_func_fast.sdc"
built     = "build/views/constraints/ohp_lane_func_fast.sdc"

[[rebuilt]]
committed = "views/constraints/ohp_lane_shift_slow.sdc"
built     = "build/views/constraints/ohp_lane_shift_slow.sdc"

[[rebuilt]]
committed = "views/constraints/ohp_lane_shift_fast.sdc"
built     = "build/views/constraints/ohp_lane_shift_fast.sdc"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/ohp_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ohp_lane_shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The lane's own budgets, derived in the specification, section 8: the lane
# keeps at most 45% of the core period on its system and register ports, so
# the top has at least 55% on the long paths; line ports take the top's
# budgets; shift mode leaves half the 10 ns period outside. The receive
# ports count from the rx_clk pin, since the top has no register on that
# clock to take a mean arrival from.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "line_rx*"
modes = ["func"]
input_ns = [0.0, 0.600]
against = "pin"

[[timing.port]]
name = "line_tx*"
modes = ["func"]
output_ns = [0.0, 0.490]

[[timing.port]]
name = "sys_tx*"
modes = ["func"]
input_ns = [0.02, 0.4889]

[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.02, 0.4889]

[[timing.port]]
name = "reg_write"
modes = ["func"]
input_ns = [0.02, 0.4889]

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.02, 0.4889]

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.02, 0.4889]

[[timing.port]]
name = "core_srst_n"
modes = ["func"]
input_ns = [0.02, 0.4889]

[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [0.02, 0.4889]

[[timing.port]]
name = "sys_rx*"
modes = ["func"]
output_ns = [0.0, 0.4889]

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 0.4889]

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 0.4889]

[[timing.port]]
name = "reg_irq"
modes = ["func"]
output_ns = [0.0, 0.4889]

[[timing.port]]
name = "oh_req"
modes = ["func"]
output_ns = [0.0, 0.4889]

[[timing.port]]
name = "scan_out[0]"
modes = ["func"]
output_ns = [0.0, 0.4889]

[[timing.port]]
name = "scan_in[1]"
modes = ["func"]
input_ns = [0.0, 0.6688]
against = "pin"

[[timing.port]]
name = "scan_out[1]"
modes = ["func"]
output_ns = [0.0, 0.6688]
against = "pin"

[[timing.port]]
name = "tx_srst_n"
modes = ["func"]
input_ns = [0.02, 0.6689]

[[timing.port]]
name = "scan_in[2]"
modes = ["func"]
input_ns = [0.02, 0.6689]

[[timing.port]]
name = "scan_out[2]"
modes = ["func"]
output_ns = [0.0, 0.6689]

[[timing.port]]
name = "line_rx*"
modes = ["shift"]
input_ns = [0.0, 4.573]
against = "pin"

[[timing.port]]
name = "line_tx*"
modes = ["shift"]
output_ns = [0.0, 4.029]

[[timing.port]]
name = "sys_tx*"
modes = ["shift"]
input_ns = [0.02, 5.5]

[[timing.port]]
name = "reg_req"
modes = ["shift"]
input_ns = [0.02, 5.5]

[[timing.port]]
name = "reg_write"
modes = ["shift"]
input_ns = [0.02, 5.5]

[[timing.port]]
name = "reg_addr*"
modes = ["shift"]
input_ns = [0.02, 5.5]

[[timing.port]]
name = "reg_wdata*"
modes = ["shift"]
input_ns = [0.02, 5.5]

[[timing.port]]
name = "core_srst_n"
modes = ["shift"]
input_ns = [0.02, 5.5]

[[timing.port]]
name = "scan_in[1]"
modes = ["shift"]
input_ns = [0.0, 5.5]
against = "pin"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.02, 5.5]

[[timing.port]]
name = "tx_srst_n"
modes = ["shift"]
input_ns = [0.02, 5.5]

[[timing.port]]
name = "sys_rx*"
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "reg_ack"
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "reg_rdata*"
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "reg_irq"
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "oh_req"
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "scan_out[1]"
modes = ["shift"]
output_ns = [0.0, 5.5]
against = "pin"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.5]

# ---------------------------------------------------------------- memories of the top, for the lane's bench
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macro_models/fakeram7_256x32.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "other"
from   = ["rx_rst_n"]
modes  = ["shift"]
reason = "in shift mode the reset synchronizer is bypassed so that scan drives the receive reset from its port"

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
modes  = ["func"]
reason = "the receive reset is captured asynchronously and reaches the rx_clk logic through two plain synchronizer stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_buffer.write_gray", "u_tx.u_buffer.write_gray", "u_tx.u_buffer.read_gray"]
gated_by = ["u_rx_buffer.read_bank_active", "u_tx.u_buffer.read_bank_active", "u_tx.u_buffer.write_bank_active"]
reason = "elastic buffer pointers in a Gray code that changes one bit per step, the wrap included; the receive buffer's read pointer has no reader across, since its write side never tests full; each bank is held clear by its side's registered active flag while either side is in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_buffer.read_active", "u_rx_buffer.read_release", "u_rx_buffer.write_active", "u_tx.u_buffer.read_active", "u_tx.u_buffer.read_release", "u_tx.u_buffer.write_active"]
reason = "reset handshake flags of the elastic buffers, levels that change once per reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_framer.in_frame", "rx_loss_level", "u_tx.u_line.halted", "u_tx.u_line.overflowed"]
reason = "status levels and stretched event levels, each sampled by one synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_buffer.g_entry[*].entry_data", "u_tx.u_buffer.g_entry[*].entry_data"]
reason = "elastic buffer entries, read only after the synchronized write pointer shows them written"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers sit at a 4-byte stride, so the two low address bits select nothing"
