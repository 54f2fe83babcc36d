===============================================================================
Top run 44: M5 kept off the memories' east pin edges, partition port hold aim
===============================================================================

1. Cause
========

Top runs 40 and 43 did not close their first detailed route, with half of
the violations at the pins of the mirrored deskew memories. Top run 43's
global route was routed again with the same options, its database written
after the route, and every violating net read from it. Each had the same
shape: a V4 via on the M5 track 44 nm inside the memory's east edge, above
the memory, and an M4 pad that the router drew from that via to the west:

::

   NEW M4 ( 8796 55788 ) RECT ( -40 -12 -11 12 )
   NEW M4 ( 8796 55788 ) VIA45

The pad reaches 84 nm into the memory, past its pin, along the memory's own
M4 supply stripe 24 nm away and up to its M4 obstruction. On the memories
of the west edge the same pad points towards the pin and does no harm,
which is why only the mirrored memories failed. An M5 obstruction over that
track (``flow/top/memory_pin_edges.tcl``, from the floorplan on) leaves the
track 4 nm outside the edge free. Routed again with it, top run 43's global
route left no violation at a memory pin; the rest lay at lane 5's southwest
corner and over the corner's third column.

The routed hold stage also gave the paths from a port straight into a lane
pin an aim of 55 ps, for the flat hold miss of top run 42 (``scan_in[14]``
into lane 4, -1.3 ps flat where the top had met its 25 ps port aim).

2. Result
=========

The first detailed route closed with no violation, and every later route
too. The partition port aim took in the line receive inputs as well:

::

   [INFO FLW-0098] 1035 partition pins fed by ports to 55 ps
   [INFO RSZ-0032] Inserted 1038 hold buffers.
   [INFO FLW-0090] after   fast hold     9.88 ps, slow setup    -0.92 ps, 4513 ends under 25.0 ps

The receive ports count from their rx_clk pin at both levels, so flat
timing reads them as the top does and they need no more than the port aim.
The aim is now kept to the ports on the clocks whose budgets count from the
mean register arrival (core_clk, tx_clk and apb_clk). Top run 45 routes
this run's global route again with that change.

=================================  ================  ================
Figure (flow)                      Top run 43        Top run 44
=================================  ================  ================
Global-route overflow              6,402 tracks      8,957 tracks
First detailed route               40 left           0
Violations at memory pins          20                0
Hold cells of the routed stage     n/r               3,846
Setup after hold, flow             n/r               -0.92 ps
=================================  ================  ================
