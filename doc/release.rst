.. ============================================================================
.. release.rst : hochtor-ohp releases 1.2, 1.1 and 1.0
.. ============================================================================

=========================
hochtor-ohp release notes
=========================

.. sectnum::
   :suffix: .

Release 1.2 (in preparation)
============================

Summary
-------

Release 1.2 is a new RTL freeze, for three reasons: the clock report of release 1.1, whose core_clk skew missed 100 ps
because the deskew skid clock gates took their enable from oduc_rx_ready in the same cycle; the unit simulation of the
elastic buffer, which read stale words after some resets; and the mutant report, with two survivors. The freeze was
reopened for six defects around short resets and short frames, found at the ports in RTL simulation, and its RTL is
now frozen at commit ``0cd3a2a``. Lane run 19 and top run 57 lay it out. It is not yet released: its release run
has not been made (see below).

- The deskew's ODUCn receive output is a ring of four entries a lane (specification, sections 4.1 and 8.10).
  oduc_rx_ready reaches 43 registers only, and no clock gate, macro or datapath enable depends on it in the same
  cycle. The port rules of the interface specification are kept. At the end of an alignment up to four words, not
  three, are still delivered, oduc_rx_valid falls within six core cycles of core_rst_n, and a core reset drops the
  held word.
- The elastic buffer's read side becomes active only after it has seen the write side active (specification, section
  5.4). A stopped or slow write clock is part of operation, and a slow core_clk is recovered by a core reset.
- The testbench reaches nothing inside the design and now checks every delivered word at the
  ODUCn receive port against the line. A unit testbench of the elastic buffer runs in continuous integration.
- The router's own commands of the top's layout scripts are tool hooks (``tools/tree_balance.tcl``,
  ``tools/routed_repair.tcl``). The skid clock-delay buffers are gone. The top's tree is built to a 60 ps bound and
  evened out to 40 ps. The routed hold stage gives paths between registers and memories a 10 ps aim and keeps 25 ps
  for port paths (specification, section 7.8). Signal ports keep the buffer that placement gave them.
- The clock report's insertion check and the flat timing's check of the paths from oduc_rx_ready are the project's
  own; the first had passed an insertion over its limit before its fix.
- An M5 obstruction covers the track 44 nm inside each east memory pin edge, where the router had dropped vias onto
  the pins of the mirrored deskew memories from above and padded them into the memories' own supply stripes
  (specification, section 7.2). The top's first detailed route has closed in every run since (top runs 44 to 50).
- The APB handshake is reset as one unit from both sides (specification, section 5.3). Each side keeps a release
  flag low until it has seen the other side inactive, so a core reset shorter than an apb_clk period no longer
  replays the last request, and a reset inside an access leaves no stale toggle or response. An access that the
  master leaves before its response is dropped, so its response never ends the next access. The interface gives the
  new windows: after a core reset, accesses are served again from 10 core and 3 apb_clk cycles after core_rst_n
  rises, or 9 core and 7 apb_clk cycles after it falls; after an APB reset, the APB side acts on the reset at the
  third apb_clk edge and is active again at the 8th after apb_rst_n rises.
- The APB request leaves for the core side two apb_clk edges after the access is taken, so an access taken at the
  first or second edge after apb_rst_n falls is cleared by the reset before the core side sees it. If the master
  still holds it, it is executed once, after the reset (interface, section 7.1). Every access has two more wait
  cycles than before.
- Byte 8 of a frame carries the BIP-8 of the frame two earlier also when the frame between is one or two words long.
- A transmit read that finds the write side in reset is not an underflow, so a short core reset no longer sets
  ALARM.tx_underflow.
- The core reset joins tx_rst_n at the capture flops of the transmit reset synchronizer, and tx_pace's core side
  waits after a core reset until it has seen its tap low, so a short core reset no longer loses words taken from the
  framer (ALARM.tx_loss).
- The testbench has six more runs, one for each of these cases, and each failed on the RTL before its repair.
- The run bip_fas_errors checks on seven lanes that dBDI and dIAE set and clear in exactly the 5th frame and dBIAE
  in the 3rd, with RX_STATUS read in every frame. The top's sign-off plants an inverted end-of-count compare in the
  persistence counter as a fault, which this run must catch.
- The layout flow times oduc_rx_ready 100 ps past its budget (``constraints/hochtor_ohp_flow.sdc``), so that its
  repairs keep the 100 ps that flat timing must show on those paths. Sign-off keeps the budget.
