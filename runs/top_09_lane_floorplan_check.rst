===============================================================================
Top run 09: floorplan check on the lane alone
===============================================================================

1. Cause
========

Continuous integration places the lane through global placement and
synthesizes the top, but does not place the top. The floorplan check
needed a placed top, so it could not run there, and its lane item covered
utilization only.

2. Change
=========

``scripts/check_floorplan.py`` now takes the top DEF as an optional
argument. The lane items below run on every call, and the top items run
when a top DEF is given. ``make lane-check-floorplan`` runs the lane items
on the lane's ``3_3_place_gp`` database, which is the one that CI places.

=================  ==========================================================
Item               Rule
=================  ==========================================================
lane/utilization   cells within 58 +/- 3% of the outline, fill and
                   decoupling cells left out
lane/pins          line side (``line_*``, ``rx_clk``, ``rx_rst_n``,
                   ``tx_clk``, ``tx_srst_n``) on the south edge, every other
                   signal pin on the north edge, all on M5
lane/layers        ``MAX_ROUTING_LAYER`` of the lane is M6
lane/wires         no wire or pin above M6
lane/scan          chains 0, 1 and 2 run from ``scan_in`` to ``scan_out``
                   on ``core_clk``, ``rx_clk`` and ``tx_clk`` alone, end on
                   no first synchronizer stage and leave no scan flop out
lane/m6_band       M6 blockages and supply straps cover the north 70% of
                   the lane, leaving no stretch over 1 um
=================  ==========================================================

The lane's chains are stitched at the end of global placement, so
``3_3_place_gp`` is the first stage whose DEF has them. On an earlier DEF
the chain item fails with ``no chain stitched in this DEF`` rather than
passing.

3. Result
=========

The table below gives the check on each lane DEF of the current lane flow
and on the bad case of the tests.

==================  ============  ===============================================
DEF                 Items         Failures
==================  ============  ===============================================
``2_floorplan``     4 of 6 pass   utilization 0.5% (cells not yet placed), no
                                  chain stitched
``3_3_place_gp``    6 of 6 pass   none
``6_final``         4 of 6 pass   utilization 67.0%, five open M6 stretches
bad case            2 of 6 pass   pins, wires, scan, M6 band
==================  ============  ===============================================

.. code-block:: text

   pass  lane/utilization: 58.3% of the lane outline, 58 +/- 3% required
   pass  lane/pins: 580 pins on M5, line side south, system side north
   pass  lane/scan: chains 0 (core_clk): 3081 flops, 1 (rx_clk): 2192 flops, 2 (tx_clk): 169 flops
   pass  lane/m6_band: M6 blocked from y 21.71 um to the north edge

The top check on the placed top of run 08 ran the same six items on the
lane's ``3_place`` DEF and passed all 21.

4. Open
=======

The finished lane stands at 67.0% after its clock tree, repair and hold
buffers. The 58% target is held at global placement only. The final DEF
no longer carries the M6 blockages, and the check reads no wire
coordinates, so the band of a routed lane is not judged by its wires.
