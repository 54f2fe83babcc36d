===============================================================================
Top run 11: lane view with whole-layer obstructions, receive hold
===============================================================================

1. Cause
========

Run 10 routed the top against a lane view that left 10 to 24% of M3 to M5
free over every lane (lane run 07). Its overflow of 3,958 rested in part on
wires through those gaps, which the lane itself occupies. The same run's
repair after global route found 5,870 hold misses at the lanes' ``line_rx``
inputs and stopped at its buffer limit.

2. Change
=========

The top was laid out again from its floorplan with the views of lane run 07
(``make top-grt``). Synthesis, settings and scripts were those of run 10,
and the lane views came from the lane's later layout on the same RTL (lane
run 06, section 4).

The first attempt stopped at the start of global route, because the router
found no way into the 2,096 south pins of the lanes (lane run 07, section
2). The run below used the final view with drawn pin rows.

3. Result
=========

The table below compares runs 10 and 11. Placed figures are at the slow
corner with ideal clocks after the flow's repair on the placed database.
The overflow is the router's report at the end of its first global route,
after the clock tree and its repair.

====================================  ================  ================
Figure                                Run 10            Run 11
====================================  ================  ================
Global route overflow, total          3,958             13,021
M2, M3, M4 overflow                   608, 29, 900      1,516, 1,783,
                                                        2,088
M5, M6, M7 overflow                   37, 2,301, 83     1,435, 3,698,
                                                        2,501
Die above 100% of routing capacity    0.6%              3.0%
West leg, corner, south leg           1,368, 1,968,     6,193, 2,149,
                                      622               4,679
Wire length                           935,873 um        1,105,468 um
core_clk setup WNS, placed            91.4 ps           76.1 ps
tx_clk setup WNS, placed              320.0 ps          313.8 ps
Hold WNS, placed                      19.5 ps           18.2 ps
tx_pace Gray delay, spread            50.0, 77.4 ps     37.2, 22.6 ps
Hold buffers of the clock tree step   8,824             9,090
Floorplan check                       22 pass           22 pass
====================================  ================  ================

With the lanes closed below M6, vertical wires over a lane have M7 alone,
and horizontal ones M6 in the north band alone. Two thirds of the
west-leg overflow was vertical, in the 12 um channel between lane 5 and
the notch edge and over the east edge of lane 5, where the deskew output
logic, the receive data pins and the receive buses of lanes 5 to 7 meet.
Most of the south-leg overflow lay in the inner channel above lanes 0 and
1 and in the outer channel below lane 0. The clock tree step had inserted
9,090 hold buffers before global route, 2,298 of them in the inner channel
of the south leg and 1,221 in its outer channel.

4. Hold at the line receive inputs
==================================

The misses were read on the database of run 10's clock tree step, with the
constraints read again on the built tree and the lane views of lane run 07.
The worst paths at the two corners are summed up below.

====================================  ============  ============
Item of ``line_rx0_data[5]``          Slow          Fast
====================================  ============  ============
Data at the lane pin                  32.0 ps       15.0 ps
Clock at the lane pin                 30.8 ps       15.9 ps
Lane view hold time                   152.9 ps      86.5 ps
Hold uncertainty                      8.0 ps        8.0 ps
Slack                                 -159.8 ps     -95.4 ps
Lane clock insertion, least           182.9 ps      98.8 ps
Slack counted from lane registers     +54.0 ps      +19.3 ps
====================================  ============  ============

The worst of all receive inputs was -165.2 ps at the slow corner. On the
placed database with ideal clocks the same path met hold by +101.3 ps,
because the timer then gives the lane's clock pin the negative of the
lane's own insertion (-208.2 ps), as if every register inside sat at the
ideal edge. The misses are therefore no artefact of timing the top before
its tree. They appear once the tree is built and stay there.

Their cause is the reference of the receive budget. The port budgets count
from the mean clock arrival at the registers, but no register of the top
is clocked by ``rx_clk0`` to ``rx_clk7``, whose only sink is the lane's
clock pin. The reference then falls back to the clock port itself (no
reference pin, before or after the tree), while the lane view carries the
lane's receive tree (183 to 208 ps at the slow corner) inside its hold
arcs. Counted from the lane's own registers, as the budget rule intends,
the same path meets hold with the margins in the last row. As the
constraints stand, the receive inputs need about 160 ps of added delay at
the slow corner and 95 ps at the fast one on each of the 1,032 bits, which
the repair after the tree and after global route supplies with thousands
of buffers (run 12: 6,393 of 19,978 hold buffers stand in the outer
channel of the south leg). No limit or budget was changed, and the flow's
hold repair stays as it was. The reference for these inputs needs a
decision before the final layout.

5. Open
=======

Timing after the tree is not judged here, because the stock clock tree
left 242 ps of core_clk skew and 351 ps of tx_clk skew, and many hold
misses outside the receive inputs follow from it. Detailed routing was not
run.
