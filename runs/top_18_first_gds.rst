===============================================================================
Top run 18: clean detailed route and the first GDS of the top
===============================================================================

1. Changes
==========

Run 17's two placement faults were mended. Every bottom-tier memory of the
corner starts on the track phase of the upper tiers (lane 0's pair moved
from 61.338 and 74.842 um to 61.392 and 74.896 um, the GCC0 memories by up
to 22 nm), and the top's M5 strap pairs start at 1.5 um instead of 0.3 um.
The lane is that of lane run 11, whose sign-off passed.

2. Result
=========

Detailed routing reached zero violations in its own passes, and the flow
wrote the final database, parasitics and the GDS with the lane's GDS merged.

====================================  ================  ================
Figure                                Run 17            Run 18
====================================  ================  ================
Global route overflow                 5,451             3,105
Tightest global route area            142%              119%
Detailed route violations             937               0
Hold buffers, tree and global route   9,106 and n/r     8,856 and 6,996
Cells after routing                   n/r               49,471
Setup WNS, slow, final parasitics     n/r               core +10.1 ps,
                                                        tx +260.2 ps
Hold WNS, slow, final parasitics      n/r               +28.1 ps
Receive input hold, slow              n/r               +131.2 ps
====================================  ================  ================

The whole design holds 49,471 + 8 x 19,013 = 201,575 cells.

3. Open
=======

The core_clk registers of the top spread from 444 to 552 ps after the
block pin at the slow corner with final parasitics, while the lanes' core
pins are reached at 233 to 256 ps and their registers about 171 to 205 ps
later. The latest top registers are the deskew slices of lanes 1 and 6
and their memories, whose clock pins now hang on buffers beside the
register tree. Their spread is beyond the specification's 100 ps. Run 19
evens the tree out once more after the memory buffers are in. The 15,852
hold buffers come mostly from the ODUCn transmit inputs, whose earliest
change is the mean clock arrival, and from the register skew.
