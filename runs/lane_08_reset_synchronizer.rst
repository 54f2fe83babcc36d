===============================================================================
Lane run 08: reset synchronizer and the crossing check
===============================================================================

1. Cause
========

The crossing check of the sign-off command, run on the final lane of run 06,
failed on the receive reset:

.. code-block:: text

   fail reset/rx_rst_n: rx_rst_n to rx_loss_hold[0]: stage 1 of 2 (rx_loss_hold[0])
        must feed one flip-flop of its own clock and nothing else, and feeds ...

The lane's logic uses the synchronized reset as a synchronous clear, since
the kit's scan flops have no asynchronous reset. The synchronizer's second
flop was cleared asynchronously, so its clear-to-output arc carried the raw
reset to the data pins of every rx_clk flop between clock edges. The same
check also named the receive buffer's read-pointer bank, which synthesis
removes because the receive write side never tests full, and it asked for
the banks' synchronous clears to be listed.

2. Fix
======

``ohp_reset_sync`` keeps two asynchronously cleared capture flops, so a
reset pulse of any width is kept with or without a clock, and passes their
output through two plain stages to the logic. The configuration drops the
removed bank and lists each bank's registered active flag under
``gated_by``.

3. Result
=========

The lane was rebuilt from synthesis to GDS on the new RTL (``make lane-final
lane-abstract THREADS=8``, ten minutes). The table below compares it with the
layout of run 06 as measured on the RTL before this change. Setup is at the
slow corner and hold at the fast corner, on the extracted layout.

==========================  ============  ============
Figure                      Before        After
==========================  ============  ============
crossings (sign-off)        6 of 8        8 of 8
structure (sign-off)        7 of 7        7 of 7
Setup core_clk              +37.9 ps      +48.3 ps
Setup rx_clk                +196.6 ps     +193.3 ps
Setup tx_clk                +186.3 ps     +173.9 ps
Hold, worst                 +12.3 ps      +15.3 ps
Cells, final                17,688        17,957
SLVT share                  1.4%          1.5%
Utilization, final          69%           69%
Router violations           0             0
==========================  ============  ============

The router left 10 markers among cells and supplies that it does not count
(the first a metal spacing on M6), which the sign-off routing check has not
judged yet. No other sign-off check was run on this layout.
