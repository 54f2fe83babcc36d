===============================================================================
Top run 06: scan chain order without a long hop
===============================================================================

1. Cause
========

Runs 03 to 05 stitched each chain east through the corner and the south leg,
then from the north end of the west leg back down to the ports. Chain 24
therefore jumped once from lane 4's slices at the east end to lane 7's at the
north end, about 470 um. Before timing repair that hop was the worst path of
the placed top:

.. code-block:: text

   core_clk  -372.4  13  117.6  u_tx_dist.g_lane[4].slice[78]$_DFF_P_/QN -> u_tx_dist.g_lane[7].slice[120]$_DFF_P_/SI

2. Fix
======

``flow/top/scan_stitch.tcl`` now runs each chain out along one half of a leg
and back along the other: the corner's south half eastward, the south leg out
along its south half and back along its north half, the west leg out along
its east half and back along its west half, and the corner's north half
westward to the ports. The longest hop left is about 80 um, from the west
leg into the corner.

3. Result
=========

The table below gives the slow-corner figures with ideal clocks, before
(``3_place``) and after (``3_6_place_repair_timing``) the flow's timing
repair on the placed database.

===================================  ==============  ==============
Figure                               Run 05          Run 06
===================================  ==============  ==============
core_clk setup WNS before repair     -372.4 ps       -225.1 ps
core_clk setup TNS before repair     -19,447 ps      -18,574 ps
core_clk setup WNS after repair      38.1 ps         26.1 ps
tx_clk setup WNS after repair        301.0 ps        193.9 ps
Hold WNS after repair, all clocks    19.9 ps         19.8 ps
tx_pace Gray delay, spread           35.8, 29.0 ps   38.6, 33.4 ps
Floorplan check                      17 pass         17 pass
===================================  ==============  ==============

The "before" figures of run 05 come from run 04's database, which had the
same chain order. Before repair all of the worst paths now start at
``oduc_tx_valid``, the cause named in run 01:

.. code-block:: text

   core_clk  -225.1  14  59.8  oduc_tx_valid -> u_tx_dist.g_lane[1].slice[111]$_DFF_P_/D
   core_clk  -101.1  13  65.2  oduc_tx_valid -> u_tx_dist.g_lane[3].slice[7]$_DFF_P_/D

After repair the worst path is 26.1 ps clear of the period, against a target
of -44 ps for core_clk and -61 ps for tx_clk. The chains hold 7,522, 37 and
96 flops, and the floorplan check passed on the lane flow's own placed DEF.

4. Open
=======

All figures are estimates from placement parasitics with ideal clocks, on
lane views written from a placed lane. The clock tree, routing and extraction
have not been run at the top.
