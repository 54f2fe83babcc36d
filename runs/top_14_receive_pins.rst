===============================================================================
Top run 14: receive bus shared between three places
===============================================================================

1. Cause
========

Run 13 cleared the west leg but stopped at global route, because the 379
receive wires to the south notch edge pushed the crossing from the corner
into the south leg past its capacity (1,341 nets on 1,322 tracks). Run 12
had put the same share above the band of lane 5 and drawn the deskew
output logic up the channel beside it.

2. Change
=========

``flow/top/pins.tcl`` keeps 645 receive data pins below lane 5 on the west
notch edge as in run 13 and shares the other 379 evenly, 189 on M6 from
1 um above the band of lane 5 and 190 on M7 along the south notch edge.
Everything else was as in run 13.

3. Result
=========

The table below compares runs 12, 13 and 14 under the conditions of the
record of run 11.

====================================  ===========  ===========  ===========
Figure                                Run 12       Run 13       Run 14
====================================  ===========  ===========  ===========
Global route overflow, total          7,480        4,884,       2,831
                                                   stopped
M2, M4, M6 overflow                   794, 1,203,  814, 1,021,  525, 808,
                                      2,133        2,743        1,404
M3, M5, M7 overflow                   1,152, 988,  42, 53, 211  27, 10, 57
                                      1,210
Die above 100% of routing capacity    1.9%         1.3%         0.5%
West leg, corner, south leg           4,185,       736, 968,    509, 1,054,
                                      1,760,       3,180        1,268
                                      1,535
Tightest area, share of capacity      143%         147%         112%
Wire length (um)                      1,071,684    984,663      945,444
core_clk setup WNS, placed            62.4 ps      51.4 ps      81.2 ps
tx_clk setup WNS, placed              311.3 ps     332.0 ps     304.9 ps
Hold WNS, placed                      18.6 ps      18.8 ps      18.8 ps
tx_pace Gray delay, spread (ps)       37.5, 32.7   37.6, 80.2   25.0, 22.6
Hold buffers after the tree           9,050        8,862        8,871
Setup WNS after global route repair   -42.8 ps     n/r          -4.7 ps
Hold WNS after global route repair    -52.4 ps     n/r          -141.8 ps
Floorplan check                       22 pass      22 pass      22 pass
====================================  ===========  ===========  ===========

Vertical overflow is gone. What remains is horizontal, 1,054 tracks of it
in the corner and 1,268 in the south leg, mostly on M6 and M4. In the
corner it follows the column over the east deskew macros of the middle
and top tiers (58 to 66 um across), where 1,024 bits of read data and the
receive buses of lanes 1 to 3 cross on M6 alone, since the memories close
M1 to M4. The tightest area (112%) lies there. In the south leg it lies
along the top of the inner channel above lanes 0 and 1, beside the slices
of the transmit bus and the receive pins on M7.

After the repair the worst setup path, from ``oduc_rx_ready`` to a skid
clock gate enable of a deskew slice, missed by 4.7 ps. The hold repair
stopped at its buffer limit with -141.8 ps left at the receive inputs of
lane 7 (top run 11, section 4). Of its 19,571 hold buffers, 7,801 stand in
the outer channel of the south leg.

After run 15 the flow was run once more with these settings and gave the
same figures to the last digit. The picture of the placed top in the
documents comes from that run.

4. Open
=======

The clock tree still puts the core_clk registers 119 ps apart and the
tx_clk registers 141 ps apart. Detailed routing was not run.
