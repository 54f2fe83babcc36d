# hochtor-ohp

hochtor-ohp is the OTUC8 section overhead processor of an 800G OTN framer, in ASAP7 at a 1.125 GHz core
clock. It terminates and regenerates the OTUC section layer of eight OTUC instances and hands them to the
ODUCn framer as one aligned 1,024-bit word per core cycle in each direction. It is built as eight copies of
a hardened lane partition (`ohp_lane`) and a top (`hochtor_ohp`) that holds the deskew buffer, the
transmit distribution, the APB register access and all 19 SRAM macros.

![Top layout of release 1.1 (top run 36): the L outline with lanes 0 to 4 along the south leg, lanes 5 to 7 up the west leg and the memories in the corner](doc/images/hochtor_ohp_final.png)

**Status: release 1.1 is the signed-off release; release 1.2 is in preparation and not signed off.** Release 1.2 is a
new RTL freeze: the deskew's ODUCn receive output is a ring of four entries a lane, so that oduc_rx_ready reaches 43
registers and no clock gate, macro or datapath enable; the elastic buffer's read side now waits to see the write side
active, which removes three reset faults that a unit testbench found; and the testbench checks every delivered word.
The lane of release 1.2 is laid out and passed every layout check of its sign-off (lane run 18). The top is not:
top run 42 laid out an RTL in which the deskew slices read an undeclared copy of out_valid, which synthesis left
undriven, and top run 43, on the fixed RTL, did not close its first detailed route at the deskew memories' pins. The
figures of top run 42 below stand for its layout only. Figures that involve the SRAM macros rest on their
typical-only views and are estimates.

Release 1.1 (commit `a275866`, lane run 15, top run 36) gave SIGNOFF PASS with the release bars at both levels and
passed 23 of the 24 steps of its release run; its core_clk skew was 102.7 ps against 100 ps.

## Release 1.1 and the work toward 1.2

The next table compares release 1.1 with the latest layouts of the 1.2 RTL. Release 1.1 figures come from its
release run (lane run 15, top run 36); 1.2 figures from lane run 18 (sign-off) and top run 42 (the project's own
reports on its sign-off netlist and extraction, or the flow's final report where marked). Margins are the worst of
every mode and corner.

| Figure | Release 1.1 | 1.2 work | Run | 1.2 target |
|---|---|---|---|---|
| core_clk tree skew, insertion (SS) | 102.7 ps, 473.2 ps | 82.9 ps, 419.3 ps | top run 42, `make clock-report` | 100 ps, 595 ps |
| tx_clk tree skew, insertion (SS) | 58.6 ps, 562.1 ps | 66.8 ps, 611.1 ps (pending) | top run 42, `make clock-report` | 100 ps, 595 ps |
| rx_clk trees skew, insertion (SS) | 7.6 ps, 178.9 ps | 7.5 ps, 151.9 ps | top run 42, `make clock-report` | 80 ps, 350 ps |
| Setup, lane sign-off | +95.4 ps | +96.1 ps | lane run 18 | at least +52.6 ps |
| Setup, top | +30.2 ps (sign-off) | +40.2 ps (flow) | top run 42 | at least +18.0 ps |
| Setup, flat timing | +52.8 ps | +54.7 ps | top run 42, lane run 18, `make flat-timing` | at least +18.0 ps |
| Setup from oduc_rx_ready, flat timing at SS | +7.2 ps (1.0, skid gates) | +116.6 ps | top run 42, `make flat-timing` | at least +100 ps |
| Hold, lane sign-off | +11.7 ps | +11.5 ps | lane run 18 | at least 0 |
| Hold, top | +15.8 ps (sign-off) | +9.7 ps (flow) | top run 42 | at least 0 |
| Hold, flat timing | +2.2 ps | -1.3 ps (one scan input path) | top run 42, `make flat-timing` | at least 0 |
| Hold cells in the design | 11,670 (8 x 615 + 6,750) | 6,452 (8 x 507 + 2,396) | `make hold-classes` | at most 11,670 |
| Top scan shift and scan input classes | 3,585 | 146 | `make hold-classes` | at most 773 |
| Cell area, lane | 2,998.36 um2 | 2,994.22 um2 | lane run 18 | at most 3,028.3 um2 |
| Power on the workload at TT, lane | 7.711 mW | 7.693 mW | lane run 18 | at most 7.788 mW |
| Cell area and power, top | 5,485.54 um2, 266.551 mW | not measured | none | at most release 1.1's |
| Static IR drop, lane | 0.221% | 0.248% | lane run 18 | 1% |
| Global-route overflow, top | 6,144 tracks | 9,693 tracks (top run 43: 6,402) | top runs 42, 43 | none set |
| Detailed-route violations, top | 0 | 0 (top run 43: 40 left) | top runs 42, 43 | none set |
| Mutants caught, lane | 29 of 30, 20 of 20 | 30 of 30, 20 of 20 | CI at commit `fdd36af` | every mutant drawn |
| Mutants caught, top | 30 of 30, 19 of 20 | 29 of 30, 20 of 20 | `signoff --only mutants` at commit `0cd71b9` | every mutant drawn |
| Gray pointer buses, both levels | worst 118.5 ps, 101.8 ps | 56 buses within 600 ps and 150 ps | `make gray-report`, `runs/gray_report.txt` | 600 ps, 150 ps |
| Throughput, receive and transmit | 73.121%, 73.101% | 73.121%, 73.101% | bench `workload` | at least 73.0% |
| Transmit latency | 4 core cycles | 4 core cycles | every bench run | at most 7 |

The top's overflow is split by place and kind of net by `scripts/congestion_split.py`. In top run 36 the corner's
third memory column (x = 55 to 72 um, below y = 119.28 um) carried 1,501 tracks, 839 of them on nets of deskew
memory pins; in top run 42 it carried 934 (567 on deskew memory pins), and the output ring moved overflow into the
west leg (2,483 tracks, 350 on ring nets) next to the receive pins on the west notch edge. Top run 43 came to 6,402
tracks, 880 over that column.

## Targets and measured results

The table above gives the release 1.2 targets. The requirements' other targets are met as in release 1.1: SLVT share
5.6%, partition utilization 58.3% at global placement, top channels 12.00 um, routing layers M1-M6 and M1-M7, and the
outline goals (lane 4,794.43 um2, top box 170,439.4 um2). The top's static IR drop was 1.220% in release 1.1; the top
of release 1.2 has no sign-off run yet.

## RTL freeze

The RTL of release 1.1 was frozen at commit `c1d8b33`. Release 1.2 opens a new freeze, for the reasons given in the
release notes (release 1.2): the clock report of release 1.1, the unit simulation of the elastic buffer and the mutant
report. The freeze commit is named once the top of the 1.2 RTL has been signed off.

## Open items

- The top of the 1.2 RTL has no signed-off layout. Its first detailed route closes or not with small changes of the
  placement at the deskew memories' pin edges (top runs 40 and 43 failed, 36 to 39, 41 and 42 closed;
  `runs/top_43_route_not_closed.rst`). Top run 42's netlist left the slices' read slots undriven
  (`runs/top_42_undeclared_valid.rst`), and synthesis now fails on such a net.
