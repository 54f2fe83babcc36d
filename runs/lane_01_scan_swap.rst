===============================================================================
Lane run 01: scan flop swap at the floorplan
===============================================================================

1. Cause
========

The kit's scan flop ``SDFHx1`` has two pins more than ``DFFHQNx1`` (``SE``
and ``SI``), and the database refuses to swap masters with a different pin
count, so the first floorplan run stopped at the first flop. Replacing each
flop by a new instance of the same name and connections went through, but the
replaced ``D`` pins took their data checks with them. The Gray pointer spread
checks were then missing from every later stage's constraints, with only a
warning per pin in the log (``tools/logs/lane_01_scan_swap.txt``).

2. Fix
======

``flow/lane/scan_swap.tcl`` replaces each ``DFFHQNx1`` to ``x3`` by the
``SDFHx1`` to ``x3`` of the same flavour, keeps name, ``CLK``, ``D`` and
``QN``, ties ``SE`` to ``scan_en`` and reads the lane constraints again at its
end. The asynchronous reset synchronizers (``DFFASRHQNx1``) stay as they are,
since no scan flop has a reset; any other plain flop stops the run.

3. Result
=========

The table below compares the floorplan constraints before and after the fix,
on the lane RTL with ``EB_DEPTH`` 8.

===========================================  ==========  ==========
Figure                                       Before      After
===========================================  ==========  ==========
Flops swapped                                4,398       4,398
Gray spread data checks after synthesis      48          48
Gray spread data checks after the floorplan  0           36
===========================================  ==========  ==========

The fourth Gray bank, the receive buffer's view of its read pointer, drives
nothing that the lane reads and is removed as dead logic in the floorplan
step, which accounts for the 12 checks missing after the fix.
