===============================================================================
Closure at the locked outline
===============================================================================

The full pass signed off lane run 11 and top run 22. This closure changed
the layout scripts, not the RTL, and ended with lane run 12 and top run 26.
This record answers each point that the full pass left open, with the runs
that decided it. The records of the single runs are ``lane_12``, ``top_23``
to ``top_26``.

1. Outline in the limits
========================

The locked limits hold the outline as goals on die_area_um2: the lane at
most 4,795 um2 and the top at most 170,440 um2 (the L's bounding box). The
outline did not change. Lane run 12 measured 4,794.43 um2 (66.258 x 72.36 um)
and passed the goal in its whole run. The top's box is 443.61 x 384.21 um,
170,439.4 um2.

2. Global-route overflow
========================

The global route of the final top (runs 25 and 26 share it) ended with
4,343 tracks of overflow, against 3,785 in run 22. Detailed routing cleared
it, as before. The congestion report was split by place, as below.

==========================================  ========  =======  ==================================================
Place                                       Overflow  Share    Cause
==========================================  ========  =======  ==================================================
Inner channel of the south leg, x = 92 to   1,363     31%      1,024 ODUCn receive bits from the deskew read
145 um, y = 82 to 94 um                                        registers to the south notch edge, beside the
                                                               receive buses of lanes 0 to 4 (horizontal)
Corner, third memory column, x = 55 to      1,162     27%      M6 over the memories, the only layer that crosses
72 um                                                          them along x, carries the data of the lanes whose
                                                               pairs sit west of it
Channel below lane 5, y = 119 to 131 um     843       19%      the same data turning north to the west notch
                                                               edge, and lanes 5 to 7 coming down
Corner, other pin channels                  664       15%      memory pin access and deskew registers
West leg channels                           189       4%       lane 6 and 7 buses
South leg, other                            122       3%
==========================================  ========  =======  ==================================================

The map of the overflow is ``doc/images/hochtor_ohp_congestion.png``,
drawn by ``flow/top/congestion_map.py`` in ``make top-grt`` from the global
route of run 25. By layer the overflow is M6 2,212, M4 1,224, M2 742, M7 86, M3 45, M5 34.
Run 23 moved the deskew pairs so that the south-leg lanes took the eastern
slots, and the overflow rose to 6,845, because the west-leg lanes' read data
then crowded the channel below lane 5. Lower routing reserves on M6 and M7
(run 15) hid the count but raised the share of the die that detailed
routing cannot fill. The overflow is set by the corner at the locked
outline: the corner is filled by memories across its width, and the
1,024-bit read and write data of eight lanes must cross it on M6 or leave
through the two channels. It stays open, listed in the README, with
detailed routing clean in every run since run 18.

3. Hold repair
==============

``make hold-classes`` follows every hold buffer to the endpoints it serves
and sorts them by cause, at the fast corner. The record of the full pass is
``runs/hold_classes_full_pass.txt``, that of the final layouts
``runs/hold_classes.txt``. The next table compares the classes (func mode;
scan classes from shift mode, which gives the same figures).

====================================  ==========  ==========  ====================================================
Class                                 Full pass   Closure     Cause, and what was done
====================================  ==========  ==========  ====================================================
Lane: scan shift, all clocks          3,377       308         chains crossed between gated branches; fixed by
                                                              the scan order per clock gate (lane run 12)
Lane: receive inputs                  1,515       1,476       the specification's budget lets data change at the
                                                              rx_clk pin edge, and the inputs wait for the
                                                              lane's receive tree; kept
Lane: system transmit inputs          163         189         budget from the mean arrival, minimum input delay
                                                              0; kept
Lane: other                           86          48          the repair's 20 ps aim
Top: ODUCn transmit inputs            4,630       5,661       budget from the mean arrival, input registers
                                                              behind the tx_dist gates clocked late; kept (run 24
                                                              tried early clocking, which the tree repair undid)
Top: scan shift, all clocks           3,083       722         as in the lane; fixed by the scan order
Top: deskew memories                  2,396       1,439       memory clock pins after the registers, 10% derate
                                                              of the typical-only views; kept
Top: other memories                   514         405         as above
Top: ODUCn receive and line outputs   655         62          the router's timer counted the output delay from
                                                              the reference register's late arrival; sign-off
                                                              needs none; fell in the closure runs, cause not
                                                              isolated
Top: lane outputs to top registers    360         64          lanes 0, 1 and 5 saw core_clk 25 to 30 ps early;
                                                              the lane arrivals now lie inside the top's spread
Top: register to register             304         493         the repair's 20 ps aim
Top: APB inputs                       134         100         budget from the mean arrival; kept
Top: other                            42          89
====================================  ==========  ==========  ====================================================

In all, the design's hold buffers fell from 53,246 (8 x 5,141 + 12,118) to
25,203 (8 x 2,021 + 9,035). The receive inputs carry more delay than they
need: the chains add about 170 ps against a need of about 120 ps at the fast
corner, which the global-route repair adds on its own estimate. That was
seen, not fixed.

The core_clk arrivals of the lanes' registers now lie at 373 to 396 ps at SS
and the top's own at 354 to 406 ps (``runs/clock_report_release_1_0.txt``), against 418
to 468 ps and 430 to 481 ps in the full pass.

4. Gray buses
=============

``make gray-report`` measures every Gray pointer bus of both levels on the
routed, extracted layouts at SS and FF, from the lane's own sign-off layout
and from the flat hierarchy: the lane's three banks and the top's 25 (three
in each lane copy and tx_pace), 56 lines in all, each with source, first
synchronizer flop, delay and spread. It runs in ``make signoff``. The worst
delay is 156.0 ps and the worst spread 120.4 ps, against 600 ps and 150 ps
(``runs/gray_report.txt``). The spread pairs one bit's late arrival with
another's early one and so includes the derate on the shared source clock
path, which makes it pessimistic. A late bit planted in lane 5's receive
bank fails the report (``make gray-report-bad``).

5. Spare cells
==============

Lane run 12 carries 240 spare cells in 16 groups and top run 26 carries 454
in 34 groups (specification, section 7). No sign-off check needed an entry
for them: equivalence, crossings, the benches on the netlists and every
layout check passed with them in place. The floorplan check
and the scan chain tracer keep them off the chains.

6. Margins
==========

The next table gives the sign-off and flat-timing slacks of the full pass
and of the closure.

=================================  ================  ================
Figure                             Full pass         Closure
=================================  ================  ================
Lane setup, sign-off               +46.3 ps          +52.6 ps
Lane hold, sign-off                +16.9 ps          +18.1 ps
Top setup, sign-off                +19.4 ps          +18.0 ps
Top hold, sign-off                 +10.3 ps          +13.1 ps
Flat timing, setup                 +21.8 ps          +7.2 ps
Flat timing, hold                  +4.7 ps           +11.1 ps
=================================  ================  ================

The top's setup lost 1.4 ps and flat setup 14.6 ps. The worst path of flat
timing is the gating check of the deskew skid clock gates from
oduc_rx_ready (top runs 25 and 26). Static drop at the top rose from 1.450%
to 1.569% of its 2% share, and the power on the workload at TT is 271.8 mW
(272.0 mW at the full pass).

7. Cells
========

=============================  ================  ================
Level                          Full pass         Closure
=============================  ================  ================
Lane, all cells                19,013            16,064
Lane, hold buffers             5,141             2,021
Lane, spare cells              0                 240
Top, own cells                 45,575            43,078
Top, hold buffers              12,118            9,035
Top, spare cells               0                 454
Design                         197,679           171,590
=============================  ================  ================