- tx_clk insertion 611.1 ps at SS against 595 ps in top run 42 (`signoff/pending`); the top's tree is built to a
  60 ps bound since top run 39. The clock report passed this insertion until its fix in this work.
- Flat timing misses hold by 1.3 ps at FF on one path, from the scan_in[14] port through the top to the first flop of
  a transmit chain of lane 4, in both modes.
- One mutant of the top survives: bit 2 of lane 5's captured record age in the minimum of the age spread
  (`rtl/top/deskew.sv`, line 233). The `tx_idle` run now reads the age spread after an alignment with lane 5 trailing
  and checks it against the lane skew; it caught this change on a private copy of the RTL at the bench's default
  seed, but in the sign-off mutant check of commit `1e6a4d1` the mutant still survived. Lane 5's age at the
  alignment depends on when an APB write reaches the deskew, and there its bit 2 was not set. A check that retries the
  alignment until the age has that bit is the next step.
- The lane's whole sign-off run of lane run 18 ran while the testbench was being rebuilt. With the finished testbench
  (commit `9c9960b`) its design, bench, coverage, power and gate-level checks passed in a partial run (gate-level 24
  of 24), and its mutant check in continuous integration; a whole run with `--record` is still to be made.
- The benches take about 150 s together on a loaded machine against the 40 s that sign-off recommends. Trace
  acceptance alone needs 234 us of simulated time.
- The end of an alignment can only be seen from the port, so the testbench no longer bounds the words delivered
  after it (at most four); the bound stands in the specification.
- The sign-off DRC check runs the deck on a draw of windows of each die. The command does not list the windows drawn.
- Timing and power that involve the SRAM macros rest on their typical-only views and are estimates.
- The kit has no OVERLAP layer, so the SIZE of the top's LEF is the bounding box of the L.
- Known weakness: if every lane loses the same number of words at once, each framer keeps its stale count until five
  frame alignment signals are missed, and the deskew can align misframed frames in that time.
- The committed views are those of lane run 18 and top run 42. The top's views therefore do not match the RTL of the
  current commit.

## Using the repository

The test command is:

    make ci

It runs the model tests, the tests of the project's own checks, the four-state check on the RTL, the sign-off
checks `lock`, `design`, `bench`, `mutants` and `coverage` of both levels, the benches at depths 6 and 8, the lane
flow through global placement with its checks and equivalence proof, the early sign-off runs of both levels and the
top's synthesis, and prints `N passed, N failed`. On commit `a275866`, the release 1.1 commit, it passed all 18 steps in a clean clone
with an empty home folder in about 14 minutes. It now has 19 steps, with the elastic buffer's unit testbench, and on
commit `1e6a4d1` it passed all 19 in a clean clone with an empty home folder in about 24 minutes, over the 20 minutes
it aims at.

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
