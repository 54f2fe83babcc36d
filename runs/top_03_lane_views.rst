===============================================================================
Top run 03: placement on the lane flow's views
===============================================================================

1. Cause
========

The first placement on the lane flow's own abstract and Liberty views
(``build/flow_lane/views``, written from the lane's placed database) reached
-249.3 ps on core_clk after detailed placement. The worst path ended at a
scan port:

.. code-block:: text

   core_clk  -249.3  11   90.9  u_tx_dist.g_lane[7].slice[109]$_DFF_P_/QN -> scan_out[24]
   core_clk  -132.4  10   58.5  oduc_tx_valid -> u_tx_dist.lane_tx_valid[3]$_SDFF_PP0_/D

The floorplan check on that database failed its pin item (47 ports off their
side, ``apb_clk on south, the west edge expected``). An edit of
``flow/top/pins.tcl`` had dropped the block that places the APB, reset and
test ports, so the flow had spread those 104 ports along the south edge, and
the chain 24 output sat far from the chain's end. A run with timing repair on
the same database then showed a second fault, ``chain 26 ends on the
synchronizer stage u_apb_slave.u_core_reset_sync.stage1``, because the chain
stitcher only swapped the last two flops where several first stages ended
a chain.

2. Fix
======

The control ports went back to the west edge of the corner, and
``pins.tcl`` now stops with an error when any signal port is left without a
place. The stitcher moves the last flop that is not a first synchronizer
stage to the end of the chain. Chains now start and end beside their ports:
each runs east through the corner and the south leg in 10 um bands, then down
the west leg from its north end. The flow's timing repair on the placed
database (stage ``3_6_place_repair_timing``) was added to ``top-place``.

3. Result
=========

The table below gives the slow-corner figures with ideal clocks and placement
parasitics. Run 03a is the first run described above, run 03b the same with
timing repair, and run 03c the fixed flow before and after repair.

=========================  ========  ========  ========  ========
Figure                     03a       03b       03c 3_5   03c 3_6
=========================  ========  ========  ========  ========
core_clk setup WNS (ps)    -249.3    28.5      -373.3    -7.8
core_clk setup TNS (ps)    -27,962   0         -23,141   -45.5
tx_clk setup WNS (ps)      105.3     239.9     100.2     302.4
Hold WNS, all clocks (ps)  27.7      28.1      0.4       19.9
Floorplan check            1 fail    2 fail    16 pass   16 pass
=========================  ========  ========  ========  ========

Before repair, the worst path of 03c is the one long hop of chain 24, from the
east end of the south leg to the north end of the west leg (13 cells,
117.7 ps of wire). Repair buffers it, and 99 hold buffers are inserted. After
repair the remaining misses all start at ``oduc_tx_valid``, as in run 01:

.. code-block:: text

   core_clk  -7.8   12  57.2  oduc_tx_valid -> u_tx_dist.g_lane[1].slice[111]$_DFF_P_/D
   core_clk  -1.5   11  98.8  oduc_tx_valid -> u_tx_dist.g_lane[4].slice[19]$_DFF_P_/D
   core_clk  28.5   18  15.0  u_oh_engine.rx_position[0]$_SDFFE_PP0P_/QN -> u_oh_engine.accept_pending[2]$_SDFFE_PP0P_/D

The third line is the worst path inside the top's own logic. It meets, but
passes 18 cells where the design rules allow 12 to 14. The Gray count of
``tx_pace`` had 32.4 ps of delay and 22.1 ps of spread. The chains hold 7,522
(core), 37 (transmit) and 96 (APB) flops.

4. Open
=======

Clocks are ideal, and the lane views come from a placed, not routed, lane, so
every figure here is an estimate. The lane view has no typical corner yet.
The ``oduc_tx_valid`` misses are left to the transmit RTL, as noted in run 01.
