===============================================================================
Top run 23: deskew pairs moved by leg, not kept
===============================================================================

1. Cause
========

Top run 22 reached detailed routing from a global route with 3,785 tracks of
overflow (M6 1,949, M4 1,063, M2 627). The congestion map put almost all of
it in two places.

==========================================  ========================================================
Place                                       Reading
==========================================  ========================================================
Column x = 58 to 69 um, y = 45 to 134 um,   M6 over the high macros of the middle and top tiers'
over the corner's third memory column and   third slots and the channel above: every lane whose pair
the channel below lane 5                    sits west of it sends its write and read data across
Inner channel above lane 0, x = 92 to       ODUCn receive data from the deskew read registers to
145 um, y = 82 to 94 um                     the south notch edge, beside lane 0's receive bus
==========================================  ========================================================

Nothing crosses a memory along x except M6, since the memories block M1 to
M4 and M5 and M7 run along y. The pairs were placed in lane order, lanes 1
to 4 across the middle tier and 5 to 7 across the top tier, so the data of
lanes 1 to 3 and the read data of lanes 5 to 7 crossed the third column on
M6.

2. Change
=========

The south-leg lanes, whose data comes and goes at the corner's east side,
took the eastern slots (middle tier: 5, 1, 3, 4 from west to east; top tier:
6, 7, 2), and the west-leg lanes, whose write data comes down from the north,
the western ones. The top tier's east slot stayed free for the receive pins
beside it. The run also carried the scan order per clock gate and the spare
cells of run 25. It went to global route on the lane views of lane run 11.

3. Result
=========

The overflow nearly doubled, so the change was dropped.

==================================  ================  ================
Figure                              Run 22            Run 23
==================================  ================  ================
Global route overflow, total        3,785             6,845
M2, M4, M6                          627, 1,063,       967, 1,629,
                                    1,949             2,191
M7                                  85                937
Die above 100% of capacity          0.6%              1.0%
Tightest area                       118%              126%, at (65, 131)
==================================  ================  ================

The west-leg lanes' read data, now leaving the corner's western slots, came
up into the channel below lane 5 and crowded it on every layer, with new
spots at the die's west edge (x = 5 to 15 um) and at x = 60 to 70 um. Moving
traffic off the third column needs room along x that the corner does not
have at the locked outline; a run with the pairs in lane order and the same
scan order and spares (run 25's settings) reached 2,300 tracks before the
lane views changed.
