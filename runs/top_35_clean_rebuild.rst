===============================================================================
Top run 35: clean rebuild of top run 31
===============================================================================

1. Cause
========

``make signoff SIGNOFF_ARGS=--release`` was started in a clean clone of
commit ``592fc3f``, the scripts of lane run 15 and top run 31 with the
sign-off record renewed on them. The lane rebuilt identical to lane run 15
(final DEF and netlist byte for byte). The top did not: its layout step
failed after 939 s.

Top run 31 had been synthesized on the views of lane run 14. Its synthesis
did not depend on the lane's view in make, so the later runs in the work
tree reused that netlist, while the clean clone synthesized the top on the
views of lane run 15. The two netlists differ (the DEF differs from the
floorplan on), so top run 31 cannot be rebuilt from the committed files.

2. What failed
==============

The routed setup repair of the clean rebuild kept five rounds and left
shorts beside the deskew memories' pins, and the routed hold stage stopped
at its first extraction:

::

   [WARNING DRT-9999] At 154 port(s) or pin(s) of blocks no wire ends half the layer's width inside the pin ...
   [WARNING RCX-0572] Net _10110_ touches metal of another net.
   [ERROR RCX-0577] 5 faults of the layout; no parasitics are kept.

The run repeats exactly: the clean clone and a second clone of commit
``69f38e4`` stopped at the same place with the same figures (routed setup
slack +15.3 ps before the repair, +18.6 ps after its fifth round, global
route overflow 6,144 tracks).

==========================================  ===================================
Try on the same database                    Result
==========================================  ===================================
Another detailed route before extraction    the same five faults
The router's own mend command               the same five faults
==========================================  ===================================

Both tries were taken out of the scripts again. The database just before
that extraction was saved once and read again: the five nets that touch
other metal all end at the deskew slices 6 and 7, four of them at memory
pins.

==========  ===================================================================
Net         Pins
==========  ===================================================================
_13663_     ``u_deskew.g_slice[7].u_slice.u_ram_high.u_macro/wdata_in[18]``, a driver
_13672_     ``u_deskew.g_slice[7].u_slice.u_ram_high.u_macro/wdata_in[27]``, a driver
net9713     ``u_deskew.g_slice[7].u_slice.u_ram_high.u_macro/wdata_in[35]``, a repair buffer
_10110_     ``u_deskew.g_slice[7].u_slice.u_ram_low.u_macro/rdata_out[16]`` and three loads
_04758_     a skid register of slice 6 and two loads
==========  ===================================================================

Removing these five nets' wires and routing them again in a session of its
own, without the flow's routing settings, raised the count instead, so that
was not a fair test and is not kept.

3. State
========

The top's synthesis now depends on the lane's slow view (``tools/top.mk``),
so the work tree and a clean clone build the same netlist. Release 1.1 is
not signed off from a clean clone. The next step is the shorts of the
routed setup repair: the nets that the extraction names lie at the memory
pins, and their wires must be built again before the hold stage, or that
repair must keep away from the memory pins.
