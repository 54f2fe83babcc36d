===============================================================================
Top run 38: hold and setup window of the ODUCn transmit inputs
===============================================================================

1. Cause
========

With the second output ring RTL (commit d5cf79c) and the same lane views,
the tree-stage estimate improved to -6.0 ps and ready left the worst paths.
The routed hold stage then put three delay cells (335 ps at SS) on ODUCn
transmit inputs of lane 1, and setup failed there:

::

   core_clk     -38.9      4     1.0  oduc_tx_data[134] -> u_tx_dist.g_lane[1].slice[6]$_DFF_P_/D

Timed at FF before the hold stage, the budget's reference register was an
output ring entry at 217 ps and the capturing register of tx_dist lane 1 at
289 ps, behind a trunk stage of 70 ps and a BUFx2 in the tree:

::

   217.19  clock network delay, reference u_deskew.g_slice[7].u_slice.g_entry[1].entry_word[116]
   289.45  u_tx_dist.g_lane[1].slice[6]$_DFF_P_/CLK
   -76.44  slack (VIOLATED)

The input's minimum delay is 0 from the reference, so a capture clock 72 ps
late needs about 110 ps of delay at FF, which is over 330 ps at SS, while
the 445 ps input budget leaves about 330 ps. The window was closed. In
release 1.1 the skid clock-delay buffers had moved 2,048 deskew registers
and so the reference later, which hid the same spread.

2. Change
=========

The tree is built to a 60 ps bound instead of 100 ps and evened out to
40 ps instead of 60 ps (top run 39).

=================================  ================  ================
Figure (flow)                      Top run 37        Top run 38
=================================  ================  ================
Core skew, tree estimate           101.0 ps          91.1 ps
Setup WNS, final                   -5.0 ps           -38.9 ps
Hold cells of the routed stage     2,897             3,687
Global-route overflow              8,898             5,990
Route violations                   0                 0
=================================  ================  ================
