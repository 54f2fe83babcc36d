===============================================================================
Top run 10: first global route, receive pins moved to the west notch edge
===============================================================================

1. Cause
========

The placed top of run 08 went through the flow's clock tree and global
route once (``make top-grt``). The router ended its 30 congestion passes
with overflow on every horizontal layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              577734        160314           27.75%             3 /  0 / 1167
   M4              684429        232576           33.98%             3 /  0 / 1690
   M6              989287        378133           38.22%             3 /  0 / 5325
   Total          5118989       1556338           30.40%             9 /  6 / 8650
   [INFO GRT-9011] Tightest area (108.3, 70.7) (110.6, 73.0) um: 127% of what
   detailed routing can fill; 1.6% of the die is above 100%.

Two thirds of the overflow lay in the south leg near the corner, over
lane 0 and in the inner channel above it, and the overflowing gcells listed
``oduc_rx_data`` nets more than any other named net. The lower half of the
receive bus (``oduc_rx_data[511:0]``) left the deskew memories eastward to
its pins on the south notch edge, through the same channel and M6 band that
carry the receive buses of lanes 1 to 4 westward into the corner.

2. Fix
======

``flow/top/pins.tcl`` now places all 1,024 receive data pins on the west
notch edge from the inner corner up, the upper half on M6 and the lower
half on M4 beside it, both at a pitch of 0.128 um. ``oduc_rx_valid``,
``oduc_rx_sof`` and ``oduc_rx_ready`` stay on the south notch edge at the
inner corner. The receive bus then leaves the corner northward along the
notch edge, and the south leg carries only the lanes' own buses.

3. Result
=========

The table below compares the two runs. Placed figures are at the slow
corner with ideal clocks and placement parasitics, after the flow's timing
repair on the placed database. The overflow is the router's final report
after 30 congestion passes.

===================================  ================  ================
Figure                               Run 08            Run 10
===================================  ================  ================
Global route overflow, total         8,650             3,958
M6, M4, M2 overflow                  5,325, 1,690,     2,301, 900, 608
                                     1,167
Die above 100% of routing capacity   1.6%              0.6%
Overflow in the south leg            5,749             608
Overflow in the corner               2,270             2,023
Overflow in the west leg             631               1,327
Wire length                          1,017,864 um      935,873 um
core_clk setup WNS before repair     21.8 ps           21.1 ps
core_clk setup WNS after repair      69.2 ps           91.4 ps
tx_clk setup WNS after repair        319.6 ps          320.0 ps
Hold WNS after repair, all clocks    20.0 ps           19.5 ps
tx_pace Gray delay, spread           33.4, 21.5 ps     50.0, 77.4 ps
Top cells, taps left out             33,303            33,094
Floorplan check                      21 pass           22 pass
===================================  ================  ================

The floorplan check gained the item ``pins/overlap``, which fails when two
signal pins overlap on one layer. Spreading the receive pins to twice the
pitch, which was considered and dropped, would have put M4 receive pins on
top of lane 5's transmit slice pins, and no item covered that. The bad
case of the tests now holds such a pair.

The remaining overflow gathers east of the top tier of the corner, where
the receive bus of lanes 4 to 7 crosses the lane 7 deskew macro on M6 and
turns into the channel below lane 5. The worst placed paths after repair:

.. code-block:: text

   core_clk   91.4  14   0.7  u_deskew.g_slice[4].u_slice.level[0]$_SDFF_PP0_/QN -> u_deskew.g_slice[4].u_slice.hold_two$_SDFF_PP0_/D
   core_clk   94.3  14   3.6  u_oh_engine.lane[2]$_SDFFE_PP0P_/QN -> u_oh_engine.step[2]$_SDFFE_PP0P_/D
   tx_clk    320.0   2  16.1  u_lane6/line_tx_data[101] -> line_tx6_data[101]

The lane view used here shows the lane's own M3 to M5 shapes, which cover
82 to 92% of its area, and leaves the gaps to the top's router. The lane
routes those layers itself, so a view that blocks them entirely is the
correct one. A stand-in view with M1 to M5 blocked over the whole lane
(M6 as drawn) gave the figures below on the same floorplan.

==================================  ===========================
Figure                              Run 10, M1 to M5 blocked
==================================  ===========================
Global route overflow, total        1,891
M6, M4, M2 overflow                 967, 467, 295
Die above 100%                      0.7%
core_clk, tx_clk WNS after repair   81.4 ps, 312.9 ps
Floorplan check                     22 pass
==================================  ===========================

With the new pins the placement moved the flops behind ``oduc_tx_valid``.
Only the pending-slot flops and ``oduc_tx_ready`` stay within 3 um of the
pin. The per-lane valid flags lie 34 to 125 um away and the fill flags 13
to 230 um, each drawn towards the lane it drives. The worst path from the
port to a flag has 161.4 ps of slack (lane 7's fill flag), and the worst
from a flag onward 241.5 ps.

4. Open
=======

The flow's repair after global route found 5,870 hold failures at the
lanes' ``line_rx`` inputs (worst -161 ps) and stopped at its buffer limit
with 10,616 hold buffers and -136.4 ps left (run 08: 6,244 buffers,
-137.4 ps). These ports are timed from ``rx_clk{k}`` at the top port, while
the lane's hold requirement includes its own clock tree, so the receive
budget needs a decision before the clock tree is tuned. Setup met after
that repair. The clock tree used the stock settings, so its skew and the
setup figures after it are not judged here. Detailed routing was not run,
so there is no DRC count. The overflow with the lane flow's own view
(3,958) stands until its view blocks M1 to M5.
