===============================================================================
Top runs 55 to 57: the APB request two edges after capture
===============================================================================

1. Changes
==========

An access that the APB slave took at the first or second apb_clk edge after
apb_rst_n fell reached the core side before the slave's logic saw the reset,
because that logic sees apb_rst_n only through the two plain stages of its
reset synchronizer. The core side executed the access, the reset dropped its
response, and the master, still holding the access, had it taken and
executed again. A clear-on-read counter read that way returned 0. Commit
``0cd3a2a`` sends the request toggle to the core side two apb_clk edges after
the access's own toggle, through two flops that the reset and the inactive
APB side clear, so such an access is cleared before the core side sees it.
Every access has two more wait cycles. The new bench run
apb_reset_read_once failed in all eight of its trials on the RTL before the
change (each read returned 0) and passes on it.

Top runs 55 to 57 lay out that RTL with the layout scripts of top run 54, on
lane run 19's views. Lane run 19 is unchanged.

=======  ===========  ==============================================================
Run      Commit       Change in the top
=======  ===========  ==============================================================
top_55   ``0cd3a2a``  request toggle two apb_clk edges after capture
top_56   ``97bf709``  scan stitching keeps a reset pipeline's first flop off a
                      chain's end (pattern matched no name)
top_57   ``511b8ac``  the same rule matched on the escaped database name
=======  ===========  ==============================================================

2. Results
==========

Each run closed its first detailed route and every later route with no
violation. Setup and hold are the flow's final report (setup at SS, hold at
the end of the routed hold stage); the overflow is the global route's last
figure.

=======  =========  ========  ===========  ================================================
Run      Setup      Hold      Overflow     Sign-off
=======  =========  ========  ===========  ================================================
top_55   +36.6 ps   +17.7 ps  7,316        slack and electrical passed (+28.5 ps, +3.2 ps);
                                           crossings failed on chain 25's end
top_56   +36.6 ps   +17.7 ps  7,316        the layout of top run 55 again
top_57   +47.9 ps   +19.7 ps  7,713        see section 3
=======  =========  ========  ===========  ================================================

Top run 55 failed sign-off's crossing check on two items. Its scan chain 25
ended on the first flop of lane 5's transmit reset pipeline:

.. code-block:: text

   fail reset/core_rst_n: tx_rst_n to u_reset_ctrl.tx_pipe[5][0]: stage 1 of 2
   (u_reset_ctrl.tx_pipe[5][0]) must feed one flip-flop of its own clock and
   nothing else, and feeds scan_out[25], u_reset_ctrl.tx_pipe[5][1]

The top's stitching already kept synchronizer first stages (``*stage1*``) off
a chain's end, and the chain order follows placement, so earlier runs had
passed by where that flop was placed. The rule now also takes the first flop
of each reset pipeline. Top run 56 wrote it as a plain pattern, which the
database's escaped name (``tx_pipe\[5\]\[0\]``) did not match, so top run 56
repeated top run 55 exactly. Top run 57 matches both forms, and its chain 25
ends on ``u_reset_ctrl.tx_pipe[5][1]``.

The congestion report of top run 57 (``scripts/congestion_split.py``)
carries 7,713 tracks: 802 over the corner's third memory column, 492
elsewhere in the corner, 1,098 in the channel below lane 5, 853 in the west
leg, 3,224 in the inner channel of the south leg and 1,244 elsewhere along
the south leg. The script found 878 of the report's net names missing from
the global route's DEF and counted them as other nets. Detailed routing
closed with no violation, as at every overflow between 4,441 and 8,853 in
top runs 51 to 54.

3. Sign-off
===========

A whole sign-off run with ``--record`` at commit ``b5bdde9`` gave SIGNOFF
PASS with 30 checks, levels included on lane run 19's report, and renewed the
top's record (``runs/signoff.csv``). The lane's whole run without
``--record`` at commit ``511b8ac`` had failed its record check on two bench
figures only, which the two more wait cycles of every APB access move:

.. code-block:: text

   fail bench_first_stall_ending_alignment: 39, recorded as 40 (within 0.8)
   fail bench_line_tx_words_across_core_clk_restarts: 2213, recorded as 1454 (within 29.1)

The second counts line words across two core_clk restarts, each of which
waits for a new alignment, so it moves by up to a frame with the time at
which the scenario starts. The lane's layout is lane run 19 unchanged, and a
whole run with ``--record`` at the same commit gave SIGNOFF PASS with 28
checks and renewed the lane's record. The project's reports on the sign-off
netlists and extractions follow.

=======================================  ================  ================
Figure                                   Top run 54        Top run 57
=======================================  ================  ================
Setup, sign-off (SS)                     +33.5 ps          +37.6 ps
Hold, sign-off (every corner)            +6.9 ps           +5.4 ps
Setup, flat timing                       +44.4 ps          +37.3 ps
Setup from oduc_rx_ready, flat (SS)      +134.9 ps         +152.6 ps
Hold, flat timing                        +4.7 ps at SS     +10.7 ps at SS,
                                                           +4.0 ps at FF
core_clk skew, insertion (SS)            69.2, 460.4 ps    87.2, 431.7 ps
tx_clk skew, insertion (SS)              45.3, 538.4 ps    61.6, 559.7 ps
Hold cells, top (design)                 2,821 (6,997)     2,694 (6,870)
Cell area                                5,685.88 um2      5,649.82 um2
Power on the workload at TT              267.702 mW        267.724 mW
Static IR drop                           1.24%             1.33%
Mutants caught                           29/30, 19/20      29/30, 19/20
Gray buses, worst delay and spread       118.0, 102.6 ps   118.6, 103.3 ps
=======================================  ================  ================

The worst top hold is now on a lane output into a deskew input register
(u_lane1/sys_rx_data[76] at FF, +5.4 ps in sign-off and +4.0 ps flat). The
two surviving mutants are those of top run 54: tx_reset_seen held at 1 in
tx_pace, which only tx_alarm_short_reset tells apart, and the reset of lane
1's transmit write-active synchronizer held inactive. The top's area and
power stay over release 1.1's (``signoff/pending``).

The RTL before commit ``0cd3a2a`` lays out as top run 54 from commit
``018c846``.
