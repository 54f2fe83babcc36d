===============================================================================
Top run 04: power grid kept off the lanes
===============================================================================

1. Cause
========

In the placed database of run 03 the grid generator had run the top's core M5
and M6 straps straight over every lane and stopped the M7 straps at the lane
edges. The lanes were joined to the top only where a top M6 strap lay on one
of their M6 supply pins, whatever the nets. The lane routes M5 itself and
leaves the north 70% of its M6 to the top's signals, so neither layer may
carry top straps there. Attempts to steer the generator (a lane grid of its
own with M7 straps, M5 and M6 obstructions, a core grid without M5 and M6)
either left the lane grids cut off from the core straps or removed the M7
straps over the lanes as well.

2. Fix
======

``flow/top/pdn_lanes.tcl`` now runs after the grid is built. It cuts the core
M5 and M6 straps at each lane outline, removes the vias inside the outlines,
draws M7 straps across each lane in the core pattern (10.8 um pitch, ground
at 2.0 um, power 5.4 um later) and drops a via on every crossing with a lane
M6 pin of the same net. The floorplan check gained the item ``keepout/grid``,
which fails on any top M5 or M6 supply shape over a lane.

.. code-block:: text

   [INFO FLW-0041] lane grid: 186 M5 and M6 straps cut, 2156 vias removed,
   118 M7 straps and 1053 vias added
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

3. Result
=========

The table below compares the last run of run 03 with this one, both after the
flow's timing repair on the placed database, at the slow corner with ideal
clocks.

==================================  ===============  ===============
Figure                              Run 03           Run 04
==================================  ===============  ===============
Top M5 and M6 shapes over lanes     186              0
M7 straps over lanes                0                118
core_clk setup WNS                  -7.8 ps          7.8 ps
core_clk setup TNS                  -45.5 ps         0
tx_clk setup WNS                    302.4 ps         302.4 ps
Hold WNS, all clocks                19.9 ps          19.8 ps
tx_pace Gray delay, spread          32.4, 22.1 ps    39.3, 28.6 ps
Floorplan check                     16 pass          17 pass
==================================  ===============  ===============

Before repair the same run stood at -372.4 ps on core_clk, on the one long
hop of chain 24 from lane 4's slices to lane 7's. After repair the worst
paths still start at ``oduc_tx_valid``:

.. code-block:: text

   core_clk   7.8  12  60.4  oduc_tx_valid -> u_tx_dist.g_lane[7].slice[69]$_DFF_P_/D
   core_clk  14.2  11  93.6  oduc_tx_valid -> u_tx_dist.g_lane[1].slice[41]$_DFF_P_/D

4. Open
=======

The grid was checked for connectivity only. Static IR drop, the via rules
between M6 and M7 and routing over the cut straps have not been run. The
lane abstract comes from a placed lane and shows little of its M3 to M5, so
routing blockage over the lanes still rests on the lane's final abstract.
