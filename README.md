# hochtor-ohp

hochtor-ohp is the OTUC8 section overhead processor of an 800G OTN framer, in ASAP7 at a 1.125 GHz core
clock. It terminates and regenerates the OTUC section layer of eight OTUC instances and hands them to the
ODUCn framer as one aligned 1,024-bit word per core cycle in each direction. It is built as eight copies of
a hardened lane partition (`ohp_lane`) and a top (`hochtor_ohp`) that holds the deskew buffer, the
transmit distribution, the APB register access and all 19 SRAM macros.

![Placed top: the L outline with lanes 0 to 4 along the south leg, lanes 5 to 7 up the west leg and the memories in the corner](doc/images/hochtor_ohp_placed.png)

**Status: not signed off.** Both levels are placed at full size on the designed floorplan and every
testbench run passes. The lane is routed to GDS; its first whole sign-off run passed 25 checks and failed the
static drop (since fixed, `runs/lane_09`) and the record, which needs a run with `--record`. The top is
placed and globally routed, with overflow left, and has no clock tree balancing, detailed route or GDS yet. Figures come from the runs named in each row, on RTL of commit `6ea2a5b` or later unless the record says otherwise; top figures
rest on lane views and typical-only memory views, so they are estimates.

## Targets and measured results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Receive throughput per lane | at least 73.0% of core cycles | 73.121% | bench `workload`, depth 12 |
| Transmit throughput per lane | at least 73.0% | 73.101% | bench `workload`, depth 12 |
| Dropped words | 0 | 0 | bench `workload`, depth 12 |
| Transmit latency, top input register to buffer write | at most 7 core cycles | 4 cycles, asserted in the RTL | every bench run |
| Transmit buffer level | EB_DEPTH/2 to EB_DEPTH/2 + 3 (derived) | 8 to 9 at depth 12 | bench `tx_reset_phase` |
| Mutants caught, lane | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | CI on `a8965d1` |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | `signoff --only mutants` on `aa60b7a` |
| Lane setup, slow corner, extracted | 0 ps or better | +89.2 ps (sign-off slack check) | `runs/lane_09` |
| Lane hold, fast corner, extracted | 0 ps or better | +16.5 ps (sign-off slack check) | `runs/lane_09` |
| Lane crossings and structure (sign-off checks) | pass | 8 of 8, 7 of 7 | `runs/lane_08` |
| Lane core tree | at most 250 ps, port registers within 30 ps | 205 ps insertion, 12 ps skew | `runs/lane_06` |
| Top core_clk setup, placed | -44 ps or better (placement target) | +81.2 ps | `runs/top_14` |
| Top tx_clk setup, placed | -61 ps or better (placement target) | +304.9 ps | `runs/top_14` |
| core_clk and tx_clk trees at the top | 100 ps skew, 595 ps insertion | 119 ps and 141 ps apart after a first tree | `runs/top_14`, open |
| Gray pointer buses | 600 ps, 150 ps spread | lane 157.7 ps, 86.0 ps; tx_pace 25.0 ps, 22.6 ps (placed) | `runs/lane_06`, `runs/top_14` |
| SLVT share | at most 28% of cells | 1.5% (lane) | `runs/lane_08` |
| Partition utilization | 58% | 58.3% at global placement, 69% final | `runs/top_09`, `runs/lane_06` |
| Top channels | at most 12 um | 12.00 um widest | `runs/top_10` |
| Routing layers | lane M1-M6, top M1-M7 | lane routed on M1-M6 | `runs/lane_06` |
| Static IR drop | 1% lane, 2% top | lane 0.850% (VSS), 0.194% (VDD); top not run | `runs/lane_09` |
| Cells | 22,000 per lane, 16,000 top | lane 12,418 synthesized, 17,701 routed; top 23,162 synthesized | `runs/lane_09`, specification section 8 |
| Die | L outline | 443.61 x 384.21 um box, 67,967 um2 | `runs/top_08` |

## Open items

- The top: global-route overflow of 2,831, mostly M6 over the east deskew memories and the inner channel
  above lanes 0 and 1; 4,206 router violations at the ports on the two notch edges in a first detailed
  route; clock trees not yet balanced (119 ps and 141 ps apart against 100 ps).
- Hold at the lanes' line_rx inputs at the top misses by about 160 ps once the clocks are propagated: no top
  register runs on rx_clk0 to rx_clk7, so the budget counts from the port edge, while the lane's view carries
  its own receive tree. The reference of that budget is to be settled; no limit was relaxed.
- Not yet run: any sign-off check of the top's layout, flat timing of the hierarchy, the scan shift
  simulation and the four-state check at either level, and a recorded (`--record`) lane run.
- The benches at depths 6 and 8 run as the project's own CI step, not as sign-off extra benches, because the
  sign-off mutant check reads the RTL without an extra bench's macro definitions.
- The bench runs take about 100 s together against the 40 s that sign-off recommends; trace acceptance alone
  needs three multiframes (234 us of simulated time).
- Known weakness: if every lane loses the same number of words at once, each framer keeps its stale count
  until five frame alignment signals are missed, and the deskew can align misframed frames in that time. The
  specification's out-of-frame rule allows this; the bench brings the lanes back apart.
- The lane came out at 12,410 synthesized cells at depth 12 against the planned 22,000, and the top's own
  logic at 23,162 against 16,000. The specification, section 8, gives the corrected sizes; nothing was padded
  or cut.

## Using the repository

The test command is:

    make ci

It runs the model tests, the floorplan check's tests, the sign-off checks `lock`, `design`, `bench` and
`mutants` of both levels, the benches at depths 6 and 8, the lane flow through global placement with its
checks and equivalence proof, the early sign-off runs of both levels and the top's synthesis, and prints
`N passed, N failed`. On commit `059b928` it passed all 13 steps in a clean clone in about 12 minutes.

Other targets: `make bench` (every testbench run), `make lane-final`, `make lane-abstract`, `make top-place`,
`make top-grt` and `make top-picture`. Build output goes to `build/`.

Tools needed: the `signoff` command (sign-off; only SIGNOFF PASS signs off), and the synthesis, layout,
simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), together
with OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`), Verilator, Python 3 and pytest.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/`, `lane/`, `top/`, and own models of the three memory macros |
| `tb/`, `model/`, `tests/` | testbench, Python reference model, test inputs (`tests/cases/`) |
| `constraints/` | SDC of both levels and both modes |
| `flow/` | floorplan, pins, power grid, scan, clock tree and report scripts of both levels |
| `tools/` | make includes, synthesis script and equivalence wrapper, tool versions |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table and records of the layout runs |
