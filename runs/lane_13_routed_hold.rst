===============================================================================
Lane run 13: hold repaired once, on the routed design, with delay cells
===============================================================================

1. Cause
========

Release 1.0 (lane run 12) holds 2,021 hold buffers, 1,476 of them in 130
chains on the receive inputs, all BUFx2 or BUFx4. Hold was repaired after
the clock tree and again after global routing, with a 20 ps aim, on
estimated wires. After the tree the receive inputs read -180 ps at the fast
corner on estimated clock wires; the routed design reads -112 ps.

2. Change
=========

* The steps before routing repair setup only (``repair_timing_helper
  -setup`` after the tree, a hold margin of -1000 ps at global route).
* A scripted stage at the end of detailed routing
  (``flow/common/routed_hold.tcl``) extracts the routed wires, repairs hold
  to 12 ps with HB1xp67 to HB4xp67 allowed for that repair alone,
  legalizes the new cells with every other cell locked, and routes their
  nets again.

3. Result
=========

The stage found 295 endpoints under the aim (worst -112.29 ps), inserted 904
cells and resized 226. The incremental detailed route went from 61
violations to 0. Whole sign-off run (not recorded): 27 checks passed,
``rebuilt`` and ``record`` failed because the views and figures changed.

======================================  ================  ================
Figure (sign-off)                       Run 12            Run 13
======================================  ================  ================
Hold buffers                            2,021             904
Cell area                               3,068.65 um2      2,964.6 um2
Power, workload at TT                   8.141 mW          7.566 mW
Setup WNS, every mode and corner        +52.6 ps          +38.5 ps
Hold WNS, every mode and corner         +18.1 ps          +16.7 ps
Wire length                             95,045 um         93,143 um
======================================  ================  ================

The class table at the fast corner (``make hold-classes``, func mode) is
given below.

==============================  ==============  ==============  ===============
Class                           Run 12          Run 13          Median added
==============================  ==============  ==============  ===============
Receive inputs                  1,476           617             170 -> 162 ps
System transmit inputs          189             152             22 -> 23 ps
Scan shift, core_clk            185             61
Register bus inputs             25              29
Register to register            8               29
Scan shift, rx_clk              111             9
Scan inputs                     15              6
Scan shift, tx_clk              12              1
==============================  ==============  ==============  ===============

The delay cells cut the count by more than half. Two things were left. The
worst setup path, core_srst_n into the synchronous resets, fell to +38.5 ps
against 1.0's +52.6 ps (run 14). The receive inputs still end with a median
of 73.6 ps of hold slack against an aim of 12 ps (run 15).
