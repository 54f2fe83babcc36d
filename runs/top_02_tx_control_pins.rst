===============================================================================
Top run 02: ODUCn transmit controls moved along the notch
===============================================================================

1. Cause
========

In run 01 every failing path started at ``oduc_tx_valid``, whose pin sat at
the inner corner with ``core_clk``. Its registers stand beside all eight lane
slices, and the farthest, beside lane 4, is about 380 um away along the south
notch edge, against 256 um to lane 7 up the west notch edge.

2. Change
=========

``oduc_tx_valid``, ``oduc_tx_sof`` and ``oduc_tx_ready`` were moved onto M7 at
x = 169.6 um on the south notch edge, past the receive pins, where the path to
lane 4 and the path to lane 7 are about equal (310 and 323 um). Everything else
was as in run 01, on the same placeholder lane views.

3. Result
=========

The table below compares the two runs at the slow corner after detailed
placement.

==========  ===============  ===============
Clock       Run 01 (corner)  Run 02 (moved)
==========  ===============  ===============
core_clk    -6.3 ps          -59.9 ps
TNS         -233 ps          -10,377 ps
tx_clk      494.1 ps         494.9 ps
==========  ===============  ===============

.. code-block:: text

   core_clk  -59.9  15  95.9  oduc_tx_valid -> u_tx_dist.g_lane[7].slice[5]$_DFF_P_/D

The worst path moved to lane 7, whose slices the placer pulled towards the
west notch edge, and it passed 15 cells against 13. The pins went back to the
inner corner, and ``flow/top/pins.tcl`` keeps them there.
