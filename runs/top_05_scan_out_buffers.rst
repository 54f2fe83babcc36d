===============================================================================
Top run 05: port buffers on the top's scan outputs
===============================================================================

1. Cause
========

The RTL ties ``scan_out[24]`` to ``scan_out[26]`` low, and synthesis drives
each port through a buffer from a tie cell. The flow's global placement takes
buffers out before it places, so by the time the chains are stitched each of
these ports hangs directly on its tie. The stitcher of runs 01 to 04 moved the
port itself onto the last flop's output net, which left the three scan
outputs without a port buffer and the flop driving the port wire alone. A
first rewrite looked for a buffer behind the port and stopped the flow:

.. code-block:: text

   [ERROR FLW-0025] scan_out[26] is not tied through a buffer in the netlist

2. Fix
======

``flow/top/scan_stitch.tcl`` now puts a ``BUFx2_ASAP7_75t_R`` in the tie's
place, driven by the last flop of the chain, and still moves a buffer input
where synthesis's buffer has survived.

3. Result
=========

The table below compares run 04 with this run, both after timing repair on
the placed database at the slow corner with ideal clocks.

============================  ===============  ===============
Figure                        Run 04           Run 05
============================  ===============  ===============
Buffered scan outputs         0 of 3           3 of 3
core_clk setup WNS            7.8 ps           38.1 ps
tx_clk setup WNS              302.4 ps         301.0 ps
Hold WNS, all clocks          19.8 ps          19.9 ps
tx_pace Gray delay, spread    39.3, 28.6 ps    35.8, 29.0 ps
Floorplan check               17 pass          17 pass
============================  ===============  ===============

The small netlist change moved placement and repair enough to shift the worst
path to an input port of the deskew unit:

.. code-block:: text

   core_clk  38.1   8  25.6  oduc_rx_ready -> u_deskew.committed[1]$_SDFF_PP0_/D
   core_clk  54.6  11  52.3  oduc_tx_valid -> u_tx_dist.g_lane[7].slice[31]$_DFF_P_/D

``oduc_rx_ready`` enters an adder (two full adders) within its 444 ps of the
period. The difference of 30 ps between runs 04 and 05 is of the size that
placement alone can move, so neither figure is a margin to count on.

4. Open
=======

The floorplan check of this run used a stand-in lane placement for the
utilization item, because the lane flow was rebuilding its placed DEF. The
other 16 items ran on this database.
