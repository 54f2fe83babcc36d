===============================================================================
Top runs 32 to 34: a higher hold aim for port paths alone
===============================================================================

1. Cause
========

Run 31's aim of 25 ps for every path took 6,678 hold cells at the top, most
of them for endpoints that sign-off reads close to the flow. Only the paths
from the ports need the extra margin: their budgets count from a reference
register near the mean clock arrival, which the constraints choose over
both corners in the flow's sessions and over one corner in each of
sign-off's. On the database of run 31 before hold repair, the two-corner
session chose ``u_deskew.g_slice[0].u_slice.out_data[104]`` (219.9 ps at
FF) and a fast-only session ``u_deskew.g_slice[2].u_slice.skid1_data[123]``
(244.5 ps at FF); sign-off itself chose ``u_apb_slave.result_rdata[14]``
(228.2 ps at FF).

2. Three tries
==============

All three kept run 31's flow up to routing. Their scripts are not kept,
since none of them reached the end of routing.

======  ========================================================  ===============================================
Run     Stage as run                                              Result
======  ========================================================  ===============================================
32      aim 10 ps, then 25 ps for paths from the ports (every     1,511 + 311 cells; 25 violations left at the
        register-launched path cut out for that repair)           deskew memories' data pins after four routes
33      as 32 with 35 ps for the ports; the wires of every net    1,511 + 1,130 cells; 35, 78, 62, then 61
        that a violation names removed before each new route      violations at the memory pins
32b     as 32 with the wires removed as in 33                     25, 43, 27, then 18 violations
34      memory inputs repaired before routing (aim 25 ps on the   the routed setup repair left a short
        placement estimate), the routed stage leaving them out    (RCX-0577) before the hold stage ran
======  ========================================================  ===============================================

In run 34 the repair before routing also took the lanes' system transmit
inputs (1,097 endpoints, 976 cells), since cutting the other endpoints out
did not hold for pins of the lane views. The violations of runs 32 and 33
stood at the M4 data pins of the ``u_ram_low`` memories
(x = 8.74, 53.67 and 76.13 um), on nets that the incremental route had
rebuilt beside wires that stayed. The lower aim changed which memory nets
the routed stage touched, and with them whether the router could finish.

3. Decision
===========

Release 1.1 keeps run 31's flow and its 25 ps aim for every path. Moving all
hold repair at the memories ahead of routing is the next step, once the
routed setup repair leaves a clean route.
