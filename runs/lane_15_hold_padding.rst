===============================================================================
Lane run 15: hold repair without padding of endpoints that meet the aim
===============================================================================

1. Cause
========

The receive inputs of lane runs 13 and 14 ended with a median of 74 to 76
ps of hold slack at the fast corner, against an aim of 12 ps. The path of
``line_rx_data[86]`` in run 13 shows how: a chain of five delay cells (three
HB4xp67, an HB3xp67 and an HB2xp67) and its port buffer resized to an
HB2xp67 added 181 ps where about 111 ps was needed, for 82.3 ps of slack.
The same layout timed on placement estimates gave 75.5 ps, so the repair
did not misjudge the wires. The router's hold repair pads endpoints that
already meet the aim unless it is told not to, and it did so over several
passes.

2. Change
=========

The hold repair of the routed stage gets the router's option that keeps
nothing in hand at endpoints that meet the aim (in the tool settings,
``tools/flow.mk``). Its effect was judged on the route step of run 14 alone,
three ways, before the full run.

===================================  ==========  =========  ====================
Route step of run 14                 Inserted    Resized    Receive inputs, FF
===================================  ==========  =========  ====================
As run 14                            873         224        median 75.7 ps
Same cell footprint only             873         224        same
Met endpoints not padded             614         71         median 24.0 ps
===================================  ==========  =========  ====================

The stage's memory pin placement and limit repair, added for the top after
this run, gave a routed database identical to run 15's.

3. Result
=========

The whole sign-off run with ``--record`` passed every check (SIGNOFF PASS,
28 passed).

======================================  ================  ================  ================
Figure (sign-off)                       Run 12 (1.0)      Run 14            Run 15
======================================  ================  ================  ================
Hold cells                              2,021             873               614
Cell area                               3,068.65 um2      not run           2,998.4 um2
Power, workload at TT                   8.141 mW          not run           7.711 mW
Setup WNS, every mode and corner        +52.6 ps          +89.7 ps          +95.4 ps
Hold WNS, every mode and corner         +18.1 ps          +13.9 ps          +11.7 ps
Wire length                             95,045 um         not run           93,606 um
======================================  ================  ================  ================

The class table at the fast corner (``make hold-classes``, func mode) is
given below.

==============================  ==============  ==============  ==============
Class                           Run 12 (1.0)    Run 15          Median added
==============================  ==============  ==============  ==============
Receive inputs                  1,476           492             170 -> 120 ps
System transmit inputs          189             101             22 -> 17 ps
Scan shift, core_clk            185             13
Scan shift, rx_clk              111             4
Register bus inputs             25              0
Scan inputs                     15              3
Scan shift, tx_clk              12              2
Register to register            8               0
Total                           2,021           615
==============================  ==============  ==============  ==============

The receive inputs now end with a median of 22.9 ps of hold slack (worst
12.9 ps) against 68.1 ps in release 1.0.
