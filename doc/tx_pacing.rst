.. ============================================================================
.. tx_pacing.rst : transmit pacing, TX_GRANT and TX_START
.. ============================================================================

Transmit pacing
---------------

Every tx_clk count of tx_pace becomes one transfer slot in core_clk, and every slot writes one word into every
lane's transmit buffer. Each lane counts the same tx_clk cycles from its own tap of the transmit reset pipeline, which
is released in the same cycle as the tap of tx_pace, and reads one word per cycle from count TX_START. The word of
count k is therefore read at count k + D, where the distance D is TX_START - 1 + TX_GRANT.

D has two limits. It must be long enough that the word's write pointer has crossed into tx_clk before the read
(visibility), and short enough that a later write never reaches an entry whose word has not yet been read (overrun).
The level of a buffer follows from D and from the spread of the write latency, not from any feedback.

Timeline
~~~~~~~~

The path from count k to the read of its word is listed below. C is the core_clk period (888.9 ps) and T the tx_clk
period (1,216.1 ps).

=====================================================  ========  ===================================================
Step                                                   Clock     Delay after the previous step
=====================================================  ========  ===================================================
count_gray of tx_pace takes the Gray code of count k   tx_clk    edge e(k)
first synchronizer stage (u_count_sync)                core_clk  wire, setup and uncertainty (at most 661.7 ps),
                                                                 then the next core_clk edge
second synchronizer stage                              core_clk  C
count decoded                                          core_clk  C
slot_event                                             core_clk  C
slot pending, oduc_tx_ready high                       core_clk  C
transfer into the top input register (cycle 0)         core_clk  C, or later while the framer leaves the slot
lane input register (cycle 1)                          core_clk  C
frame word count, MFAS, overhead select (cycle 2)      core_clk  C
overhead inserted, AIS or LCK substituted (cycle 3)    core_clk  C
buffer write and write pointer (cycle 4)               core_clk  C
first synchronizer stage of the write pointer          tx_clk    at most 671.5 ps, then the next tx_clk edge
second stage, decoded without a register               tx_clk    T
read at count k + D                                    tx_clk    T
=====================================================  ========  ===================================================

Write latency
~~~~~~~~~~~~~

The latency L runs from e(k) to the buffer write of the word of count k. It is shortest when the count is captured
by the first core_clk edge and the framer takes the slot at once, which gives L = 9C = 8,000.1 ps.

A slot that the framer leaves unused stays pending until a third slot would become pending, and that is the slot of
count k + 2. It is captured at most 661.7 ps plus one core cycle after e(k+2), and its fill word enters the input
register one cycle sooner than a transfer would. The longest latency is therefore L = 2T + 661.7 ps + 9C =
11,094.0 ps. The spread of 3,093.9 ps is 2.54 words.

Limits on D
~~~~~~~~~~~

A word is visible to the read side at most 671.5 ps plus two tx_clk edges after its write, the two synchronizer
stages. The read side of the transmit buffer decodes the second stage directly, without the decode register that the
receive buffer keeps. The two limits are

.. math::

   D \cdot T \ge L_{max} + 671.5\,\mathrm{ps} + 2T + m

   (D - \mathrm{EB\_DEPTH}) \cdot T \le L_{min} - m

where the margin m is 201 ps in both. The terms are taken from the timing targets and the kit's slow-corner flop, as
listed below.

======================================  ==========  ======================================================
Term                                    Value       Source
======================================  ==========  ======================================================
Gray bus, source to first stage         600 ps      timing target for every Gray pointer bus
flop setup                              35 ps       DFFHQNx1 at SS, upper end of its table
setup uncertainty                       26.7 ps     3% of the core_clk period (36.5 ps of the tx_clk period)
clock skew                              100 ps      core_clk tree, in m
clock skew                              100 ps      tx_clk tree, in m
clock offset                            1 ps        20 + 20 ppm over the 16 ns path, in m
======================================  ==========  ======================================================

