===============================================================================
Top run 45: partition port aim on the mean-arrival clocks only
===============================================================================

1. Change
=========

Top run 45 routed top run 44's global route again, with the 55 ps aim of
the paths from a port into a lane pin kept to the ports on core_clk, tx_clk
and apb_clk (``PARTITION_PORT_HOLD_CLOCKS``).

2. Result
=========

The route closed at the first detailed route and after every repair, as in
top run 44. The partition port aim now took 16 lane scan inputs and 45
cells:

::

   [INFO FLW-0098] 16 partition pins fed by ports to 55 ps
   [INFO RSZ-0032] Inserted 45 hold buffers.
   [INFO FLW-0090] after   fast hold     9.79 ps, slow setup    -1.18 ps, 4515 ends under 25.0 ps

The flow's final report at SS read -14.4 ps of setup. Both failing ends sit
behind an ODUCn port and lost their slack to the routed hold repair, which
by default keeps no setup margin:

=====================================================  ========  ===============================
Path                                                   Slack     Delay cells on the path
=====================================================  ========  ===============================
oduc_tx_valid to u_tx_dist.pending[1]                  -14.4 ps  three HB1xp67 before the flop
oduc_rx_ready to u_deskew.g_slice[1]...read_slot[1]    -5.7 ps   one HB1xp67 on the port's net
=====================================================  ========  ===============================

The second also falls far short of the 100 ps that the specification asks
of every path from oduc_rx_ready in flat timing. Top run 46 gives the hold
repair a setup margin of 30 ps, the routed setup repair's aim, and times
oduc_rx_ready 100 ps later in the flow than its budget
(``constraints/hochtor_ohp_flow.sdc``).
