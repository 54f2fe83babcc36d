===============================================================================
Top run 36: memory pin nets routed first
===============================================================================

1. Cause
========

The clean rebuild of top run 35 failed because its first detailed route did
not close. It left 103 violations after seven rounds, and the router gave up
on them:

::

   [WARNING DRT-9910] 103 violations are left after 7 rounds; this layout does not close.
   [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.

All 103 lie on M4 at the pin edges of the deskew memories of slices 0, 1, 3,
4, 5 and 7 (64 metal spacing, 33 end-of-line spacing, 3 shorts). Each names
a memory pin net (write data, write mask ties, read data) and the memory's
own obstruction or supply stripe. The routed setup repair and the hold stage
then routed on top of this route and kept the five shorts that the
extraction refused.

The memory's data pins are 24 nm squares at a pitch of 144 nm on M4, between
the memory's own M4 supply stripes (96 nm wide, one every 384 nm). Of the
208 signal pins, 78 lie 24 nm from a stripe. A pin there can only be reached
straight along its own track, and wires of other nets that pass in front of
the pins take those tracks. Top run 31 had closed on the same floorplan with
a slightly different netlist, so the route was close to its edge.

2. Tries on the database of run 35
==================================

Each try started from the global route of run 35 with 8 threads. The first
route of run 35 repeats exactly, so the counts compare directly.

==============================================  ==============================
Try                                             First detailed route
==============================================  ==============================
Run 35 as built                                 103 left after 7 rounds
Wires allowed off the tracks                    103, the same count each round
Vias kept inside the M4 pins                    103, the same count each round
Nets of the report and their neighbours         131 after one round, rising
removed and routed again, three rounds
Rows free of logic 1.2 um from every memory     130 left, global route
pin edge (placement blockages, from the         overflow 10,993 (run 35:
floorplan on)                                   6,144), routed setup -49.7 ps
Memory pin nets (3,813) routed first            0 after 396 s
==============================================  ==============================

The blockage pushed the channel logic into the gaps beside the corner, where
the global route then overflowed. Routing the memory pin nets first leaves
the placement as it was and gives those nets their tracks before any other
wire passes. The option is the router's own, so it is set in
``tools/route_memory_nets.tcl``, which the top's flow runs ahead of the
detailed route. The routed setup repair (``flow/top/route_repair.tcl``) and
the routed hold stage take the same router options.

3. Result
=========

Top run 36 is the rebuild of run 35 with that change, from the committed
scripts: the top synthesized on the views of lane run 15, 8 threads. Every
route of the stage closed.

=======================================================  ==================
Figure (flow)                                            Run 36
=======================================================  ==================
Global-route overflow                                    6,144 tracks
First detailed route                                     0 violations
Routed setup repair, slow setup (flow extraction)        +9.0 to +11.8 ps
Ends under the 25 ps hold aim before the hold stage      6,015
Cells new or resized by the hold stage                   6,905
Fast hold after the hold stage (flow extraction)         +20.7 ps
Detailed route after the hold stage                      0 violations
=======================================================  ==================

4. Sign-off and reports
=======================

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit
``a275866`` rebuilt this run and signed it off. Its final DEF equals that of
an earlier clean build of the same scripts, and its views equal the
committed ones, byte for byte. The figures below come from that run's sign-off of the
top and from ``make hold-classes``, ``make flat-timing`` and ``make
clock-report`` on its layouts.

======================================  ================  ================
Figure                                  Run 31            Run 36
======================================  ================  ================
Cells after routing                     41,275            40,837
Hold cells                              6,888             6,750
Cell area                               5,503.12 um2      5,485.54 um2
Power, workload at TT                   266.57 mW         266.551 mW
Setup WNS, every mode and corner        +18.8 ps          +30.2 ps
Hold WNS, every mode and corner         +1.0 ps           +15.8 ps
Static drop, worst rail                 1.220%            1.220%
Flat timing setup, hold                 +33.4, -10.3 ps   +52.8, +2.2 ps
core_clk tree skew at SS                120.9 ps          102.7 ps
Global-route overflow                   4,966             6,144
======================================  ================  ================

The class table at the fast corner (func mode) is given below for the
classes that hold more than 50 buffers in either run.

==============================  ==============  ==============
Class                           Run 31          Run 36
==============================  ==============  ==============
Scan shift, core_clk            3,829           3,507
ODUCn transmit inputs           1,421           1,758
Deskew memories                 989             694
Other memories                  292             174
Register to register, core_clk  188             271
APB inputs                      53              53
Lane outputs to top registers   42              83
Top registers to lane inputs    15              70
Receive inputs to lanes         2               56
==============================  ==============  ==============

Flat timing now meets hold at every ODUCn transmit input (the worst
hold path is +2.2 ps, oduc_tx_valid into a fill flag of u_tx_dist), which
run 31 missed by 10.3 ps at oduc_tx_data[912], so that pending item is
closed. The core_clk skew still misses its limit by 2.7 ps. The rebuilt
netlist differs from run 31's from synthesis on, so the routes and the
reference registers of the port budgets differ as well, and the class
shares moved between the ODUCn inputs, the memories and the lane
interface.

The release run's tally and verdicts (``make signoff``, excerpt):

::

   PASS lane_signoff (2102 s) SIGNOFF PASS ohp_lane: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
   PASS top_signoff (5920 s) SIGNOFF PASS hochtor_ohp: 30 passed; not applicable: lock, frozen, antenna, faults
   PASS flat_timing (219 s)
   FAIL clock_report (118 s, exit 2), log build/signoff_steps/clock_report.log
        FAIL core_clk from core_clk: skew 102.7 ps over 100 ps
   PASS eco_none_lane_signoff (5314 s) SIGNOFF PASS ohp_lane: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   PASS eco_none_top_signoff (9577 s) SIGNOFF PASS hochtor_ohp: 30 passed; not applicable: lock, antenna, rebuilt, faults
   23 passed, 1 failed

The top's sign-off gave the figures below (``report.json``):

::

   setup/func/SS   0.030226 ns (at least 0), oduc_tx_valid to u_tx_dist.oduc_tx_ready$_DFF_P_/D
   hold/func/SS    0.024096 ns (at least 0), oduc_tx_valid to u_tx_dist.g_lane[1].fill_flag$_DFF_P_/D
   drop/VDD        1.1946 % (at most 2), 8.36 mV
   drop/VSS        1.2201 % (at most 2), 8.54 mV
   power_mw=266.55 cell_area_um2=5485.5 wire_length_um=8.2349e+05 synth_cells=23633
   setup_slack_ns=0.030226 hold_slack_ns=0.015783
   PASS  record       23 of 23 items passed
