===============================================================================
Top runs 51 to 54: the RTL of the reset and BIP-8 repairs
===============================================================================

1. Changes
==========

Top runs 51 to 54 lay out the top RTL of the reset repairs with the layout
scripts of top run 50, each on lane run 19's views.

=======  ===========  ==============================================================
Run      RTL          Change in the top
=======  ===========  ==============================================================
top_51   ``ebdc231``  APB handshake reset as one unit from both sides, abandoned
                      access drained
top_52   ``8f824e1``  one more stage on the request toggle's path into core_clk
top_53   ``f59f6a8``  core reset taken at the transmit reset's capture flops,
                      tx_pace waits for its tap after a core reset
top_54   ``22eb8b8``  transmit release held two more tx_clk cycles, as before
=======  ===========  ==============================================================

2. Results
==========

Each run closed its first detailed route and every later route with no
violation. The setup and hold figures are the flow's final report (setup at
SS, hold at the end of the routed hold stage); the overflow is the global
route's last figure.

=======  =========  ========  ===========  ================================================
Run      Setup      Hold      Overflow     Sign-off
=======  =========  ========  ===========  ================================================
top_51   +41.6 ps   +16.8 ps  7,169        hold in shift at FF -4.6 ps, tx_rst_n into the
                                           core reset's synchronizer on tx_clk (2 endpoints)
top_52   +50.1 ps   +12.1 ps  8,853        slack, electrical, clocks passed; a whole run
                                           was stopped when top run 53 began in the same
                                           build folder
top_53   +47.2 ps   +11.2 ps  4,441        slack and electrical passed; crossings failed
                                           until tx_reset_seen was listed as a clear of
                                           the tx_pace Gray bank
top_54   +44.9 ps   +7.6 ps   5,442        see section 3
=======  =========  ========  ===========  ================================================

The whole run on top run 52 passed 27 checks before it was stopped, among
them bench, gatesim, mutants, slack, crossings and power. It failed one:
the shift constraints still bounded a path from apb_rst_n to core_clk that
the APB handshake no longer has, which commit ``76aaf26`` removed.

Top run 53 broke the transmit pacing at depth 6. Without the plain
synchronizer of the core reset, which its own reset had held low for two
more tx_clk cycles, a transmit reset released the tap two cycles earlier. A
200 ps tx_rst_n pulse in tx_reset_phase then left the tap low for two
cycles, a word from a slot granted before the reset reached the restarted
buffer, and every lane sent words out of order. Top run 54 holds the release
two more cycles, and the bench passes at depths 12 and 6 again.

The congestion report of top run 54 (``scripts/congestion_split.py``)
carries 5,442 tracks: 616 over the corner's third memory column (378 on
deskew memory pin nets, against 864 and 498 in top run 50), 1,821 in the
inner channel of the south leg, 1,659 elsewhere along the south leg (1,191
on deskew memory pin nets), 642 in the channel below lane 5, 521 elsewhere
in the corner and 183 in the west leg.

3. Sign-off
===========

A whole sign-off run with ``--record`` at commit ``4ddd4e6`` gave SIGNOFF
PASS with 30 checks, levels included on lane run 19's report, and renewed
the top's record (``runs/signoff.csv``). The project's reports on its
netlist and extraction follow.

=======================================  ================  ================
Figure                                   Top run 50        Top run 54
=======================================  ================  ================
Setup, sign-off (SS)                     +37.0 ps          +33.5 ps
Hold, sign-off (every corner)            +5.6 ps           +6.9 ps
Setup, flat timing                       +46.3 ps          +44.4 ps
Setup from oduc_rx_ready, flat (SS)      +129.0 ps         +134.9 ps
Hold, flat timing                        -7.8 ps at SS     +4.7 ps at SS
core_clk skew, insertion (SS)            73.7, 469.2 ps    69.2, 460.4 ps
tx_clk skew, insertion (SS)              64.2, 582.1 ps    45.3, 538.4 ps
Hold cells, top (design)                 3,123 (7,179)     2,821 (6,997)
Cell area                                5,720.14 um2      5,685.88 um2
Power on the workload at TT              268.207 mW        267.702 mW
Static IR drop                           1.46%             1.24%
Mutants caught                           30/30, 20/20      29/30, 19/20
=======================================  ================  ================

Flat timing now meets hold at SS on the paths from oduc_rx_ready into the
deskew's ring control registers (+4.7 ps, worst at sof_read_slot[2]), so
the flat hold item is closed on this layout. The two surviving mutants are
tx_reset_seen held at 1 in tx_pace, which only tx_alarm_short_reset tells
apart and which sign-off's twelve runs do not hold, and the reset of lane 1's
transmit write-active synchronizer held inactive.
