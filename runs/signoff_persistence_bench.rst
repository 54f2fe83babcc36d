.. ============================================================================
.. signoff_persistence_bench.rst : sign-off on the defect persistence bench
.. ============================================================================

===============================================================================
Lane run 19 and top run 57 signed off on the defect persistence bench
===============================================================================

1. Change
=========

The bench run bip_fas_errors now drives a ten-frame program on every lane
but lane 4: BDI and IAE in frames 1 to 5, BIAE in frames 3 to 5. RX_STATUS
is read on each of those lanes in frames 0 to 10, so dBDI and dIAE must read
1 in exactly frames 5 to 9 and dBIAE in frames 5 to 7. The status bytes
change while every lane is in the middle of the frame before, and each batch
of reads starts 150 words into a frame and must end before any lane starts
the next one. The run fails if either timing rule is broken. Branches of one
run now take turns on the APB bus. The RTL and the layout scripts did not
change.

Four planted changes were each run in bip_fas_errors at depth 12, and each
failed it. The line numbers are those of ``rtl/lane/ohp_persistence.sv``
and ``tb/hochtor_ohp_tb.sv``.

=====================================================  ==========================================
Change                                                 First failure
=====================================================  ==========================================
end-of-count compare inverted (line 31)                frame 1: RX_STATUS 0031, expected 0001
compare against FRAMES - 2, one frame early            frame 4: RX_STATUS 0071, expected 0001
compare against FRAMES, one frame late                 frame 5: RX_STATUS 0001, expected 0071
reads started at word 900                              frame 0: ended on a lane before its reads
status bytes changed at word 955                       frame 1: began on a lane before its status
                                                       byte was set
=====================================================  ==========================================

Reads started at word 40 also passed, so the batch at word 150 leaves at
least 110 words after the frame's header on the latest lane. All eighteen
runs pass at EB_DEPTH 12, 6 and 8.

The top's sign-off configuration lists the first change as a fault
(``tests/cases/faults/persistence_compare_inverted.patch``), which the bench
must catch.

2. Rebuild
==========

``make lane-final`` (6 threads), ``make lane-views``, ``make
standalone-sdc-lane``, ``make top-final`` (8 threads), ``make top-views``
and ``make standalone-sdc-top`` were run from an empty build folder. Every
view and standalone constraint file equals the committed one byte for byte,
so these are lane run 19 and top run 57 again.

3. Sign-off
===========

Whole runs, without ``--record``:

=======================  =========  ==============================================================
Level                    Commit     Result
=======================  =========  ==============================================================
ohp_lane                 4315681    SIGNOFF PASS, 29 checks; record 26 of 26 within the bars
hochtor_ohp              aeab7ce    SIGNOFF PASS, 32 checks; levels on the lane's report, faults 1 of
                                    1, record 26 of 26 within the bars
=======================  =========  ==============================================================

.. code-block:: text

   PASS  faults       1 of 1 items passed, 570 s
   faults persistence_compare_inverted pass caught by bench:run/test=bip_fas_errors: BENCH FAIL
   PASS  mutants      2 of 2 items passed, 2894 s
   all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS hochtor_ohp: 32 passed; not applicable: frozen, antenna

The lane's mutant check caught 30 of 30 and 20 of 20. The top's survivors
are the two listed before, ``tx_reset_seen`` held at 1 in tx_pace and the
reset of lane 1's transmit write-active synchronizer. The figures are those
of the earlier runs: setup +89.8 ps and +37.6 ps, hold +12.1 ps and +5.4 ps,
cell area 2,967.4 and 5,649.8 um2, power 7.671 and 267.72 mW. The bench
check's runs took 61 s at the lane and 65 s at the top, each run beside
other jobs.

Not run on this commit: the release run, ``make handoff``, and the
project's own reports (flat timing, clock, Gray, hold classes), whose
layouts are unchanged.
