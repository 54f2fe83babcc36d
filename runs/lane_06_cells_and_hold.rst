===============================================================================
Lane run 06: barred cells in the floorplan and the hold margin
===============================================================================

1. Cause
========

The final layout of run 05 held 1,646 logic cells of the kit's barred
``*xp*`` sizes after placement (2,468 after the floorplan). The flow bars
``DONT_USE_CELLS`` in placement and the clock tree step only, but its
floorplan step already resizes cells for timing, and picked them there.

The same layout met hold at the fast corner by +1.2 ps, on the input ports
``sys_tx_data[*]`` into ``u_tx.u_align.in_data[*]``, repaired with a hold
margin of 10 ps. Flat timing of a block inside its top has read hold 4 to
6 ps worse than the block alone, so that margin was too small.

2. Fix
======

``flow/lane/cell_limits.tcl`` bars the same cells before the floorplan and
before global route, the two steps that repair without doing so themselves.
``HOLD_SLACK_MARGIN`` went from 10 to 20 ps.

3. Result
=========

The table below compares the final layouts at ``EB_DEPTH`` 12 before and
after the fix. Setup is at the slow corner and hold at the fast corner, on
the extracted layout.

=============================  ==========  ==========
Figure                         Before      After
=============================  ==========  ==========
Barred logic cells, placed     1,646       0
Cells, final                   16,271      17,821
Utilization, final             65%         69%
Setup slack core_clk (ps)      +56.3       +44.2
Setup slack rx_clk (ps)        +150.4      +162.4
Setup slack tx_clk (ps)        +190.7      +186.7
Hold slack, worst (ps)         +1.2        +13.5
Router violations              0           0
Global route overflow          1 track     0
=============================  ==========  ==========

The sign-off checks ``slack``, ``clocks``, ``electrical``, ``placement``,
``grid`` and ``routing`` passed on the new layout, in a working copy of the
sign-off configuration with the lane's port budgets added. They read a
setup slack of +51.8 ps, a hold slack of +15.2 ps, a clock latency of
201 ps, a clock skew of 16 ps and a utilization of 68.6%. The checks of
power, IR drop, DRC, LVS, equivalence and crossings were not run on it.

4. Rerun on the later RTL
=========================

The elastic buffer later masked its level views across a reset of the other
side, which adds 29 cells at depth 12. The whole flow was run again on that
RTL with the settings above, with the figures below.

=============================  ==========
Figure                         Final
=============================  ==========
Cells after synthesis          12,410
Cells, final                   17,688
Utilization, final             69%
Setup slack core_clk (ps)      +37.9
Setup slack rx_clk (ps)        +196.6
Setup slack tx_clk (ps)        +186.3
Hold slack, worst (ps)         +12.3
Router violations              0
Global route overflow          2 tracks
=============================  ==========

The sign-off checks named above passed again, with a setup slack of
+46.4 ps and a hold slack of +15.4 ps. The Gray pointer buses measured at
most 157.7 ps of delay and 86.0 ps of spread at the slow corner, and the
routed netlist was proved equal to the RTL.
