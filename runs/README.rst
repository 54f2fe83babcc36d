.. ============================================================================
.. README.rst : table of layout runs
.. ============================================================================

====
Runs
====

Every layout run that decided something has a record in this folder
(``lane_NN_*.rst`` for the partition, ``top_NN_*.rst`` for the top). The
table below lists them. ``full_pass.rst`` records the first sign-off of both
levels and ``closure.rst`` the closure work after it, finding by finding. Timing is the functional mode at the slow corner with
5% derates and the specification's uncertainty; hold is at the fast corner on
routed lanes and at the slow corner on placed databases. Placed figures rest
on estimated wires and ideal clocks, and every top figure rests on lane views
and on typical-only memory views, so they are estimates. "n/r" means the run
did not reach that stage.

=======  ==============================  ==============  ========  ========  ==========  =======  =====================
Run      Stage reached                   WNS             TNS       Hold      Overflow    DRC      Area
=======  ==============================  ==============  ========  ========  ==========  =======  =====================
lane_01  floorplan, scan swap            n/r             n/r       n/r       n/r         n/r      80 x 88 um
lane_02  global placement, checks        n/r             n/r       n/r       n/r         n/r      80 x 88 um
lane_03  placement, Gray report          see record      see       see       n/r         n/r      80 x 88 um
                                                         record    record
lane_04  global placement, equivalence   n/r             n/r       n/r       n/r         n/r      80 x 88 um
lane_05  final, depth 12                 core +56.3 ps   0         +1.2 ps   1 track     0        66.3 x 72.4 um, 65%
lane_06  final, depth 12                 core +44.2 ps   0         +13.5 ps  0           0        66.3 x 72.4 um, 69%
lane_07  views from final, obstructions  n/r             n/r       n/r       n/r         n/r      66.3 x 72.4 um
lane_08  final, reset synchronizer       core +48.3 ps   0         +15.3 ps  0           0        66.3 x 72.4 um, 69%
lane_09  final, M5 straps at 2.7 um      core +89.2 ps   0         +16.5 ps  0           0        66.3 x 72.4 um, 69%
lane_10  sign-off, receive budgets       core +35.7 ps   0         +25.6 ps  0           0        66.3 x 72.4 um, 71%
lane_11  sign-off PASS, edge rows        core +46.3 ps   0         +16.9 ps  0           0        66.3 x 72.4 um, 71%
lane_12  sign-off PASS, scan order,      core +52.6 ps   0         +18.1 ps  0           0        66.3 x 72.4 um, 66%
         LVT trees, spares
