===============================================================================
Top run 31: clock delay for the skid clock gates, hold aim 25 ps
===============================================================================

1. Change
=========

* After the tree is evened out, one BUFx4 goes in front of the clock pin
  of each of the 16 deskew skid clock gates (``flow/top/cts_repair.tcl``).
  On run 30's tree database this moved the gating check from +3.4 ps to
  +39.4 ps at the placement estimate; the paths from the skid registers keep
  over 400 ps.
* The routed hold stage aims at 25 ps at the top, for the ODUCn transmit
  inputs of run 30.

2. Result
=========

Sign-off, slack and electrical checks only: both passed, setup +18.8 ps and
hold +1.0 ps.

===================================================  ==============
Figure                                               Run 31
===================================================  ==============
Endpoints under 25 ps before the hold stage          6,697
Hold cells inserted                                  6,678
Skid clock-gate enables, setup at SS                 +34.1 ps
Deskew output clock-gate enables, setup at SS        +18.8 ps
Worst hold, FF                                       +1.0 ps
===================================================  ==============

The whole sign-off run with ``--record`` then passed every check (SIGNOFF
PASS, 30 passed, goals 4 of 4 and levels judged).

======================================  ================  ================
Figure (sign-off)                       Run 26 (1.0)      Run 31
======================================  ================  ================
Cells after routing                     43,078            41,275
Hold cells                              9,035             6,888
Cell area                               5,797.85 um2      5,503.12 um2
Power, workload at TT                   271.84 mW         266.57 mW
Setup WNS, every mode and corner        +18.0 ps          +18.8 ps
Hold WNS, every mode and corner         +13.1 ps          +1.0 ps
Static drop, worst rail                 1.569%            1.220%
Global-route overflow                   4,343             4,966
======================================  ================  ================

The class table at the fast corner (``make hold-classes``, func mode) is
given below for the classes of release 1.0.

==============================  ==============  ==============
Class                           Run 26 (1.0)    Run 31
==============================  ==============  ==============
ODUCn transmit inputs           5,661           1,421
Deskew memories                 1,439           989
Scan shift, core_clk            716             3,829
Register to register, core_clk  493             188
Other memories                  405             292
APB inputs                      100             53
Lane outputs to top registers   64              42
Line transmit outputs           62              6
Scan inputs                     49              7
ODUCn receive inputs            20              0
Top registers to lane inputs    18              15
Scan shift, tx_clk              5               14
Scan outputs                    2               0
Scan shift, apb_clk             1               8
ODUCn receive outputs           0               19
Line receive inputs to lanes    0               2
Register to register, tx_clk    0               2
Register to register, apb_clk   0               1
Total                           9,035           6,888
==============================  ==============  ==============

Flat timing (``make flat-timing``) with lane run 15 gave +33.4 ps of setup
and missed hold at one endpoint, ``oduc_tx_data[912]`` into
``u_tx_dist.g_lane[7].slice[16]``, by 10.3 ps at SS and 1.2 ps at FF. The
clock report (``make clock-report``) gave a core_clk skew of 120.9 ps at
SS against 100 ps; the top's own registers span 390.4 to 497.7 ps. Both
stand in ``signoff/pending``.

The skid gates are cured, and the output clock gates of the deskew slices,
which take the same enable, now bind. The 25 ps aim for every path took
6,665 cells, 3,829 of them on scan shift paths that need a few
picoseconds. The ODUCn transmit input
``oduc_tx_data[912]`` still kept only +1.0 ps: sign-off's reference
register for the port budget, ``u_apb_slave.result_rdata[14]`` at 228.2 ps
at FF, is chosen one corner a session, and the flow's, chosen over both
corners in one session, stood later at FF.
