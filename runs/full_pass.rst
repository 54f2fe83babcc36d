===============================================================================
Full pass: both levels signed off
===============================================================================

1. Runs
=======

The lane of lane run 11 and the top of top run 22 were each taken through a
whole sign-off run with the record option, the lane first, since the top's
check ``levels`` reads the lane's run. Both ended in SIGNOFF PASS. The
lines below are the verdicts as printed, timing in seconds from the start
of each run.

Lane (``signoff run signoff/ohp_lane.toml --record``):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  grid         7 of 7 items passed, 30 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  crossings    8 of 8 items passed, 100 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  equiv        5 of 5 items passed, 114 s
    PASS  parasitics   3 of 3 items passed, 122 s
    PASS  electrical   13 of 13 items passed, 124 s
    PASS  slack        36 of 36 items passed, 128 s
    PASS  corners      11 of 11 items passed, 130 s
    PASS  lvs          7 of 7 items passed, 167 s
    PASS  routing      6 of 6 items passed, 182 s
    PASS  rtl          5 of 5 items passed, 191 s
    PASS  bench        17 of 17 items passed, 299 s
    PASS  coverage     3 of 3 items passed, 363 s
    PASS  exceptions   3 of 3 items passed, 457 s
    PASS  clocks       22 of 22 items passed, 458 s
    PASS  constrained  19 of 19 items passed, 458 s
    PASS  sdc          22 of 22 items passed, 460 s
    PASS  drc          3 of 3 items passed, 753 s
    PASS  power        5 of 5 items passed, 1092 s
    PASS  mutants      2 of 2 items passed, 1108 s
    PASS  ir           2 of 2 items passed, 1128 s
    PASS  gatesim      24 of 24 items passed, 1151 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ohp_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Top (``signoff run signoff/hochtor_ohp.toml --record``):

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 41 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  design       14 of 14 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  crossings    9 of 9 items passed, 163 s
    PASS  coverage     3 of 3 items passed, 185 s
    PASS  bench        25 of 25 items passed, 198 s
    PASS  parasitics   3 of 3 items passed, 240 s
    PASS  electrical   13 of 13 items passed, 242 s
    PASS  slack        42 of 42 items passed, 246 s
    PASS  corners      11 of 11 items passed, 246 s
    PASS  macros       19 of 19 items passed, 381 s
    PASS  rtl          6 of 6 items passed, 428 s
    PASS  routing      6 of 6 items passed, 536 s
    PASS  gatesim      24 of 24 items passed, 616 s
    PASS  power        13 of 13 items passed, 653 s
    PASS  lvs          7 of 7 items passed, 818 s
    PASS  ir           2 of 2 items passed, 859 s
    PASS  mutants      2 of 2 items passed, 1112 s
    PASS  clocks       22 of 22 items passed, 1940 s
    PASS  exceptions   3 of 3 items passed, 1940 s
    PASS  constrained  19 of 19 items passed, 1941 s
    PASS  sdc          30 of 30 items passed, 1953 s
    PASS  drc          3 of 3 items passed, 2145 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hochtor_ohp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

2. Main figures
===============

The figures below come from the two runs' reports.

====================================  ====================  ====================
Figure                                Lane                  Top
====================================  ====================  ====================
Setup slack, worst mode and corner    +46.3 ps (func, SS)   +19.4 ps (func, SS)
Hold slack, worst mode and corner     +16.9 ps (FF)         +10.3 ps (FF)
Static drop, VDD and VSS              0.203%, 0.214%        1.450%, 1.220%
Limit of the static drop              1%                    2%
Power on the workload, TT             8.19 mW               272 mW (lanes in)
Mutants caught, all and control       29 of 30, 20 of 20    30 of 30, 19 of 20
Coverage, lines and branches          99.9%, 98.6%          99.2%, 98.6%
Cells after routing                   19,013                45,575
====================================  ====================  ====================

The project's own checks of the whole hierarchy gave the figures below.

====================================  ==========================================
Figure                                Whole design
====================================  ==========================================
Flat timing, worst setup and hold     +21.8 ps (func, SS), +4.7 ps (shift, FF)
core_clk skew and insertion, SS       62 ps, 481 ps
tx_clk skew and insertion, SS         66 ps, 523 ps
rx_clk skew and insertion, SS         17 ps, 220 ps
SLVT share                            2.3% of 197,679 cells
====================================  ==========================================

The scan shift simulation passed through all 27 chains of the routed top
(51,223 scan flops) and the four-state check found no control output
unknown after reset on the routed netlists of both levels.

3. What was not run or is estimated
===================================

* The DRC deck ran on a draw of windows of each die (36 of 56 in the lane,
  351 of 1,755 in the top). Four further draws are in section 4. Markers
  of the rules that stock blocks break too are not judged.
* Timing and power that involve the SRAM macros rest on their typical-only
  views, with a 10% derate at the other corners.
* The top's sign-off times each lane by its Liberty view; flat timing of
  the whole hierarchy is the project's own check.
* The runs above were made stage by stage. ``make signoff`` then rebuilt
  both levels from a clean clone and passed all 15 steps, both sign-off
  runs included, with final netlists of both levels and the top's final
  DEF identical to those of lane run 11 and top run 22. The sign-off check
  ``lock`` had nothing to compare in that clone, which stands outside the
  project's own folder.

4. Further DRC draws
====================

The DRC check runs the deck on a draw of windows, and ``--seed`` draws
others. After the full pass, the check alone was run again on the same
GDS files (the SHA-256 sums that the two sign-off reports list) with four
more seeds at each level::

    signoff run signoff/ohp_lane.toml    --only drc --seed N
    signoff run signoff/hochtor_ohp.toml --only drc --seed N

Every draw passed, as the next table shows. The markers of the rules
that stock blocks break too differ from draw to draw, since they follow
the windows drawn.

=============  =============  ===================  =============  ===================
Seed           Lane windows   Lane stock markers   Top windows    Top stock markers
=============  =============  ===================  =============  ===================
default, run   36 of 56       21,533               351 of 1,755   193,678
2              36 of 56       21,816               351 of 1,755   193,366
3              36 of 56       22,066               351 of 1,755   195,446
4              36 of 56       21,720               351 of 1,755   194,640
5              36 of 56       21,994               351 of 1,755   189,147
=============  =============  ===================  =============  ===================

The command does not list which windows a draw holds, and draws may
overlap, so the share of each die that has now been through the deck is
not known beyond one draw's share.

5. Extra benches at other depths, tried again
=============================================

The benches at EB_DEPTH 6 and 8 run as a CI step of their own. To see
whether the sign-off command can now hold them, a scratch configuration
that includes the top's and adds an extra bench with the macro definition
``OHP_EB_DEPTH=6`` (runs ``tx_reset_phase`` and ``workload``) was run with
``--only bench,mutants``. The scratch configuration was not kept. The bench check
passed all its runs, the depth-6 runs included, but the mutant check's
baseline failed::

    PASS  bench        25 of 25 items passed, 247 s
    ERROR mutants      0 of 1 items passed, 308 s
            error run: with no mutant on, run test=tx_reset_phase of
            hochtor_ohp_tb does not pass on the RTL as Yosys reads it:
            BENCH FAIL, after: BENCH ERROR 3756760 ps: restart 0, first
            read: lane 0 TX_LEVEL level 10 max 10, bound 2 to 9

A buffer of depth 6 cannot hold 10 words, so the RTL that the mutant
check simulates is still built at the default depth of 12, without the
extra bench's definition. The benches at depths 6 and 8 stay a CI step
of the project's own.
