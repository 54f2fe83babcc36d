===============================================================================
Top run 41: internal hold aim, scan inputs left unrepaired
===============================================================================

1. Change
=========

The routed hold stage took every end to a 10 ps internal aim, then raised
the ends that a port path reaches to 25 ps with the other ends held out of
the check (the specification, section 7.8). The memory clock buffers stood
at the memory pins again, every port net was fixed before the repair after
the clock tree, and the lane views were those of lane run 17.

2. Result
=========

The route closed with no violation, and the stage split the ends as
intended:

::

   [INFO FLW-0097] 1490 port path ends to 25 ps, 5166 other ends held at 10 ps

Hold still ended at -46.1 ps in the flow's own timing. The first pass could
not repair the scan input of the first flop of a top chain:

::

   final |     207 |    1775 |     0 |  +0.3% | -52.366 | -52.366 | u_reg_master.access_result\[183\]$_DFFE_PP_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The top's chains start at their scan_in port with no buffer, and the port
net had been fixed with every other port net, so no delay cell could go on
it. Lane run 17 showed the other side of the same change: its fill cells
missed the supply nets, which had been fixed too.

3. Change that followed
=======================

Only signal ports that placement buffered keep their net fixed (commit
9feb021). The global-route overflow of this run was 9,693 tracks,
2,483 of them over the west leg, where the output ring entries of the lanes
whose pins sit on the west notch edge were placed (``scripts/congestion_split.py``).

=================================  ================  ================
Figure (flow)                      Top run 39        Top run 41
=================================  ================  ================
Core skew, tree estimate           70.3 ps           77.2 ps
Setup WNS after the hold stage     -38.35 ps         +34.13 ps
Hold WNS after the hold stage      +5.48 ps          -46.11 ps
Hold cells of the routed stage     3,304             2,181
Global-route overflow              5,662             9,693
Route violations                   0                 0
=================================  ================  ================
