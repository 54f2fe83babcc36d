===============================================================================
Top runs 29 and 30: skid clock-gate enables on the views of lane run 15
===============================================================================

1. Cause
========

Run 29 is run 27c's flow on the views of lane run 15. After the routed
setup repair the flow read -18.2 ps of setup at the deskew skid clock-gate
enables from oduc_rx_ready, where run 27c had read +25.7 ps. The repair
could not close it (``Unable to repair all setup violations``).

2. Change (run 30)
==================

Setup repair aimed at 40 ps before routing (``SETUP_SLACK_MARGIN``) and at
30 ps on the routed design, in place of 0 and 20 ps. Run 29 was stopped
after its route step.

3. Result of run 30
===================

Sign-off, slack and electrical checks only: setup +3.4 ps and hold -5.3 ps,
so slack failed.

::

   fail hold/func/FF: -0.005319 ns (at least 0), oduc_tx_data[912] to u_tx_dist.g_lane[7].slice[16]$_DFF_P_/D;
        19 of 19328 endpoints miss, by 0.02724 ns in all

The higher aims did not reach the skid gates. Timed alone at SS, the path
from oduc_rx_ready to ``u_deskew.g_slice[2].u_slice.u_skid0_gate`` compares
as below with release 1.0 and run 27c.

=======================================  ===========  ===========  ===========
Figure (flow parasitics, SS alone)       Run 26       Run 27c      Run 30
=======================================  ===========  ===========  ===========
Reference register of the port budget    392.3 ps     392.2 ps     470.5 ps
Skid clock gate's clock pin              207.9 ps     204.5 ps     242.5 ps
Data path from the port                  134.1 ps     98.7 ps      113.0 ps
Slack                                    +33.3 ps     +61.2 ps     +6.2 ps
=======================================  ===========  ===========  ===========

The tree builder made the core tree of run 30 deeper (latency 216.9 to
438.5 ps against 200.5 to 388.9 ps in run 27c at the tree step), so the
mean arrival that the ready input's budget counts from moved 78 ps later,
while the clock gates, high in the tree, moved 38 ps. The enable of a clock
gate that sits about 230 ps ahead of the mean has the least time of any
path from an input.

The hold misses are ODUCn transmit inputs. The flow read them at least
13.8 ps better than sign-off (next run).
