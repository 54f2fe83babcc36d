===============================================================================
Top run 20: repair on the routed top's own parasitics
===============================================================================

1. Cause
========

The whole sign-off run on run 19 passed slack in every mode and corner and
the static drop on both rails (VDD and VSS within 2%), and failed only the
slew limit among the checks it reached:

::

    fail slew/func/SS: 44 pins over; worst hold21111/A 0.393 ns (at most 0.32),
         u_deskew.g_slice[0].u_slice.u_skid1_gate.u_icg/SE 0.343 ns (at most 0.32)

Repair had met these nets on estimated wires, with 20% margin, and
extraction of the detailed route made them slower. The run was stopped
before its DRC and mutant checks, which ran on the changed layout instead.

2. Change
=========

A hook after detailed routing repairs limits and timing on the routed
design's own extracted parasitics (20% margin on slew and capacitance),
routes the changed nets again and extracts once more. The run restarted
from run 19's global route database, since every earlier stage was
unchanged.

3. Result
=========

The repair kept its first round, with 18 new repeaters and one cell grown
for the limits, and detailed routing ended with no violation.

====================================  ================  ================
Figure                                Run 19            Run 20
====================================  ================  ================
Pins over the slew limit, SS          44                0 (router's own)
Setup slack after repair              +15.1 ps          +13.3 ps
Hold slack after repair               +23.8 ps          +15.8 ps
Cells after routing                   45,440            45,477
Detailed route violations             0                 0
====================================  ================  ================

The slack figures are the repair's own on extracted parasitics; the sign-off
figures of this layout stand in ``runs/signoff.csv``.
