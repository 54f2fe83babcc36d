# hochtor-ohp

hochtor-ohp is the OTUC8 section overhead processor of an 800G OTN framer, in ASAP7 at a 1.125 GHz core
clock. It terminates and regenerates the OTUC section layer of eight OTUC instances and hands them to the
ODUCn framer as one aligned 1,024-bit word per core cycle in each direction. It is built as eight copies of
a hardened lane partition (`ohp_lane`) and a top (`hochtor_ohp`) that holds the deskew buffer, the
transmit distribution, the APB register access and all 19 SRAM macros.

![Final top layout: the L outline with lanes 0 to 4 along the south leg, lanes 5 to 7 up the west leg and the memories in the corner](doc/images/hochtor_ohp_final.png)

**Status: release 1.0, signed off at the locked outline.** Both levels are laid out at full size to GDS (171,590 cells: 8 x 16,064
in the lanes and 43,078 in the top, of which 8 x 240 + 454 are spare cells for metal-only ECOs). The whole sign-off
run of each level with the release bars, in both modes at the slow, typical and fast corners, gives SIGNOFF PASS in a
clean clone of commit `aedf76b`: the lane with 28 checks passed, the top with 30, each with the outline goal, the
committed views and the sign-off record judged. The lock check has no locked folder to compare in a clean clone; in
the work tree it passes, and the lane's release run there passed 29 checks. This is release 1.0 (`doc/release.rst`). The project's own checks (flat timing, clock trees,
scan shift, four-state check, Gray report of both levels, SLVT share, floorplan check) pass on the same layouts. The
figures come from lane run 12 and top run 26, built from the layout scripts of commit `c655db2`, and the sign-off
verdicts from the runs named in each row; figures that involve the SRAM macros rest on their typical-only views and
are estimates. `runs/closure.rst` compares them with the first full pass.

## Targets and measured results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Receive throughput per lane | at least 73.0% of core cycles | 73.121% | bench `workload` |
| Transmit throughput per lane | at least 73.0% | 73.101% | bench `workload` |
| Dropped words | 0 | 0 | bench `workload` |
| Transmit latency, top input register to buffer write | at most 7 core cycles | 4 cycles, asserted in the RTL | every bench run |
| Transmit buffer level | EB_DEPTH/2 to EB_DEPTH/2 + 3 (derived) | 8 to 9 at depth 12 | bench `tx_reset_phase` |
| Sign-off, lane (`ohp_lane`), both modes, SS and FF | SIGNOFF PASS | SIGNOFF PASS with the release bars, 28 checks | lane run 12, `runs/lane_12` |
| Sign-off, top (`hochtor_ohp`), both modes, SS and FF | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks | top run 26, `runs/top_26` |
| Lane setup and hold, extracted, every mode and corner | 0 ps or better | +52.6 ps, +18.1 ps | sign-off, lane run 12 |
| Top setup and hold, extracted, every mode and corner | 0 ps or better | +18.0 ps, +13.1 ps | sign-off, top run 26 |
| Flat timing of the hierarchy, both modes, SS and FF | 0 ps or better | +7.2 ps setup, +11.1 ps hold | `make flat-timing`, `runs/flat_timing.txt` |
| core_clk tree, block pin to every register | 100 ps skew, 595 ps insertion | 52 ps, 406 ps (SS) | `make clock-report`, `runs/clock_report.txt` |
| tx_clk tree, block pin to every register | 100 ps skew, 595 ps insertion | 41 ps, 470 ps (SS) | `make clock-report`, `runs/clock_report.txt` |
| rx_clk trees, lane pin to every register | 80 ps skew, 350 ps insertion | 13 ps, 179 ps (SS) | `make clock-report`, `runs/clock_report.txt` |
| Gray pointer buses, both levels, SS and FF | 600 ps, 150 ps spread | worst 156.0 ps, 120.4 ps (SS), 56 buses listed | `make gray-report`, `runs/gray_report.txt` |
| SLVT share | at most 28% of cells | 1.2% of 171,590 | `make vt-share` |
| Partition utilization | 58% | 58.3% at global placement, 66% final | `runs/top_09`, `runs/lane_12` |
| Top channels | at most 12 um | 12.00 um widest | floorplan check, 22 of 22 |
| Static IR drop | 1% lane, 2% top | lane 0.220%, top 1.569% | sign-off `ir` |
| Routing layers | lane M1-M6, top M1-M7 | as limited; detailed route with no violation | `runs/lane_12`, `runs/top_26` |
| Mutants caught | 85% of 30, 70% of 20 in control | lane 29 of 30, 20 of 20; top 30 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | lane 99.9%, 98.6%; top 99.2%, 98.6% | sign-off `coverage` |
| Cells | 22,000 per lane, 16,000 top (estimates) | lane 12,433 synthesized, 16,064 routed; top 23,671 synthesized, 43,078 routed; 171,590 in all | specification, section 8 |
| Die (outline goals) | lane at most 4,795 um2, top box at most 170,440 um2 | lane 66.258 x 72.36 um, 4,794.43 um2; top 443.61 x 384.21 um box, 170,439.4 um2, 67,967 um2 in the L | sign-off `goals` |
| Hold buffers | none set | 8 x 2,021 + 9,035 = 25,203, against 53,246 at the full pass | `make hold-classes`, `runs/hold_classes.txt` |

## RTL freeze

