===============================================================================
Lane run 05: outline from synthesis, placed and routed
===============================================================================

1. Cause
========

The placeholder outline of 80 x 88 um came from the planned 22,000 cells.
The lane RTL synthesizes to 10,633 cells at ``EB_DEPTH`` 8 and 12,381 at 12,
so the placeholder left the lane at 34% utilization after placement, and the
top's legs would have been longer than the logic needs.

The synthesized size at each allowed depth is given below (slow corner,
registers kept, before the scan swap).

========  ======  =========  =========
Depth     Cells   Registers  Area um2
========  ======  =========  =========
6         9,886   3,876      1,704.3
8         10,633  4,396      1,891.9
10        11,681  4,935      2,105.0
12        12,381  5,455      2,285.3
========  ======  =========  =========

2. Fix
======

Depth 12 is the allowed depth nearest 22,000 cells, so the outline is sized
for it. With scan flops and taps the netlist took 2,714 um2 at the
floorplan in the placeholder outline, and 58% utilization asks for a core of
4,679 um2. At the
placeholder's aspect (10 to 11) and on whole rows and sites that is 266 rows
by 1,207 sites, a core of 65.178 x 71.820 um and a die of 66.258 x 72.360 um
with one row and ten sites of margin. ``flow/lane/config.mk`` holds these
numbers.

3. Result
=========

The table below compares the two outlines. Timing is the functional mode
with 5% derates and uncertainty. Setup is at the slow corner throughout.
Placed figures rest on estimated wires and ideal clocks, with hold at the
slow corner. Final figures rest on the extracted layout with the built tree,
with hold at the fast corner.

=========================  ================  ===============  ==============
Figure                     80 x 88, depth 8  66 x 72, placed  66 x 72, final
=========================  ================  ===============  ==============
Utilization                34%               60%              65%
Setup slack core_clk (ps)  +103.7            +76.0            +56.3
Setup slack rx_clk (ps)    +81.1             +204.0           +150.4
Setup slack tx_clk (ps)    +80.0             +228.0           +190.7
Hold slack, worst (ps)     +25.9             +26.0            +1.2
Global route overflow      not run           not run          1 track
Router violations          not run           not run          0
=========================  ================  ===============  ==============

The worst hold path of the final layout runs from ``sys_tx_data[123]`` to
its input register ``u_tx.u_align.in_data[123]``, with the 20 ps input hold
budget and a register clocked 26 ps after the mean arrival. A timing run of
the sign-off checks ``slack``, ``clocks`` and ``electrical`` on the final
layout passed, with a setup slack of +60.0 ps, a hold slack of +7.3 ps, a
core_clk insertion of 202 ps at the slow corner and a skew of 13 ps. That
run used a working copy of the sign-off configuration with the lane's port
budgets added.

No other sign-off check has been run on this layout. The M6 band over the
north 70% of the lane carries no lane signal wire (1,345 um of M6 signal
wire lies south of it). Router messages are in
``tools/logs/lane_05_outline.txt``.
