===============================================================================
Top run 16: run 14 again, with a first detailed route
===============================================================================

1. Purpose
==========

After run 15 the flow went back to the settings of run 14, and the layout
was built again through global route to restore a database that matches
the scripts. It gave run 14's figures to the last digit. The flow's
detailed routing step was then run once on it, to see whether the lane
views can be reached and how far the global route's overflow carries into
detailed routing. No make target of the top runs this step yet.

2. Result
=========

The router finished in two and a half minutes with 4,802 violations. Its
last optimization pass ended with 280 violations, and 4,206 more lie
between ports and the notch of the die, which the router treats as an
obstruction and cannot mend with wire. The table below sorts the
violations by place.

================================  ==========  ==============================
Place                             Count       Kind and layer
================================  ==========  ==============================
Ports on the west notch edge      2,476       end-of-line and short on M4
                                              and M6, one pair a port
Ports on the south notch edge     1,730       end-of-line and short on M5
                                              and M7, one pair a port
Pin channel of the deskew pair    about 300   spacing and end-of-line on M4
of lane 0 (70 to 80 um across)                against the supply straps
Line pins of lanes 5 to 7 on the  about 170   spacing on M4
west edge
Pin rows of the lanes             0
Over the lanes                    0
================================  ==========  ==============================

Every signal port on the two notch edges has its pair of violations,
whether it carries the transmit slices, the receive data or the clocks.
Ports on the outer edges have no such pair. Every lane pin was reached
without a violation. The total wire length was 842,575 um, against 945,444 um
estimated by the global route.

3. Open
=======

The ports on the notch edges need room from the notch, or another pin
shape, before the top can close, because no routing setting reaches them.
Timing after detailed routing, parasitic extraction and the sign-off
checks were not run.
