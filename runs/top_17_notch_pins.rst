===============================================================================
Top run 17: notch pins set back, memory clocks on buffers, first clean causes
===============================================================================

1. Changes
==========

Three faults of run 16 were taken up before this run, with the lane of run
10 and the tx_pace clock gate of the four-state check.

* The router takes the notch as an obstruction, so every port that touched
  a notch edge carried an end-of-line and a short violation (4,206 in run
  16). The ports on both notch edges now stop 0.1 um short of the edge.
* The memory clock pins hung straight on register tree leaves. The leaf
  with the most of them reached 440 ps of slew, and its registers were
  clocked up to 639 ps after the core_clk pin against a median of 463 ps.
  Each memory clock pin now has a buffer of the leaf's own size on the
  leaf's input net.
* The receive hold misses of runs 10 to 14 are gone with lane run 10, and
  the outer channels no longer carry receive hold buffers.

2. Result
=========

Detailed routing ended with 937 violations, none at the notch ports. They
fell into three groups.

======================================  =====  =====================================
Place                                   Count  Kind
======================================  =====  =====================================
Pins of lane 0's east deskew macro      293    short, spacing and end-of-line on M4,
(x = 74.9 um)                                  between the pin wires and the
                                               macro's supply shapes
West edge, line pins of lanes 5-7       260    end-of-line keep-out on M4 against
                                               the via stacks of the first M5 strap
Corner top and the channel below        163    end-of-line and cut spacing on M2 to
lane 5 (55 to 95 um, 110 to 145 um)            M5, where global route had its
                                               tightest area
Elsewhere                               221    scattered end-of-line and cut spacing
======================================  =====  =====================================

The deskew macros of the upper tiers start on one phase of the 48 nm M4
grid (0.48 um plus a multiple of the pitch). The bottom tier placed its
memories after pin channels of 5.144 um, so lane 0's pair sat off that
phase and its M4 pins had no clean access. The first M5 strap pair of the
top stood at 0.3 um, and its via stacks reach into the 0.4 um deep M4 pins
of the west edge.

The clock figures in the first column come from a rebuild of run 16's flow
with the new lane, before the memory buffers; the violation counts are run
16's.

================================  ==============  ==============
Figure                            Before          Run 17
================================  ==============  ==============
Detailed route violations         4,802           937
At notch ports                    4,206           0
core_clk registers, latest        639 ps          497 ps
core_clk registers, median        463 ps          460 ps
================================  ==============  ==============

3. Fix
======

The outline script rounds each bottom-tier memory origin up to the memory
edge's phase of the track grid, and the top's M5 straps start at 1.5 um.
Run 18 repeats the flow with both.
