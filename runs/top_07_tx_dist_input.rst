===============================================================================
Top run 07: transmit input register without the port in its data cone
===============================================================================

1. Cause
========

Runs 01 to 06 all had their worst core_clk paths from ``oduc_tx_valid`` into
the 1,024 slice registers of ``tx_dist``, because the fill word was ORed into
every slice bit and the slice clock gates were enabled by the transfer. The
port leaves 444 ps of the period, and the slices stand beside their lanes.

2. Change
=========

The transmit RTL now loads the slices whenever a slot is open, keeps one
valid flag and one fill flag per lane, and forms the fill word after the
slice register. ``oduc_tx_valid`` reaches only the slot counter and those
flags. The layout flow was unchanged from run 06.

3. Result
=========

The table below compares runs 06 and 07 at the slow corner with ideal clocks
and placement parasitics.

===================================  ==============  ==============
Figure                               Run 06          Run 07
===================================  ==============  ==============
core_clk setup WNS before repair     -225.1 ps       12.1 ps
core_clk setup TNS before repair     -18,574 ps      0
core_clk setup WNS after repair      26.1 ps         80.8 ps
tx_clk setup WNS after repair        193.9 ps        283.5 ps
Hold WNS after repair, all clocks    19.8 ps         12.1 ps
tx_pace Gray delay, spread           38.6, 33.4 ps   54.4, 74.8 ps
Top cells, taps left out             38,779          38,293
Floorplan check                      17 pass         17 pass
===================================  ==============  ==============

Every clock now meets after detailed placement, before any timing repair.
The worst paths after repair:

.. code-block:: text

   core_clk  80.8   9  15.8  oduc_rx_ready -> u_deskew.committed[1]$_SDFF_PP0_/D
   core_clk  84.4  10  33.6  oduc_tx_valid -> u_tx_dist.g_lane[7].fill_flag$_SDFF_PP0_/D

The ``oduc_rx_ready`` path runs through two full adders of the deskew
commit count. The Gray spread of ``tx_pace`` doubled with the new placement
but stays under half of its 150 ps limit. The Gray report failed as it should
on a copy of this database with the source flop of bit 0 moved to
(500, 5) um:

.. code-block:: text

   bank                         bits  delay_ps  spread_ps verdict
   u_tx_pace.u_count_sync          4     734.7      888.7 FAIL

4. Open
=======

All figures are estimates from placement parasitics with ideal clocks, on
lane views written from a placed lane. A trial clock tree on run 06 (not a
result of this record) moved the 35 memory clock pins onto the register tree
as intended, but left 270 ps of core_clk skew with the stock tree settings,
so the trunk balancing of the plan is still to be done.
