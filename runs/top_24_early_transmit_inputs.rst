===============================================================================
Top run 24: ODUCn transmit input registers clocked early, not kept
===============================================================================

1. Cause
========

The largest class of the top's hold buffers in top run 22 sat on the ODUCn
transmit inputs: about 4,500 of 12,118, four or five a bit. Their budget
counts from the mean clock arrival with a minimum input delay of 0. The
input registers stand behind the eight per-lane clock gates of tx_dist, and
at the fast corner they were clocked 29 ps after the reference register
(255 ps against 226 ps), so each input needed that much hold delay on top of
the register's hold time and the uncertainty.

2. Change
=========

Before the tree was built, a latency of -30 ps was set on the 1,032 clock
pins of the input registers, and the tree builder was told to build pin
latencies as skew. Everything else was as in run 25, on the views of lane
run 12. The idea was judged at the tree first, on the placed database of a
run with run 25's settings and the views of lane run 11 (the first two rows
below).

3. Result
=========

At the tree the class shrank, but the clock tree repair that follows the
tree in the flow evened the skew out again, and the routed top came back
with the registers as late as before.

=========================================  ==================  ================
Figure                                     Without latency     Run 24
=========================================  ==================  ================
Hold buffers after the tree, all           7,926               6,573
... on the transmit inputs                 4,495               3,535
Hold buffers after routing, all            9,035 (run 25)      10,734
... on the transmit inputs                 5,585 (run 25)      5,400
Input register clock at FF (reference)     255 ps (225 ps)     255 ps (225 ps)
Setup WNS at the flow's final report       +17.7 ps (run 25)   -9.1 ps
Sign-off slack, setup func SS              +19.4 ps (run 22)   -5.5 ps
Global route overflow                      4,343 (run 25)      4,346
=========================================  ==================  ================

The setup miss is the clock gating check of lane 2's first deskew skid
gate, which oduc_rx_ready enables. That gate is clocked 230 ps before the
registers, so an input counted from the mean arrival has about 120 ps to
reach it. The latency was dropped, and run 25 repeats the flow without it.
The class stays open (specification, section 8).
