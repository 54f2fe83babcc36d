===============================================================================
Top run 15: smaller routing reserve on M6 and M7, not kept
===============================================================================

1. Cause
========

After run 14 the overflow lay on M6 and M4, over the east deskew macros of
the corner and along the inner channel of the south leg. The global router
keeps a quarter of every layer's tracks in reserve for detailed routing.
Two thirds of the die lies under the lanes and memories, where M6 and M7
reach no cell pin, so a smaller reserve on those two layers looked
justified.

2. Change
=========

A routing settings script for the top set the reserve of M6 and M7 to 10%
and kept 25% on M2 to M5. Everything else was as in run 14. The placement
is routability-driven, so it changed with the settings.

3. Result
=========

The table below compares runs 14 and 15. The share of the die above 100%
and the tightest area are the router's own estimate of what detailed
routing can fill, which does not depend on the reserve.

====================================  ================  ================
Figure                                Run 14            Run 15
====================================  ================  ================
Global route overflow, total          2,831             380
M2, M4, M6 overflow                   525, 808, 1,404   121, 220, 34
Die above 100% of routing capacity    0.5%              1.3%
Tightest area, share of capacity      112%              121%
Wire length                           945,444 um        910,636 um
core_clk setup WNS, placed            81.2 ps           54.2 ps
tx_clk setup WNS, placed              304.9 ps          274.5 ps
Setup WNS after global route repair   -4.7 ps           +1.4 ps
Hold buffers after the tree           8,871             8,897
tx_pace Gray delay, spread            25.0, 22.6 ps     34.6, 32.2 ps
Floorplan check                       22 pass           22 pass
====================================  ================  ================

The overflow fell by seven eighths, but the area that detailed routing
cannot fill grew from 0.5% to 1.3% of the die, and the tightest spot moved
to the M6 column over the east deskew macros of the middle tier (121%).
The smaller reserve hid the crowding from the count rather than removing
it, so the setting was dropped and the flow went back to run 14's.

4. Open
=======

The crossing of the corner on M6, where 1,024 bits of deskew read data and
the receive buses of lanes 1 to 3 meet over the memories, remains the
largest routing risk. It needs a floorplan change in the corner, such as a
wider channel between the deskew columns, rather than a routing setting.
Detailed routing was not run.