Visibility needs D of at least 14,398.7 ps / T = 11.84, which is 12 at every depth. The overrun limit allows D up to
EB_DEPTH + 6. Within that range D is placed where the smaller of the two slacks is largest at depth 6, and kept at the
same distance from half the depth elsewhere, which gives D = EB_DEPTH/2 + 9 and TX_START = EB_DEPTH/2 + 10.

TX_GRANT is 0 at every depth. A slot granted at release would reach the framer when tx_dist leaves its core reset.
That is earlier than the release of the lanes' transmit side, and the buffers discard writes until both of their
sides are out of reset. After a transmit reset alone tx_dist is not reset, so no grant would be made at all.

Buffer levels
~~~~~~~~~~~~~

The level is the number of words written and not yet read at a read edge, the word taken at that edge included. The
word read i counts after the current one is already written when its latency is at most (D - i)T, so the level lies
between D - 9 (all latencies at 11,094.0 ps) and D - 6 (all at 8,000.1 ps). A level of EB_DEPTH/2 +/- 1 cannot be met
at any depth, because the latency spread alone covers 2.54 words. The bound is EB_DEPTH/2 to EB_DEPTH/2 + 3.

The values for each depth are given below. The slacks include all margins. The simulated levels come from an RTL
simulation of tx_pace, tx_dist and eight ohp_lane_tx with zero wire delay, twelve runs per depth at independent clock
phases and a tx_clk offset of +37 or -37 ppm.

========  ========  ========  ==========  ==========  =========  =========  ==============
EB_DEPTH  TX_GRANT  TX_START  Visibility  Overrun     Level min  Level max  Simulated
                              slack       slack
========  ========  ========  ==========  ==========  =========  =========  ==============
6         0         13        194 ps      502 ps      3          6          4 to 6
8         0         14        1,410 ps    1,718 ps    4          7          5 to 7
10        0         15        2,626 ps    2,934 ps    5          8          6 to 8
12        0         16        3,842 ps    4,150 ps    6          9          7 to 9
========  ========  ========  ==========  ==========  =========  =========  ==============

The write side's view of the level (TX_LEVEL) sees the reads up to 661.7 ps + 3C late, which is three words. It can
therefore read up to three above the level and above EB_DEPTH. The simulation showed 6 to 8 at depth 8.

The view reads 0 from the core cycle in which the write side sees the read side's release flag fall until the buffer
has restarted. A transmit reset returns the read pointer to zero in one step of several Gray bits, which the
synchronizer can take up to one cycle before the flag, and the view could otherwise hold any count up to
2 EB_DEPTH - 1 for that cycle and enter the maximum in TX_LEVEL[15:8].

Depth 6
~~~~~~~

Depth 6 is the tightest case, with 194 ps of visibility slack and 502 ps of overrun slack. With the decode register
on the read side, as in the receive buffer, no distance would meet both limits at depth 6: visibility would need 13
and the overrun limit allows 12. The transmit buffer therefore decodes the synchronizer output directly.

Resets and idle slots
~~~~~~~~~~~~~~~~~~~~~

The count of tx_pace is held only by its tap of the transmit reset pipeline. That tap already carries the core
reset, which joins tx_rst_n at the top's transmit reset synchronizer, and a second synchronizer in tx_pace could
release the count one cycle apart from the lanes' read counts. After a core reset the core side of tx_pace waits
until it has seen its tap low, so that no slot comes from the count of the previous transmit start.

Slots stop while the transmit side is in reset. Slots arrive at most two core cycles apart while tx_clk counts, so
tx_dist drops its pending slots when none has arrived for three cycles. A pending slot from before a transmit reset
would otherwise put an extra word into the restarted buffers and raise every level by one.

Words already on their way to the buffers when a transmit reset starts are written at most 9.9 ns after it. The
buffers discard them because their write side is not released before 3T + 2C after the end of the reset. The
transmit tap must therefore stay low for at least 6 tx_clk cycles, which tx_rst_n gives when it is held low for 5.
The simulation held tx_rst_n low for 8 cycles, and shorter resets were not simulated.
