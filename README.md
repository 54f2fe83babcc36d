# hochtor-ohp

hochtor-ohp is the OTUC8 section overhead processor of an 800G OTN framer, in ASAP7 at a 1.125 GHz core
clock. It terminates and regenerates the OTUC section layer of eight OTUC instances and hands them to the
ODUCn framer as one aligned 1,024-bit word per core cycle in each direction. It is built as eight copies of
a hardened lane partition (`ohp_lane`) and a top (`hochtor_ohp`) that holds the deskew buffer, the
transmit distribution, the APB register access and all 19 SRAM macros.

![Final top layout: the L outline with lanes 0 to 4 along the south leg, lanes 5 to 7 up the west leg and the memories in the corner](doc/images/hochtor_ohp_final.png)

**Status: release 1.1, hold repair planned by cause. SIGNOFF PASS with the release bars at both levels; one of
the project's own checks misses its target (core_clk skew, pending).** Release 1.1 changes the layout scripts and
their settings only; the RTL, budgets, uncertainties, derates and the outline are those of release 1.0. Hold is now
repaired once, on the routed and extracted design, with the kit's delay cells allowed for that repair alone
(specification, section 7.7). `make signoff SIGNOFF_ARGS=--release` in a clean clone of commit `a275866` rebuilt both
levels to GDS (lane run 15 and top run 36, with views equal to the committed ones byte for byte) and gave SIGNOFF PASS at both levels (lane 28 checks, top
30) and for the null ECO at both. It passed 23 of its 24 steps: the clock tree report failed because the core_clk
tree's skew is 102.7 ps at SS against 100 ps, which stands in `signoff/pending`. The design is therefore not signed
off in full. The block holds 164,085 cells, 8 x 15,406 in the lanes and 40,837 in the top, of which 8 x 615 + 6,750
= 11,670 are hold cells (release 1.0: 25,203). Figures that involve the SRAM macros rest on their typical-only views
and are estimates.

## Release 1.0 and 1.1

The next table compares the two releases. Release 1.0 figures come from lane run 12 and top run 26 (commit
`aedf76b`), release 1.1 figures from lane run 15 and top run 36 (commit `a275866`). Power is the sign-off figure on
the workload at TT; margins are the worst of every mode and corner at sign-off.

| Figure | Release 1.0 | Release 1.1 | 1.1 target |
|---|---|---|---|
| Hold cells in the design | 25,203 (8 x 2,021 + 9,035) | 11,670 (8 x 615 + 6,750) | at most 12,000 |
| Lane receive-input class, per lane | 1,476 | 492 | at most 738 |
| Top ODUCn transmit-input class | 5,661 | 1,758 | at most 2,830 |
| Cells, lane / top / design | 16,064 / 43,078 / 171,590 | 15,406 / 40,837 / 164,085 | none |
| Cell area, lane | 3,068.65 um2 | 2,998.36 um2 | below 1.0 |
| Cell area, top | 5,797.85 um2 | 5,485.54 um2 | below 1.0 |
| Power on the workload at TT, lane | 8.141 mW | 7.711 mW | below 1.0 |
| Power on the workload at TT, top | 271.842 mW | 266.551 mW | below 1.0 |
| Setup, lane sign-off | +52.6 ps | +95.4 ps | at least 1.0's |
| Setup, top sign-off | +18.0 ps | +30.2 ps | at least 1.0's |
| Setup, flat timing | +7.2 ps | +52.8 ps | at least 1.0's |
| Hold, lane / top sign-off | +18.1 ps / +13.1 ps | +11.7 ps / +15.8 ps | at least 0 |
| Hold, flat timing | +11.1 ps | +2.2 ps | at least 0 |
| core_clk tree skew, insertion (SS) | 52 ps, 406 ps | 102.7 ps (pending), 473.2 ps | 100 ps, 595 ps |
| tx_clk tree skew, insertion (SS) | 41 ps, 470 ps | 58.6 ps, 562.1 ps | 100 ps, 595 ps |
| rx_clk trees skew, insertion (SS) | 13 ps, 179 ps | 7.6 ps, 178.9 ps | 80 ps, 350 ps |
| Static IR drop, lane / top | 0.220% / 1.569% | 0.221% / 1.220% | 1% / 2% |
| Global-route overflow, top | 4,343 tracks | 6,144 tracks | none set |
| Detailed-route violations, top, final | 0 | 0 (first route also 0) | none set |
| Spare cells, lane / top | 240 / 454 | 240 / 454 | as in 1.0 |

