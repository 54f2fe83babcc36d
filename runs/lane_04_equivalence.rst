===============================================================================
Lane run 04: equivalence of the placed lane with the RTL
===============================================================================

1. Cause
========

The first equivalence runs of the globally placed lane against the RTL
reported differences, first at ``line_tx_data[100]`` and then, for the
synthesized netlist alone, at the data of ``u_tx.u_line.reading``
(``tools/logs/lane_04_equivalence.txt``). The reference had been written from
the working RTL a few seconds after synthesis had read it, and the transmit
start count (``TX_START`` in the package) had changed in between, so the two
designs were not the same design. The job also compared the two designs from
any state, without a reset, so registers that synthesis drops as constant
from reset (the upper bits of ``u_tx.u_line.start_count``) had no partner.

2. Fix
======

The wrapper in ``tools/`` writes the reference from the same sources and
macro definitions as the synthesis of the run. The job starts both designs
from a reset held on ``core_srst_n``, ``rx_rst_n`` and ``tx_srst_n``, lets
registers pair freely, times all three clocks, holds ``scan_en`` at 0 and
leaves ``scan_out`` out of both designs. An x in the RTL (the reference
findings name one) may take any value in the netlist.

3. Result
=========

The table below gives the verdicts before and after the fix.

============================  =================  =================
Candidate                     Before             After
============================  =================  =================
Synthesized netlist           NOT-EQUIVALENT     not rerun
Globally placed, scan in      NOT-EQUIVALENT     EQUIVALENT
============================  =================  =================

The passing run proves the functional mode only. Shift through the chains
is not covered by it, and glitches on clocks and resets are not looked for,
since the job runs with three clocks. A comparison without the reset was not
tried again on one consistent copy of the RTL. The same job later passed on
the routed lane at ``EB_DEPTH`` 12.
