===============================================================================
Lane run 10: receive budgets counted from the rx_clk pin
===============================================================================

1. Cause
========

Top runs 10 to 14 left the line receive inputs about 160 ps short of hold
at the slow corner and 95 ps at the fast one. No register of the top runs
on rx_clk0 to rx_clk7, so the top's receive budgets count from the clock
pin, while the lane's budgets counted from the mean arrival at its own
registers, 153 to 183 ps after its rx_clk pin at SS. The lane view then
asked for data held 153 ps after the pin edge, and the top's repair put
thousands of buffers in the south leg's outer channel.

2. Change
=========

The lane's receive ports (line_rx_data, line_rx_valid, scan_in[1] and
scan_out[1]) now count from the lane's rx_clk pin, in the constraints and in
the sign-off configuration (``against = "pin"``). The earliest change is the
pin edge itself, and the latest is 600 ps after it, which keeps 50 ps of the
specification's 550 ps for the top's buffer and wire. Hold repair inside the
lane then delays each receive input by the lane's own tree. No other budget
changed.

3. Result
=========

The view's hold arcs on the receive inputs turned negative. The table
compares ``line_rx_data[5]`` against the lane's rx_clk pin.

====================================  ================  ================
Figure                                Run 09            Run 10
====================================  ================  ================
Hold time in the view, slow corner    +152.9 ps         -133.9 ps
Hold time in the view, fast corner    +86.5 ps          -64.8 ps
Receive input delay, fast corner      none              170 ps, 10 buffers
Cells after routing                   17,701            18,826
Hold buffers in the lane              not counted       4,901
Core setup WNS, slow, final           +89.2 ps          +35.7 ps
Utilization, final                    69%               71%
Static drop on VSS                    0.850%            2.341%
====================================  ================  ================

The first whole sign-off run on this layout passed every check but ir
(``fail drop/VSS: 2.3407 % (at most 1), 16.4 mV at hold1818 (29.997,
0.27)``), so the receive buffers fixed hold and broke the drop. Run 11
takes up the drop.