Sign-off figures come from the release run's sign-off of lane run 15 and top run 36 (1.0: lane run 12, top run 26),
whose record check found them within the bars of `runs/signoff.csv`, renewed once with `--record` on lane run 15 and
top run 31;
flat timing and clock trees from `make flat-timing` and `make clock-report` on the same layouts (`runs/flat_timing.txt`,
`runs/clock_report.txt`; release 1.0's are kept beside them); the classes from `make hold-classes`
(`runs/hold_classes.txt`, 1.0 in `runs/hold_classes_release_1_0.txt`). Fewer cells near the notch did not relieve the
corner. Counted over the same box (x = 55 to 72 um) of the global-route congestion reports, the corner's third
memory column carries 2,388 tracks of overflow in top run 36, against 2,066 in top run 31 and 1,952 in release 1.0,
since that overflow is M6 wiring across the memories. The map of top run 36 is
`doc/images/hochtor_ohp_congestion_run36.png`.

## Targets and measured results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Receive throughput per lane | at least 73.0% of core cycles | 73.121% | bench `workload` |
| Transmit throughput per lane | at least 73.0% | 73.101% | bench `workload` |
| Dropped words | 0 | 0 | bench `workload` |
| Transmit latency, top input register to buffer write | at most 7 core cycles | 4 cycles, asserted in the RTL | every bench run |
| Transmit buffer level | EB_DEPTH/2 to EB_DEPTH/2 + 3 (derived) | 8 to 9 at depth 12 | bench `tx_reset_phase` |
| Sign-off, lane (`ohp_lane`), both modes, SS and FF | SIGNOFF PASS | SIGNOFF PASS with `--release`, 28 checks | lane run 15, `runs/lane_15`, release run |
| Sign-off, top (`hochtor_ohp`), both modes, SS and FF | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 checks | top run 36, `runs/top_36`, release run |
| Lane setup and hold, extracted, every mode and corner | 0 ps or better | +95.4 ps, +11.7 ps | sign-off, lane run 15 |
| Top setup and hold, extracted, every mode and corner | 0 ps or better | +30.2 ps, +15.8 ps | sign-off, top run 36 |
| Flat timing of the hierarchy, both modes, SS and FF | 0 ps or better | +52.8 ps setup, +2.2 ps hold | `make flat-timing` on lane run 15 and top run 36, `runs/flat_timing.txt` |
| core_clk tree, block pin to every register | 100 ps skew, 595 ps insertion | 102.7 ps (pending), 473.2 ps (SS) | `make clock-report` on lane run 15 and top run 36, `runs/clock_report.txt` |
| tx_clk tree, block pin to every register | 100 ps skew, 595 ps insertion | 58.6 ps, 562.1 ps (SS) | `make clock-report`, as above |
| rx_clk trees, lane pin to every register | 80 ps skew, 350 ps insertion | 7.6 ps, 178.9 ps (SS) | `make clock-report`, as above |
| Gray pointer buses, both levels, SS and FF | 600 ps, 150 ps spread | worst 118.5 ps, 101.8 ps (SS), 56 buses listed | `make gray-report`, `runs/gray_report.txt` |
| SLVT share | at most 28% of cells | 5.6% of 164,085 | `make vt-share` |
| Partition utilization | 58% | 58.3% at global placement, 64.6% final | `runs/top_09`, sign-off of lane run 15 |
| Top channels | at most 12 um | 12.00 um widest | floorplan check, 22 of 22 |
| Static IR drop | 1% lane, 2% top | lane 0.221%, top 1.220% | sign-off `ir`, lane run 15, top run 36 |
| Routing layers | lane M1-M6, top M1-M7 | as limited; detailed route with no violation | `runs/lane_15`, `runs/top_36` |
| Mutants caught | 85% of 30, 70% of 20 in control | lane 29 of 30, 20 of 20; top 30 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | lane 99.9%, 98.6%; top 99.2%, 98.6% | sign-off `coverage` |
| Cells | 22,000 per lane, 16,000 top (estimates) | lane 12,433 synthesized, 15,406 routed; top 23,633 synthesized, 40,837 routed; 164,085 in all | specification, section 8 |
| Die (outline goals) | lane at most 4,795 um2, top box at most 170,440 um2 | lane 66.258 x 72.36 um, 4,794.43 um2; top 443.61 x 384.21 um box, 170,439.4 um2, 67,967 um2 in the L | sign-off `goals` |
| Hold buffers | at most 12,000 (release 1.1) | 8 x 615 + 6,750 = 11,670 (release 1.0: 25,203) | `make hold-classes`, `runs/hold_classes.txt` |

## RTL freeze

The RTL of commit `c1d8b33` is frozen, after the first full pass of both levels. The last RTL change before the
freeze gated tx_pace's count bank from the transmit reset pipeline, because the four-state check found the count
unknown after reset on the synthesized top. Later RTL changes need a reason from a report, a review or a failing test,
and the coverage check of both levels runs in continuous integration. The closure changed layout scripts only.

## Open items

- The core_clk tree's skew is 102.7 ps at SS against 100 ps (`signoff/pending`; top run 31: 120.9 ps). The top's
  own registers span 389.1 to 473.2 ps and the lanes' 370.5 to 441.6 ps: the skid clock-gate buffers delay 16 gated
  branches by about 36 ps, and the 1.1 runs' core tree came out deeper than release 1.0's. Without the buffers the
  skid enables kept +3.4 ps of setup (top run 30).
- The 25 ps hold aim at the top pads scan shift: 3,507 of the top's 6,750 hold cells sit on core_clk shift paths
  whose median need is a few picoseconds. Repairing the memories' hold before routing, so that the routed stage
  touches no memory net and the port paths can take their own aim, is the next step.
- The top's global route ends with 6,144 tracks of overflow (release 1.0: 4,343), 2,388 of them over the corner's
  third memory column. The first detailed route and every later one end with no violation, since the nets on the
  memory pins are routed first (`runs/top_36_memory_pin_nets.rst`). Without that, the same placement left 103
  violations at the deskew memory pins (top run 35).
- The worst setup path of the top at sign-off and of flat timing runs from oduc_tx_valid to
  `u_tx_dist.oduc_tx_ready` (+30.2 ps at SS, +52.8 ps flat). The gating checks of the deskew clock gates from
  oduc_rx_ready, which bound top run 31, keep more.
- Two mutants survive and were not listed in release 1.0. The testbench was held fixed for release 1.1, so a better
  test follows later.
  - Lane, `read_release & write_release_seen` stuck at 1 in the receive elastic buffer
    (`rtl/common/ohp_elastic_buffer.sv`, line 155): the core-side pointer bank then runs while the read side is held.
    That shows only if the write pointer is non-zero just before the read side becomes active. Every receive reset
    in the benches also resets the framer, which writes nothing for at least a frame, and the core reset of
    `reset_each` lasts long enough for the write side to clear its pointer first.
  - Top, `srst_n` stuck at 1 in lane 1's transmit write-active synchronizer (`rtl/common/ohp_sync.sv`, line 18): the
    read side is released one tx_clk cycle early. That shows only when the write side becomes active right after a
    read reset shorter than the crossing. The benches reset the transmit side for 10 to 100 ns while the core side
    runs, and tx_dist grants no slot until tx_pace has counted, so the first write always follows write_active.
- Known weakness, found by a short unit simulation of the elastic buffer alone (not one of the project's benches):
  with a one-cycle read reset 1.25 to 1.5 ns after the write side's release, in the transmit configuration, the
  buffer read one stale word at one of four clock phases, and with the write clock stopped and restarted at a 4.0 ns
  period it also read stale words. The top-level benches do not reach either case. The test that follows the
  mutants above must check both.
- The receive inputs of each lane still need 90 to 100 ps of hold delay at FF, since their budget lets data change at
  the rx_clk pin edge. An earlier branch of the receive tree for the input registers was not tried.
- The sign-off DRC check runs the deck on a draw of windows of each die (36 of 56 in the lane, 351 of 1,755 in
  the top). The command does not list the windows drawn, so part of each die may not have been through the deck.
- Timing and power that involve the SRAM macros rest on their typical-only views and are estimates. The sign-off
  power of the top adds the specification's fixed memory power (69 mW, which the locked limits give for the drop)
  to the memories' own Liberty power (110.1 mW), so it and the top's static drop count the memories twice and are
  pessimistic.
- The benches at depths 6 and 8 run as the project's own CI step, not as sign-off extra benches, because the
  sign-off mutant check reads the RTL without an extra bench's macro definitions (`runs/full_pass.rst`, section 5).
- The bench runs take about 74 s together (the release run's top sign-off) against the 40 s that sign-off recommends; trace acceptance alone
  needs three multiframes (234 us of simulated time).
- The kit has no OVERLAP layer, so the SIZE of the top's LEF is the bounding box of the L.
- Two layout scripts of the top call commands that the router has and OpenROAD lacks: `flow/top/cts_repair.tcl`
  evens out the clock tree with one and `flow/top/route_repair.tcl` repairs the routed design with another
  ([tools/README.rst](tools/README.rst)). They belong in `tools/` as hooks. Moving them changes the top's layout
  inputs, so it waits for the next layout run of the top.
- Known weakness: if every lane loses the same number of words at once, each framer keeps its stale count
  until five frame alignment signals are missed, and the deskew can align misframed frames in that time. The
  specification's out-of-frame rule allows this; the bench brings the lanes back apart.

## Using the repository

The test command is:

    make ci

It runs the model tests, the tests of the project's own checks, the four-state check on the RTL, the sign-off
checks `lock`, `design`, `bench`, `mutants` and `coverage` of both levels, the benches at depths 6 and 8, the lane
flow through global placement with its checks and equivalence proof, the early sign-off runs of both levels and the
top's synthesis, and prints `N passed, N failed`. On commit `a275866`, the release 1.1 commit, it passed all 18 steps in a clean clone
with an empty home folder in about 14 minutes.

`make signoff` rebuilds both levels to GDS, builds their views and standalone constraints, applies every ECO under
`eco/` to copies of the released layouts (the null ECO must give them back unchanged), runs the sign-off command on
each level and each ECO and the project's own checks, and prints a tally; a level counts only with SIGNOFF PASS.
`SIGNOFF_ARGS=--release` runs the sign-off with the release bars. The release 1.1 run, in a clean clone of commit
`a275866`, rebuilt lane run 15 and top run 36 with views equal to the committed ones, gave SIGNOFF PASS at both
levels and for the null ECO at both, and passed 23 of 24 steps. The clock report failed on the core_clk skew, which
is pending. The release 1.0 run of commit `aedf76b` passed all 24 steps. Each release is rebuilt the same way from a
checkout of its commit. `make hold-classes` sorts the hold cells of both sign-off layouts by cause. `make handoff`
then gathers the hand-off views (GDS, LEF, Liberty of each corner, netlist, SPEF, the standalone constraints of both
modes and the reports, with a manifest) under `build/handoff/`. It takes a failed clock report only while
`signoff/pending` names that miss, as it does now. The manifest of release 1.1 is `runs/handoff_manifest.txt`, made
in the release run's clone at commit `1e8d0f9`. `make views` copies the text views into `views/`. Other targets:
`make bench`, `make lane-final`, `make lane-views`, `make top-final`, `make top-views`, `make top-picture`, `make
gray-report`, `make eco-lane`, `make eco-top`. Build output goes to `build/`.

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
