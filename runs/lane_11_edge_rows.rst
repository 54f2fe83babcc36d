===============================================================================
Lane run 11: no logic in the first and last rows
===============================================================================

1. Cause
========

The worst VSS drop of run 10 sat on a receive hold buffer in the first row.
The special wiring of the routed lane shows why. Each VSS rail meets 25
M5 straps through a stack of vias, but the rail of the first row met only 6
of them, because the south pins stand on M5 tracks across the strap
columns, and the grid generator leaves out the stacks that would come too
close to a pin. The same holds for the last row under the north pins. The
first row had become the receive inputs' hold chains, about 1,000 buffers
within 5 um of the south edge.

======================  ==========================
VSS rail                M2 to M5 via stacks
======================  ==========================
y = 0.27 um (row 0)     6
y = 0.81 um and above   25 each
======================  ==========================

2. Change
=========

The power grid script puts placement blockages over the first and last rows,
between the endcaps and taps that stand there. No logic cell is placed on
the weak rails. The grid, the pins and every other setting are those of
run 10.

3. Result
=========

The whole sign-off run on this layout passed every check, SIGNOFF PASS,
with the drop back under a quarter of its limit.

====================================  ================  ================
Figure                                Run 10            Run 11
====================================  ================  ================
Static drop on VDD                    0.230%            0.203%
Static drop on VSS                    2.341%            0.214%
Cells after routing                   18,826            19,013
Setup WNS, slow (sign-off)            not recorded      +46.3 ps
Hold WNS, fast (sign-off)             not recorded      +16.9 ps
Port register spread, rx_clk SS       not recorded      10.6 ps of 60.8
Power, workload at TT                 not recorded      8.19 mW
Utilization, final                    71%               71%
====================================  ================  ================

The figures of this run stand in ``runs/signoff.csv``, written by the
sign-off command's record option.
