===============================================================================
Top run 26: setup repaired to 20 ps on the routed top
===============================================================================

1. Cause
========

Top run 25 kept +6.7 ps at sign-off and missed flat timing by 1.7 ps on two
clock gating checks. Both are the skid clock gates of the deskew slices,
enabled from oduc_rx_ready. The flat report of run 25 (func, SS) reads:

.. code-block:: text

   u_lane7/u_regs.u_bei_count.count[0]$_SDFF_PP0_/CLK     414.7   reference
   input external delay                          445.0   859.7
   oduc_rx_ready -> 6 cells                              1026.3   data arrival
   u_deskew.g_slice[0].u_slice.u_skid0_gate.u_icg/CLK    1120.3
   library setup time                            -69.0   1024.6   data required
   slack                                                   -1.7

The gate is clocked about 180 ps ahead of the reference register, so the
ready input has about 160 ps to cross the corner. The route repair of the
flow aimed at 0 ps of setup slack, on its own timer, which left these paths
a few picoseconds above zero.

2. Change
=========

The repair on the routed top aims at 20 ps of setup slack
(``flow/top/route_repair.tcl``). The flow restarted from the global route of
run 25, which it shares, since nothing before detailed routing changed.

3. Result
=========

The repair kept its first round (setup +16.8 ps on its own timer, against
+6.0 ps before it) and undid a second for too little gain.

=======================================  ================  ================
Figure                                   Run 25            Run 26
=======================================  ================  ================
Setup WNS at the flow's final report     +17.7 ps          +28.3 ps
Hold WNS at the flow's final report      +14.7 ps          +13.9 ps
Sign-off setup, every mode and corner    +6.7 ps           +18.0 ps
Flat timing, worst setup                 -1.7 ps           +7.2 ps
Flat timing, worst hold                  +17.9 ps          +11.1 ps
Sign-off hold, every mode and corner     not recorded      +13.1 ps
Cells after routing                      43,076            43,078
Hold buffers                             9,035             9,035
=======================================  ================  ================

Both stay below the full pass's (sign-off +19.4 ps, flat +21.8 ps). The
worst path in both is the skid gate enable from oduc_rx_ready. Taking it
off the critical path would need an RTL change to the handling of the ready
input, which the freeze keeps open (README, open items).
