# hochtor-ohp

hochtor-ohp is the OTUC8 section overhead processor of an 800G OTN framer, in ASAP7 at a 1.125 GHz core
clock. It terminates and regenerates the OTUC section layer of eight OTUC instances and hands them to the
ODUCn framer as one aligned 1,024-bit word per core cycle in each direction. It is built as eight copies of
a hardened lane partition (`ohp_lane`) and a top (`hochtor_ohp`) that holds the deskew buffer, the
transmit distribution, the APB register access and all 19 SRAM macros.

![Final top layout: the L outline with lanes 0 to 4 along the south leg, lanes 5 to 7 up the west leg and the memories in the corner](doc/images/hochtor_ohp_final.png)

**Status: signed off.** Both levels are laid out at full size to GDS (197,679 cells: 8 x 19,013 in the lanes and 45,575 in
the top). The whole sign-off run of each level, in both modes at the slow, typical and fast corners, gives SIGNOFF PASS: the lane with 26 checks passed, the top with 29. The project's own checks (flat timing, clock
trees, scan shift, four-state check, Gray report, SLVT share, floorplan check) pass on the same layouts. RTL freeze is
declared (below). Figures come from the runs named in each row, built from the scripts of commit `1dbb4be` (lane run 11, top run 22); figures that involve the SRAM
macros rest on their typical-only views and are estimates.

## Targets and measured results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Receive throughput per lane | at least 73.0% of core cycles | 73.121% | bench `workload` |
| Transmit throughput per lane | at least 73.0% | 73.101% | bench `workload` |
| Dropped words | 0 | 0 | bench `workload` |
| Transmit latency, top input register to buffer write | at most 7 core cycles | 4 cycles, asserted in the RTL | every bench run |
| Transmit buffer level | EB_DEPTH/2 to EB_DEPTH/2 + 3 (derived) | 8 to 9 at depth 12 | bench `tx_reset_phase` |
| Sign-off, lane (`ohp_lane`), both modes, SS and FF | SIGNOFF PASS | SIGNOFF PASS, 26 checks | `runs/full_pass.rst`, `runs/lane_11` |
| Sign-off, top (`hochtor_ohp`), both modes, SS and FF | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `runs/full_pass.rst`, `runs/top_21` |
| Lane setup and hold, extracted, every mode and corner | 0 ps or better | +46.3 ps, +16.9 ps | sign-off, `runs/lane_11` |
| Top setup and hold, extracted, every mode and corner | 0 ps or better | +19.4 ps, +10.3 ps | sign-off, `runs/full_pass.rst` |
| Flat timing of the hierarchy, both modes, SS and FF | 0 ps or better | +21.8 ps setup, +4.7 ps hold | `make flat-timing`, `runs/flat_timing.txt` |
| core_clk tree, block pin to every register | 100 ps skew, 595 ps insertion | 62 ps, 481 ps (SS) | `make clock-report`, `runs/clock_report.txt` |
| tx_clk tree, block pin to every register | 100 ps skew, 595 ps insertion | 66 ps, 523 ps (SS) | `make clock-report`, `runs/clock_report.txt` |
| rx_clk trees, lane pin to every register | 80 ps skew, 350 ps insertion | 17 ps, 220 ps (SS) | `make clock-report`, `runs/clock_report.txt` |
| Gray pointer buses, lane | 600 ps, 150 ps spread | worst 133.6 ps, 70.4 ps (SS), every bus listed | `make lane-gray`, `runs/gray_report.txt` |
| Gray pointer bus, tx_pace at the top | 600 ps, 150 ps spread | 23.5 ps, 24.4 ps (placed) | `runs/top_19` |
| SLVT share | at most 28% of cells | 2.3% of 197,679 | `make vt-share` |
| Partition utilization | 58% | 58.3% at global placement, 71% final | `runs/top_09`, `runs/lane_11` |
| Top channels | at most 12 um | 12.00 um widest | floorplan check, 22 of 22 |
| Static IR drop | 1% lane, 2% top | lane 0.214% (VSS), top 1.450% (VDD) | sign-off `ir`, `runs/full_pass.rst` |
| Routing layers | lane M1-M6, top M1-M7 | as limited; detailed route with no violation | `runs/lane_11`, `runs/top_21` |
| Mutants caught | 85% of 30, 70% of 20 in control | lane 29 of 30, 20 of 20; top 30 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | lane 99.9%, 98.6%; top 99.2%, 98.6% | sign-off `coverage` |
| Cells | 22,000 per lane, 16,000 top (estimates) | lane 12,433 synthesized, 19,013 routed; top 23,671 synthesized, 45,575 routed; 197,679 in all | specification, section 8 |
| Die | L outline | 443.61 x 384.21 um box, 67,967 um2 in the L; lane 66.258 x 72.36 um, 4,794 um2 | `runs/top_08` |

