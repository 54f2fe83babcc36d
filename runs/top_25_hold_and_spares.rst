===============================================================================
Top run 25: scan order by clock gate, spare cells, lane run 12 views
===============================================================================

1. Cause
========

Top run 22 held 12,118 hold buffers among its 45,575 cells. The class
report (``make hold-classes``, ``runs/hold_classes_full_pass.txt``) sorted
them as below at the fast corner, func mode.

============================  =======  =========  ==========================================================
Class                         Buffers  Need (ps)  Cause
============================  =======  =========  ==========================================================
ODUCn transmit inputs         4,630    34 to 57   budget from the mean arrival (226 ps), input registers
                                                  behind the tx_dist clock gates clocked up to 280 ps
Scan shift, core_clk          3,075    up to 28   chain hops between branches of different clock gates, and
                                                  the repair's 20 ps aim on the rest
Deskew memories               2,396    up to 65   memory clock pins 267 to 291 ps against registers at 216
                                                  to 243 ps, 10% derate of the typical-only views
Other memories                514      up to 26   as above
ODUCn receive outputs         435      none       the router's timer counts the output delay from the
                                                  reference register's late arrival; sign-off needs none
Lane outputs to top           360      up to 2    lanes 0, 1 and 5 see core_clk 25 to 30 ps before lanes
registers                                         3, 4 and 7; the rest is the 20 ps aim
Register to register          304      up to 3    the 20 ps aim
Line transmit outputs         220      none       as the ODUCn receive outputs
APB inputs                    134      13 to 19   budget from the mean arrival, minimum input delay 0
Other                         50
============================  =======  =========  ==========================================================

2. Change
=========

* The chains visit the flops behind one clock gate in a row
  (``flow/top/scan_stitch.tcl``), as in lane run 12.
* Thirty-four spare groups, 454 cells, are placed after global placement
  (``flow/top/post_global_place.tcl``).
* The lane views are those of lane run 12, whose trees use LVT buffers.

Two further ideas were judged at the tree and dropped: the deskew pairs
moved by leg (run 23) and the ODUCn transmit input registers clocked early
(run 24).

3. Result
=========

=======================================  ================  ================
Figure                                   Run 22            Run 25
=======================================  ================  ================
Cells after routing                      45,575            43,076
Hold buffers                             12,118            9,035
Spare cells                              0                 454
Global route overflow                    3,785             4,343
Detailed route violations at the end     0                 0
Setup WNS at the flow's final report     +13.2 ps          +17.7 ps
Hold WNS at the flow's final report      +15.8 ps          +14.7 ps
Sign-off setup, func SS, worst path      +19.4 ps          +6.7 ps
Flat timing, worst setup                 +21.8 ps          -1.7 ps
=======================================  ================  ================

The hold buffers by endpoint, from the flow's database, moved as follows:
the deskew scan inputs from about 2,200 to 512, the lane-to-top paths
into the deskew write registers from 549 to 476, and the ODUCn transmit
inputs from 4,495 to 5,585.

The worst setup path at sign-off and in flat timing is the clock gating
check of a deskew skid clock gate, which oduc_rx_ready enables. The gate is
clocked about 170 ps ahead of the registers (231 ps against a reference of
406 ps at SS), so the ready input, counted from the mean arrival plus its
445 ps budget, has about 160 ps to reach it through six cells. Sign-off
passed with +6.7 ps, and flat timing, whose mean arrival includes the
lanes' registers, missed by 1.7 ps on two endpoints. Run 26 repairs setup
on the routed top to a 20 ps aim.
