===============================================================================
Lane runs 16 to 18: elastic buffer handshake, port buffer kept
===============================================================================

1. Cause
========

The elastic buffer's read side now becomes active only after it has seen
the write side active (the specification, section 5.4). Lane run 16 laid
out that RTL with the scripts of lane run 15.

2. Result of lane run 16
========================

Its whole sign-off run passed every check but three. ``rebuilt`` and
``record`` failed as expected, on views that were not yet committed and on a
record of release 1.1 (1,256 excepted endpoints against 1,264). The third
was a port without a buffer:

::

   FAIL  electrical   12 of 13 items passed, 114 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rx_rst_n

Placement had buffered the port (``load_slew1417``). The setup repair after
the clock tree replaced that buffer with an inverter of its own and joined
the port straight to the two reset pins of the receive reset synchronizer:

::

   3_place.def  - rx_rst_n ( PIN rx_rst_n ) ( load_slew1417 A )
   4_cts.def    - rx_rst_n ( PIN rx_rst_n ) ( rebuffer1418 A ) ( u_rx_reset_sync.capture2$_DFF_PN0_ RESETN )
                  ( u_rx_reset_sync.capture1$_DFF_PN0_ RESETN )

3. Change and lane run 17
=========================

Every port net is kept as placement buffered it before that repair, at both
levels (commit 09e8f36). Lane run 17 kept the port buffer on ``rx_rst_n``,
but its sign-off failed the grid check: the supply nets had been fixed with
the other port nets, so the fill cells added later did not join them
(32,014 supply pins on no net). Lane run 18 fixes only the signal ports that
placement buffered (commit 9feb021). Its netlist and its timing and
abstract views are byte for byte those of lane run 17, and its sign-off run
passed every layout check (grid, electrical, slack, DRC, LVS, IR).

=================================  ================  ================  ================
Figure                             Lane run 15 (s/o) Lane run 16       Lane run 18 (s/o)
=================================  ================  ================  ================
Setup WNS, every mode and corner   +95.4 ps          +81.5 ps          +96.1 ps
Hold WNS, every mode and corner    +11.7 ps          +26.9 ps          +11.5 ps
Hold cells                         615               494               507
Cell area                          2,998.36 um2      3,024 um2         2,994.22 um2
Power, workload at TT              7.711 mW          not run           7.693 mW
Static IR drop                     0.221%            not run           0.248%
=================================  ================  ================  ================

Figures marked (s/o) are sign-off's; those of lane run 16 are the flow's
final report. Lane run 18's sign-off ran while the testbench was being
rebuilt, so its bench, coverage, mutant and gate-level checks do not count;
continuous integration later passed its design, bench, coverage and mutant
checks with the finished testbench (12 runs).
