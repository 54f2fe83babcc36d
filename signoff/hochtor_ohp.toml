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
gds  = "build/flow_lane/results/6_final.gds"
lib  = { slow = "$lane_views/ohp_lane_slow.lib", typical = "$lane_views/ohp_lane_typical.lib", fast = "$lane_views/ohp_lane_fast.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the APB slave takes an access on psel, since the master holds every signal until pready; an access whose setup cycle fell inside a reset is then still served"
