===============================================================================
Lane run 12: scan order by clock gate, LVT trees, spare cells
===============================================================================

1. Cause
========

Lane run 11 held 5,141 hold buffers among its 19,013 cells. Following each
buffer to the pin it serves in the routed DEF sorted them as below. The
class report that came later (``make hold-classes``), which sorts whole
chains and times them at the fast corner, gives 1,515 on the receive inputs
where this count gives 1,512, and 1,476 after the change where it gives
1,498.

==============================================  =======  ===================================
Endpoint                                        Buffers  Reading
==============================================  =======  ===================================
Scan inputs of the receive buffer entries       1,501    chain crosses gated branches
Scan inputs of the transmit buffer entries      1,445    chain crosses gated branches
Receive input registers (and their port         1,512    budget counts from the rx_clk pin
buffers)
Transmit input registers (sys_tx)               154      budget counts from the mean arrival
Other scan inputs and register inputs           529      short paths between leaves
==============================================  =======  ===================================

The chains were stitched by place alone. The flops of one elastic buffer bit
lie side by side for the read multiplexer, so a chain ran from entry 7 to
entry 0 and on, and each hop joined two branches behind different clock
gates. A sample at FF in shift mode: the launching branch arrived at 96 ps,
the capturing one at 118 ps, and the path kept 3.6 ps without its buffer,
under the repair's 20 ps aim, so nearly every entry flop took one buffer.

The receive inputs may change at the rx_clk pin edge (minimum input delay 0,
counted from the pin), and the input registers were clocked 214 to 221 ps
after the pin at the tree builder's estimate, so each input needs that much
hold delay.

2. Change
=========

* The stitch visits the flops behind one clock gate in a row, starting where
  the chain meets the first of them (``flow/lane/scan_stitch.tcl``).
* The clock trees are built from LVT buffers with sink clusters of up to 40
  (``CTS_ARGS`` in ``flow/lane/config.mk``).
* Sixteen spare groups, 240 cells, are placed after global placement
  (``flow/lane/post_global_place.tcl``, ``flow/common/spares.tcl``).

Nothing else changed. Each idea was judged at the clock tree first, from the
placed database of one run, before the full run.

=====================================  ============  ============
Tree stage, hold buffers added         Before        After
=====================================  ============  ============
Run 11 settings                        2,934 (cap)   n/a
Scan order by clock gate               n/a           1,794
... and LVT trees, clusters of 40      n/a           1,550
... and SLVT trees                     n/a           1,628
=====================================  ============  ============

SLVT trees came 20 ps earlier again but added hold buffers, so LVT was kept.
Two more ideas were tried at the tree and dropped: cloning the clock gates
changed nothing, and leaving hold to the global-route repair alone (setup
only after the tree) gave 1,944 buffers against 2,021.

3. Result
=========

The whole sign-off run with ``--record`` passed every check (SIGNOFF PASS,
27 passed, the outline goal judged).

======================================  ================  ================
Figure                                  Run 11            Run 12
======================================  ================  ================
Cells after routing                     19,013            16,064
Hold buffers                            5,141             2,021
Spare cells                             0                 240
Utilization, final                      71%               66.1%
Setup WNS, every mode and corner        +46.3 ps          +52.6 ps
Hold WNS, every mode and corner         +16.9 ps          +18.1 ps
Static drop, worst rail                 0.214%            0.220%
Power, workload at TT                   8.19 mW           8.14 mW
Wire length                             86,489 um         95,045 um
core_clk latency, skew (sign-off)       not recorded      178.5 ps, 12.7 ps
======================================  ================  ================

The hold buffers by endpoint after the change are listed below.

==============================================  =======
Endpoint                                        Buffers
==============================================  =======
Receive input registers and port buffers        1,498
Transmit input registers                        161
Scan inputs of the elastic buffer entries       169
Other                                           193
==============================================  =======

The scan order removed the class that the implementation caused. The
receive inputs stay: their budget follows from the specification's line
receive budget, which lets data change at the clock edge, and the LVT trees
took about 35 ps off the insertion at the tree builder's estimate but hardly
changed the count. The longer scan wires account for most of the added
wire length. The receive inputs keep +68 ps of hold at the fast corner, far
above the repair's aim, which the global-route repair adds on its own
estimate; that was seen, not fixed.
