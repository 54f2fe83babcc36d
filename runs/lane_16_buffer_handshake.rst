===============================================================================
Lane runs 16 and 17: elastic buffer handshake, port buffer kept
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
levels (commit 09e8f36). Lane run 17 kept the port buffer on
``rx_rst_n`` and is the lane of this release.

=================================  ================  ================  ================
Figure (flow's final report)       Lane run 15       Lane run 16       Lane run 17
=================================  ================  ================  ================
Setup WNS, core_clk                +95.4 ps (s/o)    +81.5 ps          +97.7 ps
Hold WNS, fast                     +11.7 ps (s/o)    +26.9 ps          +27.8 ps
Hold cells of the routed stage     615 (s/o)         494               503
Cell area (flow)                   2,998.4 um2 (s/o) 3,024 um2         3,018 um2
=================================  ================  ================  ================

Figures marked (s/o) are sign-off's.