top_01   placement, placeholder lanes    core -6.3 ps    -233 ps   +3.1 ps   n/r         n/r      68,262 um2 design
top_02   placement, placeholder lanes    core -59.9 ps   -10.4 ns  +1.1 ps   n/r         n/r      68,256 um2 design
top_03   placement, repair               core -7.8 ps    -45.5 ps  +19.9 ps  n/r         n/r      69,240 um2 design
top_04   placement, repair               core +7.8 ps    0         +19.8 ps  n/r         n/r      69,238 um2 design
top_05   placement, repair               core +38.1 ps   0         +19.9 ps  n/r         n/r      69,236 um2 design
top_06   placement, repair               core +26.1 ps   0         +19.8 ps  n/r         n/r      69,093 um2 design
top_07   placement, repair               core +80.8 ps   0         +12.1 ps  n/r         n/r      69,278 um2 design
top_08   global route, derived outline   core +69.2 ps   0         +20.0 ps  8,650       n/r      die 67,967 um2
top_09   lane floorplan check only       n/r             n/r       n/r       n/r         n/r      lane 58.3%
top_10   global route, pins moved        core +91.4 ps   0         +19.5 ps  3,958       n/r      die 67,967 um2
top_11   global route, new lane view     core +76.1 ps   0         +18.2 ps  13,021      n/r      die 67,967 um2
top_12   global route, receive pins      core +62.4 ps   0         +18.6 ps  7,480       n/r      die 67,967 um2
top_13   global route, stopped           core +51.4 ps   0         +18.8 ps  4,884       n/r      die 67,967 um2
top_14   global route, receive pins      core +81.2 ps   0         +18.8 ps  2,831       n/r      die 67,967 um2
top_15   global route, M6, M7 reserve    core +54.2 ps   0         +19.9 ps  380         n/r      die 67,967 um2
top_16   detailed route of run 14        core +81.2 ps   0         +18.8 ps  2,831       4,802    die 67,967 um2
top_17   detailed route, notch pins      n/r             n/r       n/r       5,451       937      die 67,967 um2
top_18   final, first GDS                core +10.1 ps   0         +28.1 ps  3,105       0        die 67,967 um2
top_19   final, grid and tree            core +15.1 ps   0         +23.8 ps  3,785       0        die 67,967 um2
top_20   final, routed repair            core +13.3 ps   0         +15.8 ps  3,785       0        die 67,967 um2
top_21   final, scan enable case lifted  core +13.3 ps   0         +15.8 ps  3,785       0        die 67,967 um2
top_22   final, repair limit 270 ps      core +13.2 ps   0         +15.8 ps  3,785       0        die 67,967 um2
top_23   global route, pairs by leg      n/r             n/r       n/r       6,845       n/r      die 67,967 um2
top_24   final, early transmit inputs    core -9.1 ps    -14.7 ps  +45.9 ps  4,346       0        die 67,967 um2
top_25   final, scan order, spares       core +17.7 ps   0         +14.7 ps  4,343       0        die 67,967 um2
top_26   final, routed setup aim 20 ps   core +28.3 ps   0         +13.9 ps  4,343       0        die 67,967 um2
lane_13  sign-off, routed hold stage     core +38.5 ps   0         +16.7 ps  2 tracks    0        66.3 x 72.4 um, 64%
lane_14  sign-off slack, setup aim 60    core +89.7 ps   0         +13.9 ps  2 tracks    0        66.3 x 72.4 um
lane_15  sign-off PASS, no hold padding  core +95.4 ps   0         +11.7 ps  2 tracks    0        66.3 x 72.4 um, 65%
top_27   final (third try), slack        core +45.6 ps   0         +2.3 ps   10,809      0        die 67,967 um2
top_29   detailed route, stopped         see record      n/r       n/r       see record  n/r      die 67,967 um2
top_30   final, slack                    core +3.4 ps    0         -5.3 ps   2,989       0        die 67,967 um2
top_31   sign-off, skid clock delay      core +18.8 ps   0         +1.0 ps   4,966       0        die 67,967 um2
top_32   route stopped, memory pins      n/r             n/r       n/r       4,966       25       die 67,967 um2
top_33   route stopped, memory pins      n/r             n/r       n/r       4,966       61       die 67,967 um2
top_34   route stopped, short            n/r             n/r       n/r       3,386       1        die 67,967 um2
top_35   route stopped, 5 shorts         n/r             n/r       n/r       6,144       n/r      die 67,967 um2
top_36   sign-off PASS, release          core +30.2 ps   0         +15.8 ps  6,144       0        die 67,967 um2
lane_16  sign-off, buffer handshake      core +81.5 ps   0         +26.9 ps  n/r         0        66.3 x 72.4 um, 65%
lane_17  sign-off, port buffer kept      core +97.7 ps   0         +27.8 ps  n/r         0        66.3 x 72.4 um, 64%
lane_18  sign-off, signal ports only     core +96.1 ps   0         +11.5 ps  n/r         0        66.3 x 72.4 um, 64%
lane_19  sign-off, reset repairs         core +89.8 ps   0         +12.1 ps  1 track     0        66.3 x 72.4 um, 64%
top_37   final, first output ring        core -5.0 ps    see       +10.0 ps  8,898       0        die 67,967 um2
                                                         record
top_38   final, second output ring       core -38.9 ps   see       +10.1 ps  5,990       0        die 67,967 um2
                                                         record
top_39   final, 60 ps tree bound         core -38.5 ps   see       +5.5 ps   5,662       0        die 67,967 um2
                                                         record
top_40   route failed, memory clocks     n/r             n/r       n/r       7,048       144      die 67,967 um2
top_41   final, internal hold aim        core +34.1 ps   0         -46.1 ps  9,693       0        die 67,967 um2
top_42   sign-off, undriven read slots   core +40.2 ps   0         +9.7 ps   9,693       0        die 67,967 um2
top_43   route not closed, memory pins   n/r             n/r       n/r       6,402       40       die 67,967 um2
top_44   final, memory pin edges         core -0.9 ps    see       +9.9 ps   8,957       0        die 67,967 um2
                                         (flow)          record