The RTL of commit `c1d8b33` is frozen, after the first full pass of both levels. The last RTL change before the
freeze gated tx_pace's count bank from the transmit reset pipeline, because the four-state check found the count
unknown after reset on the synthesized top. Later RTL changes need a reason from a report, a review or a failing test,
and the coverage check of both levels runs in continuous integration. The closure changed layout scripts only.

## Open items

- The top's global route ends with 4,343 tracks of overflow, most of it in the inner channel of the south leg, over
  the corner's third memory column and in the channel below lane 5, where the 1,024-bit deskew data crosses the
  corner. Detailed routing clears it. Moving the memory pairs made it worse (`runs/closure.rst`, section 2).
- The worst setup paths of the top and of flat timing are the gating checks of the deskew skid clock gates from
  oduc_rx_ready (+18.0 ps at sign-off, +7.2 ps flat, against +19.4 ps and +21.8 ps at the full pass). Taking them
  off the critical path would need an RTL change to the ready handling.
- Hold buffers that follow from the specification's budgets stay: 1,476 on each lane's receive inputs, 5,661 on the
  top's ODUCn transmit inputs, and those on the memory inputs (specification, section 8). The receive inputs' chains
  add about 170 ps against a need of about 120 ps at the fast corner, which the global-route repair adds on its own
  estimate.
- The sign-off DRC check runs the deck on a draw of windows of each die (36 of 56 in the lane, 351 of 1,755 in
  the top). Five draws passed at each level on the full pass's GDS files (`runs/full_pass.rst`, section 4); the
  closure's GDS files passed the default draw. The command does not list the windows drawn, so part of each die may
  not have been through the deck.
- Timing and power that involve the SRAM macros rest on their typical-only views and are estimates. The sign-off
  power of the top (271.8 mW on the workload at TT) adds the specification's fixed memory power (69 mW, which the
  locked limits give for the drop) to the memories' own Liberty power (110.1 mW), so it and the top's static drop
  count the memories twice and are pessimistic.
- The benches at depths 6 and 8 run as the project's own CI step, not as sign-off extra benches, because the
  sign-off mutant check reads the RTL without an extra bench's macro definitions (`runs/full_pass.rst`, section 5).
- The bench runs take about 54 to 67 s together against the 40 s that sign-off recommends; trace acceptance alone
  needs three multiframes (234 us of simulated time).
- Known weakness: if every lane loses the same number of words at once, each framer keeps its stale count
  until five frame alignment signals are missed, and the deskew can align misframed frames in that time. The
  specification's out-of-frame rule allows this; the bench brings the lanes back apart.

## Using the repository

The test command is:

    make ci

It runs the model tests, the tests of the project's own checks, the four-state check on the RTL, the sign-off
checks `lock`, `design`, `bench`, `mutants` and `coverage` of both levels, the benches at depths 6 and 8, the lane
flow through global placement with its checks and equivalence proof, the early sign-off runs of both levels and the
top's synthesis, and prints `N passed, N failed`. On commit `be51d9c` it passed all 18 steps in a clean clone with an
empty home folder in about 14 minutes.

`make signoff` rebuilds both levels to GDS, builds their views and standalone constraints, applies every ECO under
`eco/` to copies of the released layouts (the null ECO must give them back unchanged), runs the sign-off command on
each level and each ECO and the project's own checks, and prints a tally; a level counts only with SIGNOFF PASS.
`SIGNOFF_ARGS=--release` runs the sign-off with the release bars. In a clean clone of commit `aedf76b`, `make signoff SIGNOFF_ARGS=--release` passed all 24 steps in about three hours,
with every sign-off run at SIGNOFF PASS (lane 28 checks, top 30, null ECO lane 28 and top 30 with frozen judged); the
top's ECO run took two and a half hours of it, with its DRC at four jobs. It rebuilt both levels' final netlists and
DEF files identical to those of lane run 12 and top run 26. `make handoff` then gathers the
hand-off views (GDS, LEF, Liberty of each corner, netlist, SPEF, the standalone constraints of both modes and the
reports, with a manifest) under `build/handoff/`, and `make views` copies the text views into `views/`. Other
targets: `make bench`, `make lane-final`, `make lane-views`, `make top-final`, `make top-views`, `make top-picture`,
`make gray-report`, `make hold-classes`, `make eco-lane`, `make eco-top`. Build output goes to `build/`.

Tools needed: the `signoff` command (sign-off; only SIGNOFF PASS signs off), and the synthesis, layout,
simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), together
with OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Verilator, Python 3 and pytest.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/`, `lane/`, `top/`, and own models of the three memory macros |
| `tb/`, `model/`, `tests/` | testbench, scan shift and four-state benches, Python reference model, test inputs (`tests/cases/`) |
| `constraints/` | SDC of both levels and both modes, and the flat-timing additions |
| `flow/` | floorplan, pins, power grid, scan, spare cells, clock tree, repair, ECO and report scripts of both levels |
| `scripts/` | CI and sign-off step runners, floorplan check, chain tracer, flat timing, clock report, SLVT share |
| `tools/` | make includes, synthesis script and equivalence wrapper, tool versions |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `doc/` | specification, interface, design review, integration notes and the release notes |
| `eco/` | engineering change orders: RTL patch and edit lists, the null ECO `none` |
| `views/` | committed LEF, Liberty and standalone SDC of both levels, generated by `make views` |
| `runs/` | table and records of the layout runs, `signoff.csv` |
