===============================================================================
Top run 08: floorplan derived from the lane outline
===============================================================================

1. Cause
========

Runs 01 to 07 placed the lanes at the pitch of the 80 x 88 um placeholder
in a fixed L of 522 x 422 um. The lane is now routed at ``EB_DEPTH`` 12 in an
outline of 66.258 x 72.36 um, so those positions would have left channels of
up to 33 um around every lane, against the limit of 12 um.

2. Change
=========

``flow/top/outline.tcl`` derives the outline, every lane origin and every
memory place from the sizes of the lane and memory masters. The make
settings run it on the LEF files to get the die and core outline.
``macros.tcl`` runs it again on the sizes found in the database, places the
blocks from it, and stops if the die differs from the plan. ``pins.tcl``
takes the inner corner from the die polygon, so the pins follow the
outline as before.

2.1 Legs and corner
-------------------

The legs are as thick as a lane plus its channels. The west leg takes
12 um on both sides of the lane, so it is 90.258 um thick, or 90.234 um on
the site grid. The south leg takes 10 um below the lane for the line pins
and 12 um above it, so it is 94.392 um thick, or 94.23 um on the row grid.
Either leg made thicker would widen a channel past 12 um.

The corner takes the width of the west leg, so the outline keeps six
vertices. Its 19 macros (6,753 um2) cannot be placed R0 or MY inside a
square of 90 x 94 um, so the corner is stacked in three tiers and rises
25 um above the south leg as the foot of the west leg. The tiers are
listed below, from the south edge up.

======  ========  =======================================================
Tier    Height    Macros, west to east
======  ========  =======================================================
Bottom  46.8 um   trace (MY), GCC0 extract (R0) facing it, GCC0 insert
                  (MY), lane 0's deskew pair
Middle  33.6 um   deskew pairs of lanes 1, 2, 3 and 4
Top     33.6 um   deskew pairs of lanes 5, 6 and 7, then a 23 um margin
                  beside the notch edge for registers
======  ========  =======================================================

Four deskew pairs fill a tier across the corner, which leaves a shared pin
channel of 5.144 um in each pair (5.8 um in the first floorplan). The far
lanes (4 and 7) take the slots nearest the inner corner. A corner that
grew eastward at the height of the south leg would hold two tiers and be
about 140 um wide (13,200 um2), against 10,763 um2 for this one.

The deskew logic takes the pin channels, the tier gaps and the east
margin. Outside the 0.6 um macro halos the corner keeps 2,961 um2, and the
placement of run 10, which has the same corner, put 1,630 um2 of cells
there (55%).

2.2 Outline and areas
---------------------

The table below gives the derived sizes.

=============================  ========================================
Item                           Value
=============================  ========================================
Lane                           66.258 x 72.36 um, 4,794 um2
Die and core                   L in a 443.61 x 384.21 um box, notch at
                               (90.234, 94.23), 67,967 um2
Corner                         90.234 x 119.28 um, 10,763 um2, 63% macros
South-leg lanes                x = 94.272 + 70.272 k, y = 10.032
West-leg lanes                 x = 12.0, y = 131.28, 215.616, 299.952
Core left after blocks         22,859 um2
=============================  ========================================

The die and core share one outline, whose vertices lie on the site and row
grid. The floorplan check measured every channel at 12 um or less: 10.03
(outer), 11.84 (inner) and 4.01 um (between lanes) in the south leg, and
11.90 to 12.00 um in the west leg. The channel below lane 5 is measured to
the top tier of the corner.

3. Result
=========

The table below compares runs 07 and 08 at the slow corner with ideal
clocks and placement parasitics. Run 07 used views of a lane placed in the
80 x 88 um outline, run 08 the views of the lane routed in its own outline.

===================================  ==============  ==============
Figure                               Run 07          Run 08
===================================  ==============  ==============
Die box                              522 x 422 um    443.6 x 384.2 um
Die area                             89,200 um2      67,967 um2
core_clk setup WNS before repair     12.1 ps         21.8 ps
core_clk setup TNS before repair     0               0
core_clk setup WNS after repair      80.8 ps         69.2 ps
tx_clk setup WNS after repair        283.5 ps        319.6 ps
Hold WNS after repair, all clocks    12.1 ps         20.0 ps
tx_pace Gray delay, spread           54.4, 74.8 ps   33.4, 21.5 ps
Top cells, taps left out             38,293          33,303
Floorplan check                      17 pass         21 pass
===================================  ==============  ==============

Both clocks stay well inside the targets of -44 ps (core_clk) and -61 ps
(tx_clk). The worst paths before and after repair:

.. code-block:: text

   3_place  core_clk  21.8  12  87.6  u_deskew.skid_count[1]$_SDFF_PP0_/QN -> u_deskew.g_slice[3].u_slice.skid0_data[2]$_DFF_P_/D
   3_6      core_clk  69.2  17  10.4  u_oh_engine.rx_position[3]$_SDFFE_PP0P_/QN -> u_oh_engine.accept_pending[3]$_SDFFE_PP0P_/D
   3_6      tx_clk   319.6   2  15.9  u_lane6/line_tx_data[101] -> line_tx6_data[101]

The worst path after repair stays inside ``oh_engine`` and passes 17 cells,
more than the 12 to 14 that the design rules allow, as in run 03.

``oduc_tx_valid`` reaches 20 flops. The eight per-lane valid flags, the two
pending-slot flops, ``oduc_tx_ready`` and ``fill_event`` sit within 8 um of
the pin. The eight per-lane fill flags do not: each drives the fill of its
lane's 128 data bits, and placement pulls it towards its lane, up to 225 um
from the pin for lane 7. Their paths meet with room to spare:

.. code-block:: text

   lane 0: oduc_tx_valid -> flag   234.6 ps, flag -> u_lane0/sys_tx_data[8]     370.0 ps
   lane 7: oduc_tx_valid -> flag    99.2 ps, flag -> u_lane7/sys_tx_data[95]    288.9 ps

4. Open
=======

All figures are estimates: clocks are ideal, the parasitics come from
placement, and the memories have a typical Liberty view only. The lane
views have no typical corner. The floorplan check used the lane's placed
DEF for its lane items.