## RTL freeze

The RTL of commit `c1d8b33` is frozen, after the first full pass of both levels. The last RTL change before the
freeze gated tx_pace's count bank from the transmit reset pipeline, because the four-state check found the count
unknown after reset on the synthesized top. Later RTL changes need a reason from a report, a review or a failing test,
and the coverage check of both levels runs in continuous integration.

## Open items

- The sign-off DRC check runs the deck on a draw of windows of each die (36 of 56 in the lane, 351 of 1,755 in
  the top). Five draws have passed at each level on the signed-off GDS files (`runs/full_pass.rst`, section 4). The
  command does not list the windows drawn, so part of each die may not have been through the deck.
- Timing and power that involve the SRAM macros rest on their typical-only views and are estimates.
- The benches at depths 6 and 8 run as the project's own CI step, not as sign-off extra benches, because the
  sign-off mutant check reads the RTL without an extra bench's macro definitions. Tried again with version 1.6d
  of the command, the result was the same (`runs/full_pass.rst`, section 5).
- The bench runs take about 100 s together against the 40 s that sign-off recommends; trace acceptance alone
  needs three multiframes (234 us of simulated time).
- Known weakness: if every lane loses the same number of words at once, each framer keeps its stale count
  until five frame alignment signals are missed, and the deskew can align misframed frames in that time. The
  specification's out-of-frame rule allows this; the bench brings the lanes back apart.
- The receive inputs of each lane carry about 1,300 hold buffers, because their budget counts from the rx_clk pin
  (specification, section 8.4); at SS they take up to about 460 ps of the receive period.
- The top holds about 12,100 hold buffers, most on the ODUCn transmit inputs, whose earliest change is the mean
  clock arrival, and on paths between registers of unequal clock arrival.

## Using the repository

The test command is:

    make ci

It runs the model tests, the tests of the project's own checks, the four-state check on the RTL, the sign-off
checks `lock`, `design`, `bench`, `mutants` and `coverage` of both levels, the benches at depths 6 and 8, the lane
flow through global placement with its checks and equivalence proof, the early sign-off runs of both levels and the
top's synthesis, and prints `N passed, N failed`. On commit `7b5cef9` it passed all 17 steps in a clean clone with an
empty home folder in about 11 minutes.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on each and the project's own checks, and
prints a tally; a level counts only with SIGNOFF PASS. In a clean clone of commit `4eae3fa` it passed all 15 steps in
about 64 minutes, with both sign-off runs at SIGNOFF PASS, and it rebuilt the final netlists of both levels and the
top's final DEF identical to those of lane run 11 and top run 22. `make handoff` gathers the hand-off views (GDS, LEF, Liberty
of each corner, netlist, SPEF and the constraints of both modes) under `build/handoff/`. Other targets:
`make bench`, `make lane-final`, `make lane-views`, `make top-final`, `make top-views`, `make top-picture`. Build
output goes to `build/`.

Tools needed: the `signoff` command (sign-off; only SIGNOFF PASS signs off), and the synthesis, layout,
simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), together
with OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Verilator, Python 3 and pytest.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/`, `lane/`, `top/`, and own models of the three memory macros |
| `tb/`, `model/`, `tests/` | testbench, scan shift and four-state benches, Python reference model, test inputs (`tests/cases/`) |
| `constraints/` | SDC of both levels and both modes, and the flat-timing additions |
| `flow/` | floorplan, pins, power grid, scan, clock tree, repair and report scripts of both levels |
| `scripts/` | CI and sign-off step runners, floorplan check, chain tracer, flat timing, clock report, SLVT share |
| `tools/` | make includes, synthesis script and equivalence wrapper, tool versions |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table and records of the layout runs, `signoff.csv` |
