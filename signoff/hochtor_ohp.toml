# ============================================================================
# hochtor_ohp.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/hochtor_ohp.limits.toml"
design  = "design.json"
patience = 4

[vars]
lane_views = "build/flow_lane/views"

[files]
synth = "build/flow_top/synth/hochtor_ohp.v"
def   = "build/flow_top/results/asap7/hochtor_ohp/base/6_final.def"
gds   = "build/flow_top/results/asap7/hochtor_ohp/base/6_final.gds"

# ---------------------------------------------------------------- committed views
# make top-views and make standalone-sdc-top build these, and make views
# commits them
[[rebuilt]]
committed = "views/hochtor_ohp/hochtor_ohp.lef"
built     = "build/views/hochtor_ohp/hochtor_ohp.lef"

[[rebuilt]]
committed = "views/hochtor_ohp/hochtor_ohp_slow.lib"
built     = "build/views/hochtor_ohp/hochtor_ohp_slow.lib"

[[rebuilt]]
committed = "views/hochtor_ohp/hochtor_ohp_typical.lib"
built     = "build/views/hochtor_ohp/hochtor_ohp_typical.lib"

[[rebuilt]]
committed = "views/hochtor_ohp/hochtor_ohp_fast.lib"
built     = "build/views/hochtor_ohp/hochtor_ohp_fast.lib"

[[rebuilt]]
committed = "views/constraints/hochtor_ohp_func_slow.sdc"
built     = "build/views/constraints/hochtor_ohp_func_slow.sdc"

[[rebuilt]]
committed = "views/constraints/hochtor_ohp_func_fast.sdc"
built     = "build/views/constraints/hochtor_ohp_func_fast.sdc"

[[rebuilt]]
committed = "views/constraints/hochtor_ohp_shift_slow.sdc"
built     = "build/views/constraints/hochtor_ohp_shift_slow.sdc"

[[rebuilt]]
committed = "views/constraints/hochtor_ohp_shift_fast.sdc"
built     = "build/views/constraints/hochtor_ohp_shift_fast.sdc"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/hochtor_ohp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hochtor_ohp_shift.sdc"]

# ---------------------------------------------------------------- port budgets beyond the specification's
# The ODUCn handshake signals that run against the data take the budget of
# the framer's own direction
[[timing.port]]
name     = "oduc_rx_ready"
modes    = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name      = "oduc_tx_ready"
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ---------------------------------------------------------------- memories
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macro_models/fakeram7_256x32.sv"]

# ---------------------------------------------------------------- lane partition
[[macro]]
name = "ohp_lane"
lef  = "$lane_views/ohp_lane.lef"
gds  = "build/flow_lane/results/asap7/ohp_lane/base/6_final.gds"
lib  = { slow = "$lane_views/ohp_lane_slow.lib", typical = "$lane_views/ohp_lane_typical.lib", fast = "$lane_views/ohp_lane_fast.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "tx_rst_n", "apb_rst_n"]
modes  = ["shift"]
reason = "in shift mode the reset synchronizers are bypassed so that scan drives each reset from its port"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "tx_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "each reset is captured asynchronously and reaches its domain through two plain synchronizer stages and the reset pipelines"

[[crossing]]
scheme = "other"
from   = ["u_reset_ctrl.core_pipe[8][2]"]
modes  = ["shift"]
reason = "in shift mode the transmit reset synchronizer is bypassed, so the top's core reset tap reaches the tx_clk logic through its bypass, as the reset ports do"

[[crossing]]
scheme = "reset"
from   = ["u_reset_ctrl.core_pipe[8][2]", "u_reset_ctrl.tx_pipe[8][2]"]
reason = "the top's own synchronized resets, each brought into the other side of its crossing through capture flops or a synchronizer there"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n*"]
to     = ["u_lane*.rx_rst_n"]
reason = "each lane synchronizes its own receive reset, which the lane's sign-off run checks inside the lane"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.acknowledge_toggle", "u_apb_slave.request_toggle", "u_reg_master.core_irq", "u_tx_pace.count_gray"]
gated_by = ["u_apb_slave.apb_active", "u_apb_slave.core_active", "u_tx_pace.tx_reset_seen"]
reason = "APB handshake toggles and the interrupt level, one synchronizer each, each toggle's bank held clear by its side's registered active flag; the tx_pace count in a Gray code that changes one bit per tx_clk cycle, its bank held clear until the core side has seen the transmit tap low"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.apb_active", "u_apb_slave.core_active", "u_apb_slave.core_release"]
reason = "reset handshake flags of the APB crossing, levels that change once per reset"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.held_write", "u_apb_slave.held_address", "u_apb_slave.held_wdata", "u_apb_slave.held_strobe"]
reason = "the APB request, held until the core side has seen the request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.result_error", "u_apb_slave.result_rdata"]
reason = "the APB response, held until the APB side has seen the acknowledge toggle"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]"]
reason = "the block serves every access whatever its protection type, as the interface specification states"

# ---------------------------------------------------------------- faults
# The defect states must wait for 5 frames in a row (dBDI, dIAE) or 3 (dBIAE)
[[fault]]
patch = "tests/cases/faults/persistence_compare_inverted.patch"
fails = "bench"
