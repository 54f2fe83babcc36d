===============================================================================
Top run 50: setup and limits repaired once more after the hold stage
===============================================================================

1. Change
=========

Top run 49 met setup in the flow (+10.6 ps in its final report) but left 56
pins over the 320 ps slew limit at SS in sign-off's electrical check, all on
buffers that the hold stage's slew repair put on nets it had changed, on
estimated wires:

::

   fail slew/func/SS: 56 pins over; worst load_slew15602/A 0.6458 ns (at most 0.32)

Top run 50 routes top run 46's global route again and, after the hold stage,
runs the routed repair once more (``flow/top/route_repair.tcl``): setup to
30 ps and the limits to a 270 ps slew, on the extraction, with each round
routed and extracted again and undone where it loses hold.

2. Result
=========

::

   [INFO FLW-0090] after   fast hold     2.86 ps, slow setup    27.08 ps, 4726 ends under 25.0 ps
   [INFO RCX-0910] Routed: setup slack 27.073, total 0.000, hold slack 1.535, pins at or over limits 173.
   [INFO RCX-0911] Round 1 kept: setup slack 29.440, total 0.000, hold slack 1.692, pins at or over limits 3.
   [INFO RCX-0911] Round 2 kept: setup slack 29.435, total 0.000, hold slack 1.696, pins at or over limits 0.
   [INFO FLW-0090] final   fast hold     2.85 ps, slow setup    29.39 ps, 4720 ends under 25.0 ps

Every detailed route closed with no violation. Sign-off's slack and
electrical checks passed on it:

=================================  ================  ================
Figure                             Top run 49        Top run 50
=================================  ================  ================
Setup at SS, flow's final report   +10.6 ps          +25.4 ps
Setup, sign-off                    +24.3 ps          +37.0 ps
Hold, sign-off (every corner)      +5.5 ps           +5.6 ps
Pins over the slew limit, SS       56                0
=================================  ================  ================

The global route of top run 46 carried 6,401 tracks of overflow in its
congestion report (``scripts/congestion_split.py``). The corner's third
memory column carries 864 (498 on deskew memory pin nets), about as in top
runs 42 (934) and 43 (880). The output ring's nets carry 350 tracks in all,
33 of them in the west leg, where top run 42 had 350 of its 2,483; the west
leg now carries 275 tracks. The
largest share now lies along the south leg (1,881 tracks, 1,466 on deskew
memory pin nets, and 2,107 in its inner channel), where placement put the
input registers of the deskew slices beside their lanes, up to 190 um from
their memories.

3. Sign-off
===========

Two whole sign-off runs judged top run 50. The first, with ``--record``
at commit ``bcb4fb6``, passed 29 checks, among them slack (+37.0 ps setup,
+5.6 ps hold), electrical, power (268.207 mW), IR (1.46%), LVS, DRC on 351
of the die's 1,755 windows, gate-level simulation (24 of 24) and mutants.
It failed levels, which read the lane's report of the earlier RTL. The
second, at commit ``d5aa916``, passed the same 29 checks and failed levels
and record: the lane's whole run (lane run 18, SIGNOFF PASS) was still
going when it began, so it found no lane report and left the lane's power
out of the top's (206.66 mW against the recorded 268.21 mW).

A third whole run at commit ``5bba7f6``, begun after the lane's run had
written its report, gave SIGNOFF PASS with 31 checks passed, the record's
26 figures within their bars and the lane's power taken from its own run.
