===============================================================================
Top run 39: tree built to a 60 ps bound, late trace memory clock
===============================================================================

1. Result
=========

With the tree built to a 60 ps bound and evened out to 40 ps, the core
tree's estimate fell to 70.3 ps and the ODUCn transmit inputs left the
worst paths. The route closed with no violation. The routed hold stage then
put three delay cells on each of several data inputs of the trace memory,
and setup failed there:

::

   core_clk     -38.5      9    27.3  u_reg_master.op_apb$_DFFE_PP_/QN -> u_trace_ram.u_macro/wd_in[115]

Timed at FF before the hold stage, the memory was clocked 72 ps after the
oh_engine register that writes it (285.7 ps against 213.9 ps), through a
tree stage of 60 ps that also drives the memory's clock buffer at the
memory pin. With the memory's 50 ps hold time and the 25 ps aim, the short
path from engine_wdata needed about 80 ps, and the cells went on the pin
that the long path from op_apb shares.

2. Change
=========

Two changes were tried. Moving each memory clock buffer beside its leaf
(top run 40) failed the route. The 25 ps aim follows from the port budgets'
reference register, which differs between the flow and sign-off (the
specification, section 7.8), and paths between registers and memories have
no such reference. The routed hold stage now takes every end to a 10 ps
internal aim first and raises only the ends that a port path reaches to
25 ps (top run 41).

=================================  ================  ================
Figure (flow)                      Top run 38        Top run 39
=================================  ================  ================
Core skew, tree estimate           91.1 ps           70.3 ps
Setup WNS, final                   -38.9 ps          -38.5 ps
Hold cells of the routed stage     3,687             3,304
Global-route overflow              5,990             5,662
Route violations                   0                 0
=================================  ================  ================