top_45   final, partition port aim       core -14.4 ps   -20.1 ps  +9.8 ps   8,957       0        die 67,967 um2
top_46   final, oduc_rx_ready margin     core -37.9 ps   -58.8 ps  +2.0 ps   6,551       0        die 67,967 um2
top_47   final, hold setup margin        core -37.9 ps   -58.8 ps  +2.0 ps   6,551       0        die 67,967 um2
top_48   final, drivers kept in hold     core -37.3 ps   -59.6 ps  +2.3 ps   6,551       0        die 67,967 um2
top_49   final, drivers kept in stage    core +10.6 ps   0         +2.9 ps   6,551       0        die 67,967 um2
top_50   sign-off, last routed repair    core +37.0 ps   0         +5.6 ps   6,551       0        die 67,967 um2
top_51   final, APB handshake reset      core +41.6 ps   0         +16.8 ps  7,169       0        die 67,967 um2
top_52   final, request stage            core +50.1 ps   0         +12.1 ps  8,853       0        die 67,967 um2
top_53   final, transmit reset capture   core +47.2 ps   0         +11.2 ps  4,441       0        die 67,967 um2
top_54   sign-off, transmit release      core +33.5 ps   0         +6.9 ps   5,442       0        die 67,967 um2
top_55   sign-off partial, APB request   core +28.5 ps   0         +3.2 ps   7,316       0        die 67,967 um2
top_56   final, chain end rule           core +36.6 ps   0         +17.7 ps  7,316       0        die 67,967 um2
top_57   sign-off, chain end escaped     core +37.6 ps   0         +5.4 ps   7,713       0        die 67,967 um2
=======  ==============================  ==============  ========  ========  ==========  =======  =====================

The WNS of top runs 08 to 22 is the placed figure after the flow's repair,
and that of runs 24 to 26 the flow's final report on the routed top, with
hold at the slow corner as the flow reports it. After the global-route repair of run 10, setup was +0.1 ps and hold
-136.4 ps at the lanes' receive inputs; after that of run 14, -4.7 ps and
-141.8 ps (see their records). Run 15 lowered the overflow count but raised
the router's estimate of what detailed routing cannot fill, so the flow stays
on the settings of run 14. The lane row of run 06 was measured again on the
RTL of the masked level views: core_clk +37.9 ps, hold +12.3 ps, 17,688
cells.

Lane runs 13 to 15 and top runs 27 to 36 belong to release 1.1, which is
built from lane run 15 and top run 36. Their WNS and hold are sign-off
figures, at SS for setup and over every corner for hold, from a whole run or
from the slack and electrical checks alone, as the stage column says; the
overflow is the global route's.

Lane runs 16 to 18 and top runs 37 to 43 belong to the work toward release
1.2. The WNS and hold of lane runs 16 and 17 and of top runs 37 to 42 are the
flow's final report (setup at SS, hold at the end of the routed hold stage);
those of lane run 18 are sign-off's. Top run 42's netlist left the deskew's
read slots undriven, so its timing stands for its layout only
(``top_42_undeclared_valid.rst``).

Top runs 44 to 50 lay out the RTL of commit 0cd71b9. The WNS and TNS of top
runs 44 to 49 are the flow's final report at SS and their hold the flow's
fast-corner worst after the routed hold stage; top run 44's WNS is the
flow's own figure after that stage, since the run was stopped before its
report. Top runs 45, 47, 48, 49 and 50 route the global route of top run 44
(run 45) or 46 (the others) again, so they share its overflow. Top run 50's
WNS and hold are sign-off's slack check at SS and over every corner.

Lane run 19 and top runs 51 to 54 lay out the RTL of the reset and BIP-8
repairs (``lane_19_reset_repairs.rst``, ``top_54_reset_repairs.rst``). Lane
run 19's WNS and hold are sign-off's; those of top runs 51 to 53 are the
flow's final report (setup at SS, hold at the end of the routed hold stage),
and top run 54's are sign-off's slack check at SS and over every corner.

Top runs 55 to 57 lay out the RTL of commit 0cd3a2a, whose APB request
leaves two apb_clk edges after its capture, on lane run 19's views
(``top_57_apb_request_stages.rst``). Top run 55's WNS and hold are sign-off's
slack check, those of top run 56 the flow's final report, and top run 57's
sign-off's whole run.

``signoff_persistence_bench.rst`` rebuilds lane run 19 and top run 57 from an
empty build folder and signs them off on the bench that checks defect
persistence frame by frame.
