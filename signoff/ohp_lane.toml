# ============================================================================
# ohp_lane.toml : sign-off configuration of the lane partition
# ============================================================================

include = "signoff/ohp_lane.limits.toml"
design  = "designs/ohp_lane.json"

[files]
synth = "build/flow_lane/synth/ohp_lane.v"
def   = "build/flow_lane/results/6_final.def"
gds   = "build/flow_lane/results/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/ohp_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ohp_lane_shift.sdc"]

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
