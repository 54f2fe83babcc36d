===============================================================================
Lane run 19: the RTL of the reset and BIP-8 repairs
===============================================================================

1. Change
=========

Lane run 19 lays out the lane RTL of commit ``ebdc231``, which later commits
up to the freeze at ``22eb8b8`` leave unchanged in the lane. Two of the
repairs are in the lane:

- ``ohp_tx_bip8`` takes the BIP-8 from the parity and accumulator registers
  while a frame start is still in them, so a frame of one or two words no
  longer makes the next frame carry the BIP-8 of three frames back.
- ``ohp_tx_line`` records an underflow only while the read side sees the
  write side active (new ``read_write_active`` output of the elastic
  buffer), so a short core reset no longer sets ALARM.tx_underflow.

The layout scripts are those of lane run 18. The run used 6 threads, as
``make signoff`` does.

2. Result
=========

The flow's final report gave core_clk +82.5 ps setup and +29.2 ps hold
(after the routed hold stage), with 14,823 cells and no route violation.
The global route left 1 track of overflow.

3. Sign-off
===========

Three whole sign-off runs judged lane run 19, each without ``--record``.

=====================  ===========================================================
Commit                 Result
=====================  ===========================================================
``e093a55``            SIGNOFF PASS, 29 checks, on the twelve bench runs of the time
``95b4047``            SIGNOFF FAIL on the design check alone: the bench listed 17
                       runs, and sign-off takes twelve at most
``4ddd4e6``            SIGNOFF PASS, 29 checks, the record's 26 figures within their
                       bars; the sign-off bench holds the first twelve runs, and the
                       five new ones run in continuous integration
=====================  ===========================================================

=================================  ================  ================
Figure                             Lane run 18       Lane run 19
=================================  ================  ================
Setup (SS)                         +96.1 ps          +89.8 ps
Hold (every corner)                +11.5 ps          +12.1 ps
Cell area                          2,994.22 um2      2,967.37 um2
Power on the workload at TT        7.693 mW          7.669 mW
Static IR drop                     0.25%             0.22%
Mutants caught                     30 of 30, 20/20   30 of 30, 20/20
Lines and branches covered         n/a               99.9%, 98.6%
=================================  ================  ================

The figures of lane run 19 are those of the run at ``4ddd4e6``. Before it
failed on the design check, the run at ``95b4047`` had passed all seventeen
bench runs in its bench check (22 of 22 items) and its gate-level check (34
of 34).
