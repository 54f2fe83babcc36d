===============================================================================
Top run 12: upper receive pins above the band of lane 5, tree skew bound
===============================================================================

1. Cause
========

In run 11 the receive data pins ran up the west notch edge from the inner
corner to 160 um, the upper half on M6 and the lower half on M4, both at a
pitch of 0.128 um. From 131.3 to 153.0 um they face the south band of
lane 5, where the lane view now closes M1 to M6. Wires to those pins could
reach them only up the 12 um channel between lane 5 and the notch edge,
which held most of the west-leg overflow of 4,378 vertical tracks.

The stock clock tree had left 242 ps of core_clk skew and 351 ps of
tx_clk skew, against the floorplan's bound of 100 ps over all sinks, and
its repair had inserted 9,090 hold buffers before global route.

2. Change
=========

``flow/top/pins.tcl`` placed the lower half of the receive bus on M4 at
every other track (0.096 um) from the inner corner, up to 143.9 um. The
upper half stayed on M6 at 0.128 um, 276 pins beside the corner up to 1 um
below lane 5 and the other 236 from 1 um above the top of the band of
lane 5, which the script reads from the lane view's M6 obstructions. The
tree builder was given a skew bound of 100 ps.

3. Result
=========

The table below compares runs 11 and 12 under the same conditions as the
record of run 11.

====================================  ================  ================
Figure                                Run 11            Run 12
====================================  ================  ================
Global route overflow, total          13,021            7,480
M2, M3, M4 overflow                   1,516, 1,783,     794, 1,152,
                                      2,088             1,203
M5, M6, M7 overflow                   1,435, 3,698,     988, 2,133,
                                      2,501             1,210
Die above 100% of routing capacity    3.0%              1.9%
West leg, corner, south leg           6,193, 2,149,     4,185, 1,760,
                                      4,679             1,535
West leg, vertical                    4,378             2,971
Wire length                           1,105,468 um      1,071,684 um
core_clk setup WNS, placed            76.1 ps           62.4 ps
tx_clk setup WNS, placed              313.8 ps          311.3 ps
core_clk skew, registers by timer     n/a               117.1 ps
tx_clk skew, registers by timer       n/a               125.7 ps
Hold misses found after the tree      6,971             5,614
Hold buffers after the tree           9,090             9,050
Hold buffers after global route       14,745            19,978
Hold WNS after global route repair    -173.9 ps         -52.4 ps
Setup WNS after global route repair   -44.6 ps          -42.8 ps
tx_pace Gray delay, spread            37.2, 22.6 ps     37.5, 32.7 ps
Floorplan check                       22 pass           22 pass
====================================  ================  ================

The skew bound changed the tree little. Its own report still counts a
core_clk skew of 239 ps, most of it clock gates reached early, and the
timer put the registers 117 ps apart. The hold repair still ran into its
buffer limit after the tree.

Over 40% of what remained (3,017 tracks) lay in the box from 60 to 90 um
across and 115 to 165 um up, east of lane 5 and in the channel beside it.
Of the nets listed there, nearly all were receive data wires or nets of
the deskew slices' own logic. The placement had
drawn that logic north along the pins into the channel where the receive
buses of lanes 5 to 7 come down to the corner. The worst setup path after
the repair runs from ``oduc_rx_ready`` to a skid clock gate enable of a
deskew slice.

4. Open
=======

The skew bound stays in the make settings, although it did not bring the
registers within 100 ps. The tree and the hold misses outside the receive
inputs need their own work. Detailed routing was not run.
