===============================================================================
Top run 19: supply rows, M5 pitch, slew margin and the tree evened out
===============================================================================

1. Cause
========

The first whole sign-off run of the top, on run 18, failed five checks
besides the configuration's own gaps (unlisted crossings and the unread
APB protection inputs).

* ir: ``drop/VDD: 18.29 % (at most 2), 128 mV at hold29117 (409.887,
  94.23)`` and ``drop/VSS: 2.2716 %`` at a deskew macro. The drop map put
  the VDD misses on the rail under the south notch edge (y = 94.23 um),
  the first row of the die and the 4 um gaps between south-leg lanes. The
  rail under the notch edge turned out to be cut off from VDD altogether:
  with logic kept off it, its taps stopped the flow's own grid check
  (``PSM-0069 Check connectivity failed on VDD``). Each deskew macro met
  only one or two M5 strap pairs at a pitch of 5.4 um.
* electrical: 130 scan enable pins over the 320 ps slew limit at SS, all
  behind one inverter that repair had met on estimated wires.
* slack, shift mode only: the APB reset port against the core side's
  crossing bound (-1.88 ns) and the removal check of two bypassed capture
  flops (-4.1 ps), taken up in the constraints.
* The top's core_clk registers spread from 444 to 552 ps after the block
  pin, the latest beside the corner's memories.

2. Change
=========

* The row under the south notch edge is cut back to the corner, the first
  row of the die and the gaps between south-leg lanes carry placement
  blockages, and the M5 straps run at 2.7 um.
* Repair aims at 80% of the slew and capacitance limits.
* After the memory clock buffers are in, the tree is evened out once more
  (skew bound 60 ps, rounds judged by skew) before timing repair.

3. Result
=========

The figures are from the final database with its own parasitics at the
slow corner, except the clock spreads, which count the top's registers.

====================================  ================  ================
Figure                                Run 18            Run 19
====================================  ================  ================
Global route overflow                 3,105             3,785
Detailed route violations             0                 0
Hold buffers, tree and global route   8,856 and 6,996   8,812 and 3,306
Cells after routing                   49,471            45,440
Setup WNS, core_clk and tx_clk        +10.1, +260.2 ps  +15.1, +185.7 ps
Hold WNS                              +28.1 ps          +23.8 ps
core_clk top registers                444 to 552 ps     453 to 517 ps
core_clk lane pins                    233 to 256 ps     248 to 280 ps
tx_clk top registers                  474 to 505 ps     486 to 548 ps
tx_pace Gray delay, spread (placed)   23.5, 24.4 ps     23.5, 24.4 ps
Floorplan check                       22 pass           22 pass
====================================  ================  ================

The lanes' registers sit 171 to 205 ps (core_clk) and 162 to 182 ps
(tx_clk) behind their pins at SS, so all core_clk registers lie between
about 419 and 517 ps and all tx_clk registers between 486 and 573 ps; the
clock report measures them exactly.