- The routed hold stage gives the paths from a port into a lane pin on the mean-arrival clocks 55 ps, keeps 30 ps
  of setup, keeps the drivers of nets over 40 um at their size, and is followed by one more routed repair of setup
  and limits (specification, section 7.8).

Open in release 1.2 so far:

- The top's cell area and power are 3.0% and 0.4% over release 1.1's, mostly for the output ring's 4,096 entry
  flops.
- Two mutants survive the top's sign-off mutant check, and the six new bench runs lie outside sign-off's twelve.

The figures of the latest layouts, each with its run, and every open item are in the README.

Release 1.1
===========

Summary
-------

Release 1.1 recovers power and area from release 1.0 by planning hold repair by cause. It changes the layout scripts
and their settings only; the RTL (frozen at ``c1d8b33``), the testbench, the budgets, uncertainties, derates and the
outline are those of release 1.0. The plan is in the specification, section 7.7. In short:

- Hold is repaired once, on the routed and extracted design, by a scripted stage at the end of detailed routing, with
  the delay cells HB1xp67 to HB4xp67 allowed for that repair alone. The steps before routing repair setup only.
- The repair pads no endpoint that already meets its aim (12 ps in the lane, 25 ps at the top).
- New cells on memory pins are placed 3 um and more out from the pins, slew and capacitance are repaired on the new
  nets, and the stage routes until no violation is left.
- Setup repair aims at 60 ps in the lane and at 40 ps and then 30 ps at the top, and one clock buffer goes ahead of
  each of the 16 deskew skid clock gates.
- The top's detailed route, its routed repair and the hold stage route the 3,813 nets on memory pins first, so that
  those nets take their tracks before any other wire (top run 36).

Release 1.1 is built from commit ``a275866``, whose layout scripts give lane run 15 and top run 36.
``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of that commit, rebuilt both levels to GDS, applied the
null ECO to both and ran every sign-off with the release bars. The rebuilt views equal the committed ones byte for
byte, and the top's final DEF equals that of an earlier clean build of the same scripts. Later commits change
documents, reports, pictures and the pending list only. Release 1.1 can be rebuilt the same way: check out commit
``a275866`` and run ``make signoff SIGNOFF_ARGS=--release``.

=====================================  ==================================================================
Item                                   Result
=====================================  ==================================================================
Lane (ohp_lane), --release             SIGNOFF PASS, 28 checks passed (lock not applicable in a clean clone)
Top (hochtor_ohp), --release           SIGNOFF PASS, 30 checks passed, record 23 of 23 within the bars of the
                                       record renewed on top run 31 (lock not applicable in a clean clone)
Null ECO, lane and top                 databases equal to the released ones; SIGNOFF PASS at both levels
                                       (lane 28 checks, top 30), frozen 13 of 13 and 14 of 14, record 23 of
                                       23 judged
Project's own checks                   flat timing (+52.8 ps setup, +2.2 ps hold), Gray report (56 buses), scan
                                       shift, four-state checks, SLVT share and floorplan check passed; the clock
                                       tree report failed on the core_clk skew (102.7 ps against 100 ps)
make signoff steps                     23 of 24 passed in about three and a half hours; the clock report
                                       failed on the core_clk skew
make ci                                18 of 18 passed in a clean clone with an empty home folder
=====================================  ==================================================================

``make handoff`` then gathered the hand-off views of the same run under ``build/handoff/`` (37 files, 772 MB), in
the same clone brought to commit ``1e8d0f9``, which changes documents, reports, the pending list and the hand-off
rule only. Its manifest is kept as ``runs/handoff_manifest.txt``. The clock tree report goes in as it failed, on the
core_clk skew, because the pending list names that miss; without that row the hand-off refuses it. ``make
standalone-sdc-check`` then timed each level, mode and corner flat with the source and the written constraints and
found no difference (8 of 8, ``runs/standalone_sdc_check.txt``).

The class table of the hold cells at the fast corner, release 1.0 against 1.1, is given below (func mode,
``make hold-classes``).

==========================================  ==============  ==============
Class                                       Release 1.0     Release 1.1
==========================================  ==============  ==============
Lane receive inputs, per lane               1,476           492
Lane system transmit inputs, per lane       189             101
Lane scan shift and scan inputs, per lane   323             22
Lane other, per lane                        33              0
Top ODUCn transmit inputs                   5,661           1,758
Top deskew memories                         1,439           694
Top other memories                          405             174
Top scan shift and scan inputs              773             3,585
Top register to register                    493             274
Top APB inputs                              100             53
Top other                                   164             212
Design                                      25,203          11,670
==========================================  ==============  ==============

Power and area at both levels are given below (sign-off on the workload at TT).

