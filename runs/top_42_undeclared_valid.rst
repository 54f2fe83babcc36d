===============================================================================
Top run 42: clean layout on a netlist with an undriven read-slot input
===============================================================================

1. Result of the layout
=======================

Top run 42 took the scripts of top run 41 with only the signal ports that
placement buffered kept fixed, on the lane views of lane runs 17 and 18 (the
same files). The route closed at the first detailed route and after every
repair with no violation. The routed hold stage split the ends as intended
and ended at +9.7 ps in the flow's timing:

::

   [INFO FLW-0097] 1489 port path ends to 25 ps, 5166 other ends held at 10 ps
   [INFO FLW-0090] after   fast hold     9.67 ps, slow setup    34.45 ps, 5124 ends under 25.0 ps

The project's reports on its sign-off netlist and extraction, which are
given for the layout only, read as follows.

=========================================  ==================  ==================
Figure                                     Release 1.1         Top run 42
=========================================  ==================  ==================
core_clk tree at SS, skew and insertion    102.7 ps, 473.2 ps  82.9 ps, 419.3 ps
tx_clk tree at SS, skew and insertion      58.6 ps, 562.1 ps   66.8 ps, 611.1 ps
rx_clk trees at SS, worst                  7.6 ps, 178.9 ps    7.5 ps, 151.9 ps
Flat timing, setup at SS                   +52.8 ps            +54.7 ps
Flat timing, from oduc_rx_ready at SS      +7.2 ps (1.0)       +116.6 ps
Flat timing, hold at FF                    +2.2 ps             -1.3 ps
Hold cells, design (make hold-classes)     11,670              6,452
Top scan shift and scan inputs             3,585               146
Global-route overflow                      6,144               9,693
=========================================  ==================  ==================

The flat hold miss is one path, from the scan_in[14] port through the top to
the first flop of a transmit chain of lane 4, in both modes at FF. The
tx_clk insertion misses 595 ps (``signoff/pending``). The clock report had
passed that insertion before its fix in commit ``78e8028``, since it took
the largest latency of the tree's last part.

2. The fault
============

The sign-off run of this layout failed ``gatesim`` (2 of 34), and the mutant
check of continuous integration could not pass its baseline on the RTL as
it reads it:

::

   BENCH ERROR 1499574 ps lane 0 oduc_rx: frame 2 word 1: expected 96c93656370c75c023bb9de8511d4cdf
   seen f6f6f6282828024745000e7400000002

Word 0 of each frame came out twice and every later word one place late,
in the gate-level simulation and in the mutant check's model, while the RTL
simulation passed. The synthesis log names the cause:

::

   Warning: [SV-003/later] rtl/top/deskew.sv:83: 'out_valid' is a net that nothing declares;
   some tools take the one that is declared later, at rtl/top/deskew.sv:122
   Warning: [WIR-001] rtl/top/deskew.sv:83: g_slice[0].out_valid is read but has no driver

The deskew passed out_valid to the slices above its declaration. The RTL
simulator took the register declared later, synthesis an undriven net, so
the slices' read slots never moved. Making the entries plain registers was
tried first and changed nothing. The declaration now stands ahead of the
slices (commit 0cd71b9), and the synthesis of either level fails
on such a warning (commit c89a2ba). Top run 42 is therefore not a candidate,
and top run 43 lays out the fixed RTL.
