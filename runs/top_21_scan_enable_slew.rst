===============================================================================
Top runs 21 and 22: the scan enable tree on the routed top
===============================================================================

1. Cause
========

The whole sign-off run on run 20 passed every check it had reached but
electrical:

::

    fail slew/func/SS: 41 pins over; worst u_deskew.g_slice[0].u_slice.u_skid1_gate.u_icg/SE
         0.3431 ns (at most 0.32), rebuffer5503/A 0.3316 ns (at most 0.32)

Nearly all of the 41 pins are scan enables of deskew and register master
flops and clock gates, or buffers of that tree. The flow times the top with
the functional constraints, which hold scan_en at 0, and the timer gives a
constant net no slew, so no repair ever saw these nets. Sign-off judges
their slew in both modes.

2. Changes and results
======================

Run 21 lifted the case analysis on scan_en for the repair on the routed
design. The repair saw no pin over the limit on its own extraction and
left the tree as it was (one cell changed), because it calls the design
repair only where a limit is broken, and its extraction read these nets up
to 7% faster than sign-off's.

Run 22 also sets a slew limit of 270 ps for that repair alone. The repair
then found 125 pins over it, added 118 repeaters in its first round and
ended its third round with none; its second round was undone by the repair
itself, because its detailed route left 43 violations. Detailed routing
ended with none. Sign-off keeps the libraries' 320 ps limit.

====================================  ==========  ==========  ==========
Figure                                Run 20      Run 21      Run 22
====================================  ==========  ==========  ==========
Pins over the repair's own limit      0 (320)     0 (320)     125 (270)
Repeaters added by the repair         18          9           119
Setup slack after repair              +13.3 ps    +13.3 ps    +13.2 ps
Hold slack after repair               +15.8 ps    +15.8 ps    +15.8 ps
Detailed route violations             0           0           0
====================================  ==========  ==========  ==========

Runs 21 and 22 restarted from the global route database of run 19. The
sign-off figures of run 22 stand in ``runs/signoff.csv``.
