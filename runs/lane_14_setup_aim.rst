===============================================================================
Lane run 14: setup repair aims at 60 ps
===============================================================================

1. Cause
========

Lane run 13 kept +38.5 ps of setup at sign-off, below release 1.0's +52.6
ps. Its worst paths all start at the core_srst_n input, whose budget counts
from the mean clock arrival, and run through the reset's fanout tree to
synchronous resets (``u_regs.reply_data[2]``, ``u_monitor.idle_cycles[1]``).
The repair after the tree and after global routing aimed at 0 ps, so what
these paths kept above that was chance.

2. Change
=========

``SETUP_SLACK_MARGIN`` of the lane is 60 ps (52.6 ps and some room for the
extraction), in ``flow/lane/config.mk``. Nothing else changed.

3. Result
=========

Sign-off, slack and electrical checks only: setup +89.7 ps, hold +13.9 ps,
both passed. The routed hold stage inserted 873 cells (run 13: 904).

==============================  ==============  ==============
Class (fast corner, func)       Run 13          Run 14
==============================  ==============  ==============
Receive inputs                  617             608
System transmit inputs          152             152
Scan shift, core_clk            61              55
Register bus inputs             29              29
Register to register            29              7
Scan shift, rx_clk              9               11
Scan inputs                     6               6
Scan shift, tx_clk              1               6
==============================  ==============  ==============

The class table comes from the flow's final netlist and parasitics of run
14, not from a sign-off database. The receive inputs still end with a
median of 75.8 ps of hold slack and take 164 ps of delay against a need of
91 ps.
