===============================================================================
Top run 27: routed hold stage at the top, memory pins
===============================================================================

1. Cause
========

Release 1.0 (top run 26) holds 9,035 hold buffers, 5,661 of them on the
ODUCn transmit inputs and 1,844 on the memories, repaired after the tree and
after global routing with a 20 ps aim on estimated wires. This run takes
the routed hold stage of lane run 13 to the top, on the views of lane run
13, with an aim of 10 ps.

2. Three tries
==============

The stage found 1,406 endpoints under the aim (worst -33.15 ps at the fast
corner) and inserted 3,316 cells.

======  ================================================  ==========================================
Try     Stage as run                                      Result
======  ================================================  ==========================================
27      one incremental detailed route                    52 violations after 64 iterations, the
                                                          extraction refused the shorts (RCX-0577)
27b     up to four routes                                 33 violations left, the same places
27c     cells on memory pins 3 um out, up to four routes  51, 39, then 0 violations
======  ================================================  ==========================================

The violations of 27 and 27b stood at the data pins of the deskew memories
(end-of-line spacing on M4 at x = 8.74 um and 53.67 um, beside
``u_deskew.g_slice[1].u_slice.u_ram_low.u_macro`` and its neighbours). The
pins stand 144 nm apart, and repair had put the new cells in the first rows
beside them.

3. Result of 27c
================

Sign-off, slack and electrical checks only, on the views of lane run 13:
setup +45.6 ps, hold +2.3 ps, and electrical failed. At SS 49 pins broke
the slew limit and 7 the capacitance limit, all of them on delay cells that
drive memory data pins, for example:

::

   fail slew/func/SS: 49 pins over; worst hold15860/Y 0.9512 ns (at most 0.32)
   fail capacitance/func/SS: 7 pins over; worst hold15860/Y 40.68 fF (at most 23.04)

``hold15860`` is an HB1xp67 placed beside its driver at (70.3, 207.1) um, and
its one load, a data pin of ``u_deskew.g_slice[7].u_slice.u_ram_high``, lies
at (58.9, 85.7) um, so the weakest delay cell drove 120 um of wire. Repair
put some cells at the driver's end of a long net and did not hold them to
the limits.

The global route of this run ended with 10,809 tracks of overflow (release
1.0: 4,343), with more demand on M3, M5 and M7. Detailed routing ended
clean.

4. Fix for the next run
=======================

The stage now places every chain of new cells that ends on a memory pin in a
row straight out from that pin, its last cell 3 um from the memory, so the
original driver keeps the long wire. It then repairs slew and capacitance on
the new nets and repairs hold once more where that took delay away. On lane
run 15 the changed stage gave an identical routed database.
