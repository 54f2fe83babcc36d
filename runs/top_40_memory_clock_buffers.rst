===============================================================================
Top run 40: memory clock buffers beside their leaves, route failed
===============================================================================

1. Cause and result
===================

To clock the trace memory earlier (top run 39), each memory clock buffer
was placed beside the leaf buffer whose input it shares, so that the wire
out to the memory hangs on the buffer's own output instead of the tree net
above the leaf. The run used the lane views of lane run 16.

The first detailed route did not close:

::

   [WARNING DRT-9910] 144 violations are left after 7 rounds; this layout does not close.

The report lists 84 metal spacing, 47 end-of-line spacing, 9 shorts and 4
end-of-line keep-outs, at the pin edges of the deskew memories of slices 1
and 5, among them the memory clock net ``memclk_8_net``. The routed repair
then left four shorts that the extraction refused, and the run stopped:

::

   [ERROR RCX-0577] 4 faults of the layout; no parasitics are kept.

In top run 39 each memory clock buffer stood at its pin and the same route
closed with no violation. The nearest leaf of every memory lies within
18 um of its pins in that run, so no distance rule separates the trace
memory from the deskew memories.

2. Change
=========

The buffers stand at the memory pins again, and the trace memory's hold
need is met with the internal hold aim (top run 41).

=================================  ================  ================
Figure (flow)                      Top run 39        Top run 40
=================================  ================  ================
Core skew, tree estimate           70.3 ps           83.6 ps
Global-route overflow              5,662             7,048
First detailed route               0 violations      144 left
=================================  ================  ================