==========================  ===================  ===================
Figure                      Release 1.0          Release 1.1
==========================  ===================  ===================
Lane cell area              3,068.65 um2         2,998.36 um2
Lane power                  8.141 mW             7.711 mW
Top cell area               5,797.85 um2         5,485.54 um2
Top power                   271.842 mW           266.551 mW
Lane setup, hold            +52.6 ps, +18.1 ps   +95.4 ps, +11.7 ps
Top setup, hold             +18.0 ps, +13.1 ps   +30.2 ps, +15.8 ps
Flat setup, hold            +7.2 ps, +11.1 ps    +52.8 ps, +2.2 ps
==========================  ===================  ===================

Open in release 1.1:

- The core_clk tree's skew is 102.7 ps at SS against 100 ps (``signoff/pending``), from the skid clock-gate buffers
  and a deeper core tree.
- The 25 ps aim at the top puts 3,507 hold cells on core_clk scan shift paths whose median need is a few
  picoseconds.

The two mutants that survive since release 1.0 and the elastic buffer weakness found by a unit simulation are listed
in the README.

The layout picture and records are in ``doc/images/`` and ``runs/`` (lane runs 13 to 15, top runs 27 to 36).

Release 1.0
===========

Summary
-------

Release 1.0 of hochtor-ohp is built from commit ``aedf76b``, whose layout scripts give lane run 12 and top run 26.
``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of that commit, rebuilt both levels to GDS, applied
the null ECO to both and signed everything off with the release bars. Later commits change documents and the list of
CI steps only. The runs are summarized below. Release 1.0 can still be rebuilt: check out commit ``aedf76b`` and run
``make signoff SIGNOFF_ARGS=--release``.

=====================================  ==================================================================
Item                                   Result
=====================================  ==================================================================
Lane (ohp_lane), --release             SIGNOFF PASS, 28 checks passed (lock not applicable in a clean clone)
Top (hochtor_ohp), --release           SIGNOFF PASS, 30 checks passed (lock not applicable in a clean clone)
Null ECO, lane, sign-off               SIGNOFF PASS, 28 checks, frozen 13 of 13 and record 23 of 23 judged
Null ECO, top, sign-off                SIGNOFF PASS, 30 checks, frozen 14 of 14 and record 23 of 23 judged
Project's own checks                   flat timing (+7.2 ps setup, +11.1 ps hold), clock trees, Gray report (56 buses), scan shift,
                                       four-state checks, SLVT share and floorplan check passed
make signoff steps                     24 of 24 passed in about three hours, the rebuilt netlists and DEF files equal to
                                       those of lane run 12 and top run 26
=====================================  ==================================================================

Hand-off
--------

``make handoff`` gathered the views below from the same run, under ``build/handoff/`` (37 files, 771 MB). Its
manifest, with the size, checksum and source run of every file, is kept as ``runs/handoff_manifest_release_1_0.txt``. It names
the work tree as changed in one path, ``runs/gray_report.txt``, which the Gray report of ``make signoff`` writes again
with its own session times; its figures are those committed. ``make standalone-sdc-check`` then timed each level, mode
and corner flat with the source and the written constraints and found no difference in any path group (8 of 8,
``runs/standalone_sdc_check_release_1_0.txt``). The text views that integration
reads (LEF, Liberty of three corners and the standalone SDC of both modes of both levels) are also committed in
``views/``, and each level's sign-off run showed them equal to the rebuilt ones.

==========================  ======================================================================================
Level                       Files
==========================  ======================================================================================
ohp_lane, hochtor_ohp       final database and DEF, GDS (the top's with the lane's merged), final netlist, SPEF at
                            SS, TT and FF, LEF, Liberty at slow, typical and fast, standalone SDC of func and shift
                            at slow and fast, sign-off report and verdict
Both                        Gray report, clock tree report, flat timing summary, manifest
==========================  ======================================================================================

The integration notes give what the chip team needs to place, supply, clock and test the block.

Known limits
------------

- Figures that involve the SRAM macros rest on their typical-only views with a 10% derate and are estimates.
- The top's global route ends with 4,343 tracks of overflow in the corner and the inner channels, which detailed
  routing clears.
- The worst setup path of the top and of flat timing is the gating check of the deskew skid clock gates from
  oduc_rx_ready (+18.0 ps at sign-off, +7.2 ps flat).
- The sign-off DRC check runs the deck on a draw of windows of each die.
- The benches at depths 6 and 8 run as a CI step of the project's own, not as sign-off extra benches.
- If every lane loses the same number of words at once, the deskew can align misframed frames until the framers
  declare loss of frame.
