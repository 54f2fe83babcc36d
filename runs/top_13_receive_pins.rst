===============================================================================
Top run 13: receive pins below lane 5 and on the south notch edge
===============================================================================

1. Cause
========

Run 12 left most of its overflow east of lane 5, where the deskew output
logic had followed the receive pins up the west notch edge into the
channel that the receive buses of lanes 5 to 7 use.

2. Change
=========

``flow/top/pins.tcl`` kept every receive data pin on the west notch edge
below lane 5, 369 on M4 at 0.096 um and 276 on M6 at 0.128 um, and placed
the other 379 on M7 along the south notch edge at 0.128 um, from 1 um east
of the inner corner. Everything else was as in run 12.

3. Result
=========

The router stopped at the end of its first global route. It found 1,341
nets that must cross from the corner and west leg into the south leg
(the line at 94.6 um) and counted 1,322 tracks across that line, so it
judged the route unable to finish. The figures of that route are compared
with run 12 below.

====================================  ================  ================
Figure                                Run 12            Run 13
====================================  ================  ================
Global route overflow, total          7,480             4,884
M2, M4, M6 overflow                   794, 1,203,       814, 1,021,
                                      2,133             2,743
M3, M5, M7 overflow                   1,152, 988,       42, 53, 211
                                      1,210
Die above 100% of routing capacity    1.9%              1.3%
West leg, corner, south leg           4,185, 1,760,     736, 968, 3,180
                                      1,535
Wire length                           1,071,684 um      984,663 um
core_clk setup WNS, placed            62.4 ps           51.4 ps
tx_pace Gray delay, spread            37.5, 32.7 ps     37.6, 80.2 ps
Hold buffers after the tree           9,050             8,862
Floorplan check                       22 pass           22 pass
====================================  ================  ================

The west leg cleared, and vertical overflow almost disappeared. The
379 wires to the south notch edge ran east over the north band of lane 0
on M6, whose lower edge at 31.7 um became the tightest spot (147% of what
detailed routing can fill), and they pushed the crossing into the south
leg past its capacity. The worst placed path is now ``oduc_tx_valid`` to
the per-lane valid flags of ``tx_dist`` (51.4 ps, 38 ps of it wire).

4. Open
=======

The run produced no routed database, so there are no figures after the
repair. The Gray spread of 80.2 ps stays inside its 150 ps bound.
