===============================================================================
Lane run 07: abstract with whole-layer obstructions
===============================================================================

1. Cause
========

The lane LEF written from ``6_final`` drew the lane's own shapes, merged,
on M1 to M6. The top's router saw 10 to 24% of M3 to M5 free over every lane
and routed through those gaps, although the lane routes those layers itself
and a real wire there would short. Its M6 showed the straps merged with the
lane's M6 signals, so that 7% of the north band, which belongs to the top,
was closed as well.

2. Fix
======

``flow/lane/abstract.tcl`` now writes the obstructions itself, from the
pins, straps and shapes of the database. The lane keeps its layers as
listed below.

=====  ===========================================================
Layer  Obstruction in the LEF
=====  ===========================================================
M1-M4  whole outline
M5     whole outline except the pin rows, 0.288 um deep along the
       north and south edges (pin length plus one track pitch), in
       which the lane's own M5 shapes are drawn as they are
M6     south band up to 21.708 um (30% of the height, the edge of
       the lane's own M6 blockage), closed between the straps and
       one spacing short of each; the straps are the supply pins
M7     none
=====  ===========================================================

A shape on a pin's own track is that pin's wire and is left out of the
rows. The script stops if a signal pin is not on M5 at the north or south
edge, or if an M6 shape of the lane off the straps lies above the band.
``flow/lane/obstruction_coverage.py`` prints the coverage per layer and,
with ``--plan``, fails unless M1 to M4 are closed, M5 is 98 to 99.9%
closed with every pin clear, M6 is closed over 25 to 30% of the outline and
not at all in the north band, and M7 is open. ``make lane-views`` writes
the three corners side by side from the laid-out stage and runs this
check, and ``make lane-ci-views`` does the same on the placed stage.

The first version opened a strip one track wide at each pin in place of
the drawn rows. The router then found no way into any of the 262 south
pins of each lane (2,096 pins in all), because M4 below and M6 above them
are closed and the end-of-line rule of M5 looks past the neighbouring
tracks, so top run 11 stopped at the start of global route. The variants
below were tried on the placed top with the router's pin access alone.

==============================================  ===========  ==============
Variant                                         Pin access   Lane shapes
                                                             exposed
==============================================  ===========  ==============
Strips 0.072 um wide                            fails        none
Strips 0.120 and 0.144 um wide                  fails        some
Strips 0.168 um wide                            passes       about 30
M6 open over the south pin row                  passes       M6 signals at
                                                             0.06-0.42 um
Pin rows with the lane's shapes drawn           passes       none
==============================================  ===========  ==============

The lane routes its own M6 signals across the south pin row, so M6 cannot
be opened there, and the drawn rows are the one variant that is both
accurate and accessible.

3. Result
=========

The table below gives the coverage that the script printed for the old and
the new LEF of the same layout. The old LEF fails eight items of the plan
check, the new one passes.

=====  ===========  ===========  =================
Layer  Old LEF      New LEF      New, north band
=====  ===========  ===========  =================
M1     97.7%        100%         100%
M2     97.9%        100%         100%
M3     90.3%        100%         100%
M4     84.8%        100%         100%
M5     76.5%        99.2%        99.4%
M6     19.7%        28.1%        0%
M7     0            0            0
=====  ===========  ===========  =================

The pin rows hold 57 drawn M5 shapes of the lane. The Liberty views of the
three corners were written again from the same ``6_final`` database and
are unchanged in content.

4. Open
=======

The pin rows were checked with the router's pin access and global route of
the top only. Detailed routing of the top was not run, so no DRC count
shows that the drawn rows suffice. The south pins are reached on M5 alone,
because the lane's own M6 wires cross above them.
