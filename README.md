# hochtor-ohp

hochtor-ohp is the OTUC8 section overhead processor of an 800G OTN framer, in ASAP7 at a 1.125 GHz core
clock. It terminates and regenerates the OTUC section layer of eight OTUC instances and hands them to the
ODUCn framer as one aligned 1,024-bit word per core cycle in each direction. It is built as eight copies of
a hardened lane partition (`ohp_lane`) and a top (`hochtor_ohp`) that holds the deskew buffer, the
transmit distribution, the APB register access and all 19 SRAM macros.

![Top layout of the release 1.2 work (top run 50): the L outline with lanes 0 to 4 along the south leg, lanes 5 to 7 up the west leg and the memories in the corner](doc/images/hochtor_ohp_final.png)

**Status: release 1.1 is the signed-off release; release 1.2 is in preparation.** Release 1.2 is a new RTL freeze:
the deskew's ODUCn receive output is a ring of four entries a lane, so that oduc_rx_ready reaches 43 registers and no
clock gate, macro or datapath enable; the elastic buffer's read side now waits to see the write side active, which
removes three reset faults that a unit testbench found; and the testbench checks every delivered word. The layouts of
the 1.2 RTL are lane run 18 and top run 50. Both are signed off: the lane gave SIGNOFF PASS in its whole
sign-off run with `--record` (commit `1e35c21`, 28 checks), and the top gave SIGNOFF PASS in a whole run without it
(commit `5bba7f6`, 31 checks, the record's 26 figures within its bars). Two earlier whole top runs had failed only the
levels check, since they began before the lane's run had written its report. The release run of 1.2 has not been made, and three
targets of the release are missed (open items below). Figures that involve the SRAM macros rest on their typical-only
views and are estimates.

Release 1.1 (commit `a275866`, lane run 15, top run 36) gave SIGNOFF PASS with the release bars at both levels and
passed 23 of the 24 steps of its release run; its core_clk skew was 102.7 ps against 100 ps.

## Release 1.1 and 1.2

The next table compares release 1.1 with the layouts of the 1.2 RTL. Release 1.1 figures come from its release run
(lane run 15, top run 36); 1.2 figures from the whole sign-off runs of lane run 18 and top run 50 with `--record`
(commit `bcb4fb6` for the top, `1e35c21` for the lane), and from the project's reports on those sign-off netlists and
extractions. Margins are the worst of every mode and corner.

| Figure | Release 1.1 | 1.2 | Run | 1.2 target |
|---|---|---|---|---|
| core_clk tree skew, insertion (SS) | 102.7 ps, 473.2 ps | 73.7 ps, 469.2 ps | top run 50, `make clock-report` | 100 ps, 595 ps |
| tx_clk tree skew, insertion (SS) | 58.6 ps, 562.1 ps | 64.2 ps, 582.1 ps | top run 50, `make clock-report` | 100 ps, 595 ps |
| rx_clk trees skew, insertion (SS) | 7.6 ps, 178.9 ps | 7.5 ps, 148.9 ps | top run 50, `make clock-report` | 80 ps, 350 ps |
| Setup, lane sign-off | +95.4 ps | +96.1 ps | lane run 18 | at least +52.6 ps |
| Setup, top sign-off | +30.2 ps | +37.0 ps | top run 50, SIGNOFF PASS at `5bba7f6` | at least +18.0 ps |
| Setup, flat timing | +52.8 ps | +46.3 ps | top run 50, lane run 18, `make flat-timing` | at least +18.0 ps |
| Setup from oduc_rx_ready, flat timing at SS | +7.2 ps (1.0, skid gates) | +129.0 ps | top run 50, `make flat-timing` | at least +100 ps |
| Hold, lane sign-off | +11.7 ps | +11.5 ps | lane run 18 | at least 0 |
| Hold, top sign-off | +15.8 ps | +5.6 ps | top run 50 | at least 0 |
| Hold, flat timing | +2.2 ps | -7.8 ps at SS, +5.6 ps at FF (open) | top run 50, `make flat-timing` | at least 0 |
| Hold cells in the design | 11,670 (8 x 615 + 6,750) | 7,179 (8 x 507 + 3,123) | `make hold-classes` | at most 11,670 |
| Top scan shift and scan input classes | 3,585 | 187 | `make hold-classes` | at most 773 |
| Cell area, lane | 2,998.36 um2 | 2,994.22 um2 | lane run 18 | at most 3,028.3 um2 |
| Power on the workload at TT, lane | 7.711 mW | 7.693 mW | lane run 18 | at most 7.788 mW |
| Cell area, top | 5,485.54 um2 | 5,720.14 um2 (open) | top run 50 | at most 5,485.54 um2 |
| Power on the workload at TT, top | 266.551 mW | 268.207 mW (open) | top run 50 | at most 266.551 mW |
| Static IR drop, lane and top | 0.221%, 1.220% | 0.25%, 1.46% | lane run 18, top run 50 | 1%, 2% |
| Global-route overflow, top | 6,144 tracks | 6,551 tracks | top run 50 (global route of top run 46) | none set |
| Detailed-route violations, top | 0 | 0 at every route of the run | top run 50 | none set |
| Mutants caught, lane | 29 of 30, 20 of 20 | 30 of 30, 20 of 20 | lane run 18 sign-off | every mutant drawn |
| Mutants caught, top | 30 of 30, 19 of 20 | 30 of 30, 20 of 20 | `signoff --only mutants` at commit `1e35c21` | every mutant drawn |
| Gray pointer buses, both levels | worst 118.5 ps, 101.8 ps | 56 buses, worst 120.9 ps, 102.2 ps | `make gray-report`, `runs/gray_report.txt` | 600 ps, 150 ps |
| Throughput, receive and transmit | 73.121%, 73.101% | 73.121%, 73.101% | bench `workload` | at least 73.0% |
| Transmit latency | 4 core cycles | 4 core cycles | every bench run | at most 7 |

The top's overflow is split by place and kind of net by `scripts/congestion_split.py`. In top run 36 the corner's
third memory column (x = 55 to 72 um, below y = 119.28 um) carried 1,501 tracks, 839 of them on nets of deskew
memory pins; in top run 50 it carries 864 (498 on deskew memory pins) of 6,401 in the congestion report. In top run 42
the output ring had drawn overflow into the west leg (2,483 tracks, 350 on ring nets); in top run 50 the ring's nets
carry 350 tracks in all, 33 of them in the west leg, which carries 275. The largest share now lies along the south
leg (1,881 tracks, 1,466 on deskew memory pin nets, and 2,107 in its inner channel), where placement put the input
registers of the deskew slices beside their lanes (`runs/top_50_last_routed_repair.rst`).

## Targets and measured results

The table above gives the release 1.2 targets. The requirements' other targets are met as in release 1.1: SLVT share
5.6%, partition utilization 58.3% at global placement, top channels 12.00 um, routing layers M1-M6 and M1-M7, and the
outline goals (lane 4,794.43 um2, top box 170,439.4 um2). The clock report passes every tree of top run 50 at SS and
FF (`runs/clock_report.txt`).

## RTL freeze

The RTL of release 1.1 was frozen at commit `c1d8b33`. Release 1.2 opens a new freeze at commit `0cd71b9`, the last
change to `rtl/`, for the reasons given in the release notes (release 1.2): the clock report of release 1.1, the unit
simulation of the elastic buffer and the mutant report. Lane run 18 and top run 50 lay out that RTL.

## Open items

- Flat timing misses hold at SS on the paths from oduc_rx_ready into the deskew's ring control registers: -7.8 ps in
  func mode (5 endpoints) and -3.6 ps in shift mode (top run 50 with lane run 18, `runs/flat_timing.txt`,
  `signoff/pending`). Hold passes at FF (+5.6 ps) and in the top's own sign-off at every corner. These registers are
  clocked up to 87 ps after the mean core_clk arrival that the port budget counts from; the flow times oduc_rx_ready
  100 ps past its budget for setup, and its routed hold stage judges port paths at FF against the top's own
  reference. The paths keep +129.0 ps of setup in flat timing.
- The top's cell area (5,720.14 um2) and power (268.207 mW) are over release 1.1's (5,485.54 um2, 266.551 mW) by 4.3%
  and 0.6% (`signoff/pending`). The output ring's 4,096 entry flops alone take 1,493 um2; the smaller hold repair
  gave back part of it.
- The release run of 1.2 (`make signoff SIGNOFF_ARGS=--release` in a clean clone) and `make handoff` have not been
  made, so the release commit is not yet named and the null ECO has not been applied to the 1.2 layouts.
- The benches take about 90 to 100 s together in sign-off against the 40 s that it recommends. Trace acceptance
  alone needs 234 us of simulated time.
- The end of an alignment can only be seen from the port, so the testbench no longer bounds the words delivered
  after it (at most four); the bound stands in the specification.
- The age-spread check of `tx_idle` relies on two constants measured in RTL simulation at the 0.8889 ns clock (the
  alignment's latency to the first sof, and its spread of +/- 0.5 words). At gate level it ran only inside sign-off's
  gate-level check, which passed 24 of 24 at commit `1e35c21`.
- The sign-off DRC check runs the deck on a draw of windows of each die (351 of the top's 1,755). The command does
  not list the windows drawn.
- Timing and power that involve the SRAM macros rest on their typical-only views and are estimates.
- The kit has no OVERLAP layer, so the SIZE of the top's LEF is the bounding box of the L.
- Known weakness: if every lane loses the same number of words at once, each framer keeps its stale count until five
  frame alignment signals are missed, and the deskew can align misframed frames in that time.

## Using the repository

The test command is:

    make ci

It runs the model tests, the tests of the project's own checks, the four-state check on the RTL, the sign-off
checks `lock`, `design`, `bench`, `mutants` and `coverage` of both levels, the benches at depths 6 and 8, the lane
flow through global placement with its checks and equivalence proof, the early sign-off runs of both levels and the
top's synthesis, and prints `N passed, N failed`. On commit `a275866`, the release 1.1 commit, it passed all 18 steps in a clean clone
with an empty home folder in about 14 minutes. It now has 19 steps, with the elastic buffer's unit testbench, and on
commit `2d65b98`, whose code, constraints, testbench and records are those of the 1.2 layouts above, it passed all 19
in a clean clone with an empty home folder in 19 minutes, while two sign-off runs shared the machine.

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
`signoff/pending` names that miss. The manifest of release 1.1 is `runs/handoff_manifest.txt`, made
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
