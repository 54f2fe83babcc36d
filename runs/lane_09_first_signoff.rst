===============================================================================
Lane run 09: first whole sign-off run, and the static drop on VSS
===============================================================================

1. Cause
========

The first whole run of the sign-off command on the lane of run 08
(``signoff run signoff/ohp_lane.toml``, 20 minutes) passed 25 checks and
failed two:

.. code-block:: text

   FAIL  ir      drop/VSS: 1.0409 % (at most 1), 7.29 mV at input151 (31.023, 0.27)
   ERROR record  runs/signoff.csv has no row for ohp_lane: run once with --record

The worst drop lay along the bottom row, under the buffers of the line ports
on the south edge, mid-way between two M5 straps. Current from those buffers
runs along the M1 and M2 rails to straps 5.4 um apart.

2. Fix
======

``flow/lane/pdn.tcl`` puts the M5 straps at 2.7 um instead of 5.4 um. The M6
straps, which are the lane's supply pins and cost the top M6 tracks, stay at
10.8 um. The lane was rebuilt from the grid onward and the checks that a grid
change can move were run again. The record check needs a run with
``--record``, which has not been made.

3. Result
=========

The table below compares the two layouts. Setup is at the slow corner and hold
at the fast corner, as the sign-off slack check reads them.

======================  ============  ============
Figure                  Before        After
======================  ============  ============
Static drop, VSS        1.041%        0.850%
Static drop, VDD        not listed    0.194%
Setup slack             +47.1 ps      +89.2 ps
Hold slack              +13.4 ps      +16.5 ps
Power (workload)        7.558 mW      7.600 mW
Cells, final            17,957        17,701
grid, routing, drc      pass          pass
slack                   pass          pass
======================  ============  ============

The checks other than grid, slack, routing, drc, power and ir were not run
again on the new layout; in the run before the change lock, design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, parasitics, electrical, corners, clocks, lvs, constrained,
exceptions and sdc passed. The drc check ran on 36 of the die's 56 windows,
as the command draws them.
