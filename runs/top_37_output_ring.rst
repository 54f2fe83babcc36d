===============================================================================
Top run 37: first layout of the deskew output ring
===============================================================================

1. Cause
========

Release 1.1 clocked the deskew skid gates from oduc_rx_ready in the same
cycle and delayed their clock pins by 36 ps to meet it, which pushed the
core_clk skew to 102.7 ps. The RTL now has an output ring of four entries a
lane, and ready reaches only the registers listed in the specification,
section 8.10. This run laid out the first version of that RTL on the lane
views of release 1.1, with the tool hooks of the tree balance and the
routed repair, the 16 skid clock-delay buffers removed, and a 10 ps hold aim
for shift paths. It was a trial of the RTL and the new scripts, not a
candidate.

2. Result
=========

The layout reached GDS with no route violation. Two paths of the new RTL
failed:

- The entry clock enables were decoded once in the deskew and sent to the
  four gates of each of the eight slices across the corner. At the clock
  tree stage the worst setup path ended on such a gate's enable at
  -103.6 ps, since the tree builder clocks the gates well ahead of the
  registers.
- oduc_rx_ready crossed eight cells to the ring count, an adder behind the
  delivery AND gate, and an input delay cell (86 ps) that the hold repair
  had put on the port's buffer:

::

   core_clk      -5.0      8    11.8  oduc_rx_ready -> u_deskew.ring_count[0]$_DFF_P_/D
   core_clk       2.1      8     8.3  oduc_rx_ready -> u_deskew.ring_count[1]$_DFF_P_/D
   core_clk       5.4      9    27.0  oduc_rx_ready -> u_deskew.g_slice[0].u_slice.read_slot[1]$_DFFE_PP_/D

3. Change
=========

Each slice keeps its own write slot and takes each entry's clock enable
from a register of its own, and each register that ready reaches takes
ready as the last select between two values made from registers (commit
d5cf79c). The shift aim held: the routed hold stage inserted 2,897 cells
against 6,750 in top run 36.

=================================  ================  ================
Figure (flow's final report)       Top run 36        Top run 37
=================================  ================  ================
Setup WNS, core_clk                +30.2 ps (s/o)    -5.0 ps
Hold cells of the routed stage     6,750 (s/o)       2,897
Global-route overflow              6,144             8,898
Route violations                   0                 0
=================================  ================  ================

Figures marked (s/o) are sign-off's. This run was not signed off.
