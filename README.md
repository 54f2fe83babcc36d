# hochtor-ohp

hochtor-ohp is the OTUC8 section overhead processor of an 800G OTN framer, in ASAP7 at a 1.125 GHz core
clock. It terminates and regenerates the OTUC section layer of eight OTUC instances and hands them to the
ODUCn framer as one aligned 1,024-bit word per core cycle in each direction. It is built as eight copies of
a hardened lane partition (`ohp_lane`) and a top (`hochtor_ohp`) that holds the deskew buffer, the
transmit distribution, the APB register access and all 19 SRAM macros.

![Top layout of the release 1.2 RTL (top run 57): the L outline with lanes 0 to 4 along the south leg, lanes 5 to 7 up the west leg and the memories in the corner](doc/images/hochtor_ohp_final.png)

**Status: release 1.1 is the signed-off release; release 1.2 is in preparation.** Release 1.2 is a new RTL freeze:
the deskew's ODUCn receive output is a ring of four entries a lane, so that oduc_rx_ready reaches 43 registers and no
clock gate, macro or datapath enable; the elastic buffer's read side waits to see the write side active; and the
testbench checks every delivered word. The freeze was reopened for six defects around short resets and short frames,
found at the ports in RTL simulation, and now stands at commit `0cd3a2a`:

- The APB handshake is reset as one unit from both sides. A core reset shorter than an apb_clk period no longer
  replays the last request, a reset inside an access leaves no stale toggle or response, and an access that the
  master leaves before its response is dropped, so that its response never ends the next access.
- The APB request leaves for the core side two apb_clk edges after the access is taken. An access taken at the first
  or second edge after apb_rst_n falls, before the slave acts on the reset, is then cleared with it and executed
  once, after the reset, where it had been executed twice. Every access has two more wait cycles.
- A frame after a frame of one or two words carries the BIP-8 of the frame two earlier.
- A short core reset no longer sets ALARM.tx_underflow, and no longer loses words taken from the framer
  (ALARM.tx_loss), because the transmit read side no longer counts a write side in reset as an underflow and tx_pace
  waits until the transmit side has seen the reset.

