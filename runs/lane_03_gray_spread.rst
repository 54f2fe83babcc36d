===============================================================================
Lane run 03: Gray pointer spread in the sign-off modes
===============================================================================

1. Cause
========

The spread bound (150 ps across the bits of a Gray pointer at their first
synchronizer stages) was first written as data checks between every pair of
first-stage ``D`` pins in all modes. The early sign-off run on the placed lane
failed its ``constrained`` check in the functional mode:

.. code-block:: text

   fail crossings/func: core_clk to rx_clk: no bound on the paths to
   u_rx_buffer.u_write_gray_sync.g_bit[0].u_sync.stage1$_SDFF_PP0_/D, ...
   core_clk to tx_clk: no bound on the paths to
   u_tx.u_buffer.u_read_gray_sync.g_bit[0].u_sync.stage1$_SDFF_PP0_/D, ...

Each first stage has a reset gate in front of its ``D`` pin, driven from its
own clock domain. A data check makes the other bit's arrival a clock, so the
reset path became a timed path from the capturing clock to the launching one,
which no ``set_max_delay`` covers.

2. Fix
======

The data checks stay in the layout constraints only, where they steer repair.
The functional and shift modes bound every crossing path with
``set_max_delay -ignore_clock_latency`` (600 ps) and ``set_false_path -hold``
per clock pair, and the spread is measured by ``flow/lane/gray_report.tcl``.
That report times each bit from its source flop with the three clocks at one
period, so that all arrivals count from one launch edge, with 5% derates, and
fails when a bus exceeds 600 ps or 150 ps.

3. Result
=========

The table below gives the early sign-off verdicts before and after the fix,
both with the lane's port budgets entered in a working copy of the sign-off
configuration.

===============  ==========  ==========
Check            Before      After
===============  ==========  ==========
``lock``         PASS        PASS
``placement``    PASS        PASS
``exceptions``   PASS        PASS
``constrained``  FAIL        PASS
``sdc``          PASS        PASS
===============  ==========  ==========

The Gray report on ``3_place`` at the slow corner gave the figures below; it
failed as expected on a copy in which one source flop of the transmit write
pointer was moved to the south-west corner of the core (delay 239.4 ps, spread 150.3 ps).

=====================================  ====  ========  =========
Bank                                   Bits  Delay ps  Spread ps
=====================================  ====  ========  =========
``u_rx_buffer.u_write_gray_sync``      4     79.9      26.1
``u_tx.u_buffer.u_read_gray_sync``     4     50.8      5.8
``u_tx.u_buffer.u_write_gray_sync``    4     107.1     19.6
=====================================  ====  ========  =========

These figures rest on placement estimates and ideal clocks. The clock tree,
routing and extraction are still to be run through this report.
