===============================================================================
Lane run 02: supplies and chains in the checks after global placement
===============================================================================

1. Cause
========

The first run of ``flow/lane/ci_checks.tcl`` on the globally placed lane
failed twice. The six port buffers that the chain stitching adds for
``scan_in`` and ``scan_out`` had their supply pins open, because the
stitching ran after the grid's global connection. The grid check also failed
on every cell, since cells sit off the rails until legalization.

2. Fix
======

``flow/lane/scan_stitch.tcl`` runs ``global_connect`` after it adds the
buffers. The grid check uses ``-floorplanning`` on stages before
legalization and the full check from ``3_place`` on. A chain trace was added
to the same script: it follows each chain from ``scan_in[j]`` through buffers
and inverter pairs to ``scan_out[j]``, counts the flops and fails on a flop
off every chain or a chain that ends on a synchronizer's first stage.

3. Result
=========

The table below gives the check's findings on the lane before and after the
fix, and on a copy of ``3_place`` with one ``SI`` and one ``VDD`` pin cut.

=========================  ==============  ================  ==============
Finding                    Before          After             Cut copy
=========================  ==============  ================  ==============
Open supply pins           12              0                 1
Grid connected             no              yes               yes
Flops on chains 0, 1, 2    not traced      2555, 1666, 168   2555, 4, 168
Verdict                    FAIL            PASS              FAIL
=========================  ==============  ================  ==============

A constraint that names nothing is caught by the ``lane-ci`` target, which
fails on the timer's ``not found`` and ``does nothing`` warnings; it was seen
to fail on a constraints file with an unknown port and an unknown instance
(``tools/logs/lane_02_ci_checks.txt``). No macro lies in the lane, so the
macro checks have only been run with nothing to judge.