The interface specification gives the new windows of refused accesses after a core reset and an APB reset, and the
order of an access and an APB reset (section 7.1). Six bench runs test these cases, and each failed on the RTL before
its repair. The layouts of this RTL are lane run 19 and top run 57. Both are signed off, each by a whole sign-off run
with `--record`: the lane gave SIGNOFF PASS with 28 checks at commit `511b8ac`, and the top gave SIGNOFF PASS with 30
checks at commit `b5bdde9` (levels passed on the lane's report). The two commits differ only in the default run names
of the report headers. Both records were renewed, because the APB latency moved the bench's scenario figures. Both
layouts were then rebuilt from an empty build folder, with every view equal to the committed one, and signed off
again on the bench whose bip_fas_errors run checks defect persistence frame by frame: whole runs without `--record`
gave SIGNOFF PASS with 29 checks at the lane (commit `4315681`) and 32 at the top (commit `aeab7ce`, levels and the
planted persistence fault included), each record within its bars (`runs/signoff_persistence_bench.rst`). The
release run of 1.2 has not been made. Figures that involve the SRAM macros rest on their typical-only views and are
estimates.

Release 1.1 (commit `a275866`, lane run 15, top run 36) gave SIGNOFF PASS with the release bars at both levels and
passed 23 of the 24 steps of its release run; its core_clk skew was 102.7 ps against 100 ps.

## Release 1.1 and 1.2

The next table compares release 1.1 with the layouts of the 1.2 RTL. Release 1.1 figures come from its release run
(lane run 15, top run 36); 1.2 figures from the whole sign-off runs of lane run 19 (commit `511b8ac`) and top run 57
(commit `b5bdde9`), and from the project's reports on those sign-off netlists and extractions. Margins are the worst
of every mode and corner.

| Figure | Release 1.1 | 1.2 | Run | 1.2 target |
|---|---|---|---|---|
| core_clk tree skew, insertion (SS) | 102.7 ps, 473.2 ps | 87.2 ps, 431.7 ps | top run 57, `make clock-report` | 100 ps, 595 ps |
| tx_clk tree skew, insertion (SS) | 58.6 ps, 562.1 ps | 61.6 ps, 559.7 ps | top run 57, `make clock-report` | 100 ps, 595 ps |
| rx_clk trees skew, insertion (SS) | 7.6 ps, 178.9 ps | 11.3 ps, 151.5 ps | top run 57, `make clock-report` | 80 ps, 350 ps |
| Setup, lane sign-off | +95.4 ps | +89.8 ps | lane run 19 | at least +52.6 ps |
| Setup, top sign-off | +30.2 ps | +37.6 ps | top run 57 | at least +18.0 ps |
| Setup, flat timing | +52.8 ps | +37.3 ps | top run 57, lane run 19, `make flat-timing` | at least +18.0 ps |
| Setup from oduc_rx_ready, flat timing at SS | +7.2 ps (1.0, skid gates) | +152.6 ps | top run 57, `make flat-timing` | at least +100 ps |
| Hold, lane sign-off | +11.7 ps | +12.1 ps | lane run 19 | at least 0 |
| Hold, top sign-off | +15.8 ps | +5.4 ps | top run 57 | at least 0 |
| Hold, flat timing | +2.2 ps | +10.7 ps at SS, +4.0 ps at FF | top run 57, `make flat-timing` | at least 0 |
| Hold cells in the design | 11,670 (8 x 615 + 6,750) | 6,870 (8 x 522 + 2,694) | `make hold-classes` | at most 11,670 |
| Top scan shift and scan input classes | 3,585 | 159 | `make hold-classes` | at most 773 |
| Cell area, lane | 2,998.36 um2 | 2,967.37 um2 | lane run 19 | at most 3,028.3 um2 |
| Power on the workload at TT, lane | 7.711 mW | 7.671 mW | lane run 19 | at most 7.788 mW |
| Cell area, top | 5,485.54 um2 | 5,649.82 um2 (open) | top run 57 | at most 5,485.54 um2 |
| Power on the workload at TT, top | 266.551 mW | 267.724 mW (open) | top run 57 | at most 266.551 mW |
| Static IR drop, lane and top | 0.221%, 1.220% | 0.22%, 1.33% | lane run 19, top run 57 | 1%, 2% |
| Global-route overflow, top | 6,144 tracks | 7,713 tracks | top run 57 | none set |
| Detailed-route violations, top | 0 | 0 at every route of the run | top run 57 | none set |
| Mutants caught, lane | 29 of 30, 20 of 20 | 30 of 30, 20 of 20 | lane run 19 sign-off at `4315681` | every mutant drawn |
| Mutants caught, top | 30 of 30, 19 of 20 | 29 of 30, 19 of 20 (open) | top run 57 sign-off at `aeab7ce` | every mutant drawn |
| Gray pointer buses, both levels | worst 118.5 ps, 101.8 ps | 56 buses, worst 118.6 ps, 103.3 ps | `make gray-report` on top run 57 and lane run 19, `runs/gray_report.txt` | 600 ps, 150 ps |
| Throughput, receive and transmit | 73.121%, 73.101% | 73.121%, 73.101% | bench `workload` | at least 73.0% |
| Transmit latency | 4 core cycles | 4 core cycles | every bench run | at most 7 |

The top's overflow is split by place and kind of net by `scripts/congestion_split.py`. In top run 57 the corner's
third memory column (x = 55 to 72 um, below y = 119.28 um) carries 802 tracks, 509 of them on nets of deskew memory
pins (top run 54: 616 and 378), of 7,713 in the congestion report. The largest share lies along the south leg (3,224
tracks in its inner channel and 1,244 elsewhere, 727 of those on deskew memory pin nets); the west leg carries 853.
The script found 878 of the report's net names missing from the global route's DEF and counted them as other nets.
Detailed routing closed with no violation (`runs/top_57_apb_request_stages.rst`).

## Targets and measured results

The table above gives the release 1.2 targets. The requirements' other targets are met as in release 1.1: SLVT share
as measured on release 1.1 (5.6%; not measured again on these layouts), top channels 12.00 um, routing layers M1-M6 and M1-M7, and the outline goals (lane 4,794.43 um2, top box
170,439.4 um2). The clock report passes every tree of top run 57 at SS and FF (`runs/clock_report.txt`), and flat timing passes setup and hold in both modes at both corners (`runs/flat_timing.txt`).

## RTL freeze

The RTL of release 1.1 was frozen at commit `c1d8b33`. Release 1.2 opened a new freeze at commit `0cd71b9`, for the
reasons given in the release notes (release 1.2): the clock report of release 1.1, the unit simulation of the elastic
buffer and the mutant report. It was reopened for the six defects above and is now frozen at commit `0cd3a2a`, the
last change to `rtl/`. Lane run 19 and top run 57 lay out that RTL. Top run 54, which lays out the RTL of commit
`22eb8b8` with the APB request sent at its capture, rebuilds from commit `018c846`, and the layouts of the earlier
1.2 RTL (lane run 18, top run 50) rebuild from commit `aee22e1`.

## Open items

- The top's cell area (5,649.82 um2) and power (267.724 mW) are over release 1.1's (5,485.54 um2, 266.551 mW) by 3.0%
  and 0.4% (`signoff/pending`). The output ring's 4,096 entry flops alone take 1,493 um2.
- Two mutants survive the top's sign-off mutant check (29 of 30 and 19 of 20, above the bars of 85% and 70%). The
  first holds `tx_reset_seen` in tx_pace at 1, which brings back the words lost after a short core reset. The run
  `tx_alarm_short_reset` catches that behaviour, but sign-off's bench holds only the first twelve runs, and the six
  runs on short resets and short frames run in continuous integration only. The second holds the reset of lane 1's
  transmit write-active synchronizer inactive, which release 1.2's earlier bench had caught; the runs that now reach
  it in sign-off no longer tell it apart. Neither has a test inside the twelve sign-off runs yet.
- Sign-off's bench takes twelve runs at most, so the six new runs are outside its bench, gate-level and mutant
  checks. Folding them into the twelve runs needs each to start from a running bench rather than from power-up.
- The release run of 1.2 (`make signoff SIGNOFF_ARGS=--release` in a clean clone) and `make handoff` have not been
  made, so the release commit is not yet named and the null ECO has not been applied to the 1.2 layouts.
- The SLVT share has not been measured again on lane run 19 and top run 57.
- The receive deficit of `lane_reset_lead` takes off, once, the line time that its retime of every rx_clk costs the
  latest lane. Without that the run's first settle failed after the APB latency moved the retime.
- The top's scan stitching keeps the first flop of each reset pipeline off a chain's end by matching its name, as it
  does for synchronizer first stages. A chain that ended on such a flop failed sign-off's crossing check.
- The benches take 61 s (lane) and 65 s (top) together in the whole sign-off runs at `4315681` and `aeab7ce`,
  each run beside other jobs, against the 40 s that sign-off recommends. Trace acceptance alone needs 234 us of
  simulated time.
- The end of an alignment can only be seen from the port, so the testbench does not bound the words delivered after
  it (at most four); the bound stands in the specification.
- The age-spread check of `tx_idle` relies on two constants measured in RTL simulation at the 0.8889 ns clock.
- The sign-off DRC check runs the deck on a draw of windows of each die. The command does not list the windows drawn.
- Timing and power that involve the SRAM macros rest on their typical-only views and are estimates.
- The kit has no OVERLAP layer, so the SIZE of the top's LEF is the bounding box of the L.
- Known weakness: if every lane loses the same number of words at once, each framer keeps its stale count until five
  frame alignment signals are missed, and the deskew can align misframed frames in that time.

## Using the repository

The test command is:

    make ci

It runs the model tests, the tests of the project's own checks, the four-state check on the RTL, the sign-off
checks `lock`, `design`, `bench`, `mutants` and `coverage` of both levels and the top's `faults`, all eighteen bench runs at depths 12, 6 and
8, the elastic buffer's unit testbench, the lane flow through global placement with its checks and equivalence proof,
the early sign-off runs of both levels and the top's synthesis, and prints `N passed, N failed`. The sign-off bench
holds the first twelve runs, the most that sign-off takes; the six runs on short resets and short frames run in the
depth steps. On commit `49c64e8`, whose code, constraints, testbench, views and records are those of lane run 19 and
top run 57 with the persistence bench, `.ci/run` passed all 20 steps in a clean clone with an empty home folder in
24 minutes, the top's planted persistence fault caught by bip_fas_errors.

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
