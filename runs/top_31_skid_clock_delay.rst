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

The skid gates are cured, and the output clock gates of the deskew slices,
which take the same enable, now bind. The 25 ps aim for every path took
6,665 cells, so it was dropped. The ODUCn transmit input
``oduc_tx_data[912]`` still kept only +1.0 ps: sign-off's reference
register for the port budget, ``u_apb_slave.result_rdata[14]`` at 228.2 ps
at FF, is chosen one corner a session, and the flow's, chosen over both
corners in one session, stood later at FF.
