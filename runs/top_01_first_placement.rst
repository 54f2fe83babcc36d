===============================================================================
Top run 01: first placement on a placeholder lane
===============================================================================

1. Setup
========

The first placement of ``hochtor_ohp`` ran before the lane flow had written
its views. Each lane stood in as an 80.028 x 88.02 um abstract made from the
lane's port list, with line pins on its south edge, system pins on its north
edge, M6 supply straps and a Liberty view of fixed budgets (120 ps clock to
output, 60 ps setup). The top itself was the synthesized RTL of that day,
with 7,656 flops swapped for scan flops and three chains stitched by location
after global placement (7,522 core, 37 transmit and 96 APB flops).

The floorplan was the L outline of 522 x 422 um with the lanes and memories
placed by ``flow/top/macros.tcl`` and the pins by ``flow/top/pins.tcl``. Both
the outline and the grid were accepted as drawn: the router reads a
rectilinear die directly and cuts its rows to the L (1,562 rows).

2. Result
=========

The table below gives the slack of each clock after detailed placement at the
slow corner, with ideal clocks and placement parasitics.

==========  =========  =========  =========  =========
Clock       Setup WNS  Setup TNS  Endpoints  Hold WNS
==========  =========  =========  =========  =========
core_clk    -6.3 ps    -233 ps    19,022     9.8 ps
tx_clk      494.1 ps   0          1,133      9.8 ps
apb_clk     5,379 ps   0          230        3.1 ps
==========  =========  =========  =========  =========

All failing endpoints start at the port ``oduc_tx_valid``:

.. code-block:: text

   core_clk  -6.3   7   77.3  oduc_tx_valid -> u_tx_dist.lane_tx_valid[3]$_SDFF_PP0_/D
   core_clk  -5.8  13  143.5  oduc_tx_valid -> u_tx_dist.g_lane[4].slice[78]$_DFF_P_/D

The columns are slack, cell levels and wire delay in ps. The port has 445 ps
of its period outside the block. ``tx_dist`` forms ``transfer`` and ``fill``
from it and ORs ``fill`` into all 1,024 slice bits, so the port drives the data
inputs of every slice register as well as the eight per-lane valid flops and
clock gates. Those registers stand beside their lanes, up to 380 um from the
pin at the inner corner.

The floorplan check passed all 16 items on this database, with a stand-in lane
placement for the utilization item. The Gray count of ``tx_pace`` had 23.1 ps
of delay and 23.6 ps of spread.

3. Open
=======

The figures rest on the placeholder lane views and are estimates. The
``oduc_tx_valid`` paths are left to the transmit RTL: registering ``fill``
per lane and applying it after the slice register would take the port out of
the 1,024-bit data cone.
