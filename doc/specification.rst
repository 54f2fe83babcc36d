.. ============================================================================
.. specification.rst : hochtor-ohp design specification
.. ============================================================================

=========================
hochtor-ohp specification
=========================

.. sectnum::
   :suffix: .

Design
======

hochtor-ohp is the section overhead processor of an OTUC8 line port in an 800G OTN framer. It terminates the OTUC
section layer of eight OTUC instances on receive and regenerates it on transmit, and connects the eight instances to
the ODUCn framer as one aligned 1,024-bit word per core cycle in each direction. The framer contains two of these
blocks, one for each 800G line port. The block is built in ASAP7 for a 1.125 GHz core clock.

Each instance arrives from its FEC neighbour as a 128-bit word with a valid flag, on the recovered clock of that PHY.
The block finds the frame in each instance, checks and extracts the section overhead, deskews the eight instances by
frame position and hands them to the ODUCn framer with valid and ready. On transmit it takes the framer's 1,024-bit
words, inserts the section overhead of each instance (or substitutes ODUCn AIS or LCK on command) and sends each
instance to the line on the transmit clock. Configuration, traces, alarms, counters and GCC0 are reached over a 32-bit
APB4 port.

Levels
------

The block has two levels. Eight copies of one hardened lane partition carry all per-instance logic, and the top holds
the deskew buffer, the transmit distribution, the register access and all 19 SRAM macros. The levels and their sizes
at EB_DEPTH 12 are listed below (section 8.8).

=============  =============  ===================  ==================  ====================  =======================
Level          Module         Instances            Synthesized cells   Cells in the layout   Outline
=============  =============  ===================  ==================  ====================  =======================
Top            hochtor_ohp    one                  23,671 of its own   45,575, routed        L in 443.61 x 384.21 um
Lane           ohp_lane       u_lane0 to u_lane7   12,433 each         19,013 each, routed   66.258 x 72.36 um
=============  =============  ===================  ==================  ====================  =======================

Lane k carries instance k, which is bits 128k+127 to 128k of the 1,024-bit ODUCn words.

Words and frames
----------------

An OTUC frame of 4 rows of 3,824 bytes occupies 956 words of 16 bytes, so each row is 239 words and the 16 overhead
columns of a row fill word 0 of that row (frame words 0, 239, 478 and 717). Byte 0 of a word is bits 127 to 120 and is
the first on the line. Bytes 0 to 13 of word 0 carry the frame alignment, OTU and ODU overhead, and bytes 14 and 15
carry the OPU overhead. The line moves one word per rx_clk or tx_clk cycle at 822.3 MHz, which is 73.1% of one word
per core cycle. One frame lasts 1.1625 us.

The overhead bytes that the block reads or writes are all in word 0 of row 0. Their positions are given in the next
table.

=========  ==========================================================================================
Byte       Contents
=========  ==========================================================================================
0 to 5     FAS (F6 F6 F6 28 28 28)
6          MFAS
7          SM TTI byte, trace byte MFAS mod 64
8          SM BIP-8
9          SM status (bits 7 to 4 BEI/BIAE, bit 3 BDI, bit 2 IAE, bits 1 and 0 reserved and sent as 0)
10, 11     GCC0
12, 13     reserved, passed through on transmit and ignored on receive
=========  ==========================================================================================

Bytes 0 to 13 of word 0 of rows 1 to 3 are ODU overhead and are passed through in both directions.

The SM BIP-8 covers every byte of the frame except bytes 0 to 13 of word 0 of each row. The BIP-8 of frame i is
carried in byte 8 of frame i+2. A received BEI value of 0 to 8 counts that many far-end errors, the value 1011b is
BIAE, and the values 9, 10 and 12 to 15 count as 0.

Lane receive path
=================

The receive path runs on rx_clk from the south edge of the lane up to the receive elastic buffer, and on core_clk from
the buffer to the north edge.

Line input
----------

The line word and valid are registered at the south edge. The framer keeps a window of two words and compares the FAS
pattern at all 16 byte offsets in parallel. It declares in-frame when a FAS is found again 956 words after the first
at the same offset, and out-of-frame (OOF) after five FAS missed in a row. A 16-way byte shifter then presents aligned
words. Only in-frame words are written into the receive elastic buffer, as 130-bit entries of the word and two flags
that mark word 0 of the frame and word 0 of a row.

The elastic buffer is a flip-flop array of EB_DEPTH entries with Gray-coded pointers crossed by two-flop
synchronizers. EB_DEPTH is even and lies between 6 and 12. The pointers count modulo 2*EB_DEPTH in the middle
2*EB_DEPTH codes of the reflected Gray code of the next power of two, which changes one bit at the wrap for every even
depth. The write side cannot stall the line and does not test full. The read side flags an occupancy above EB_DEPTH as
an overflow and restarts the buffer empty. The depth is derived in section 8.1.

A reset of the write side returns its pointer to zero in one step that changes several Gray bits, and the read side can
see that step up to one cycle before it sees the write side's release flag fall. The read side therefore counts the
buffer as empty, for its level and its overflow test, from the cycle in which it sees the flag low, and it stops
reading in the next cycle. This needs the flag to cross within the 600 ps bound of the pointer bits (section 5.3),
which the lane's constraints apply to every crossing path.

Core side
---------

On core_clk the lane reads the buffer whenever it holds a word. The core side enters frame at a word 0 while the
framer reports in-frame, and leaves frame when the framer's state falls, on LOS, or on a buffer overflow. In frame it
checks MFAS against the previous frame's, extracts the SM bytes (TTI byte, BIP-8, BEI/BIAE, BDI, IAE) and the two GCC0
bytes of each frame, and keeps the defect states and the PM counters. When a frame's row-0 overhead has been taken,
MFAS, TTI and GCC0 are captured into the overhead registers and OH_STATUS.rx_ready is set for the overhead engine.

BIP-8 is computed in two stages so that the loop carries no 128-bit logic. The first stage reduces the 16 bytes of a
word to 8 bits, with bytes 0 to 13 of word 0 of each row masked. The second stage accumulates those 8 bits over the
frame. The value for frame i is compared with byte 8 of frame i+2, from the third frame after the lane enters frame.
The number of mismatching bits is counted in BIP_ERR_CNT and added to an error accumulator. The transmit side drains
that accumulator into BEI one frame at a time, at most 8 per frame. A single register would drop or repeat counts,
because the receive and transmit frame rates differ by up to 40 ppm.

Each word then leaves through a register at the north edge as sys_rx_data, sys_rx_valid and sys_rx_sof. sys_rx_inframe
is high while the lane is in frame on the core side.

Defects
-------

The lane keeps the defect states below. Each sets its bit in RX_STATUS while present and its sticky bit in ALARM when
it is raised. LOF is timed in frame periods of 1,308 core cycles (1.163 us), so that it runs on a silent line.

==============  =====================================================================================================
Defect          Raised and cleared
==============  =====================================================================================================
OOF             raised when the core side leaves frame, cleared when it enters frame again
LOF             raised after LOF_FRAMES frame periods in a row out of frame (reset value 2,580, which is 3 ms),
                cleared after as many periods in a row in frame
LOS             raised after LOS_CYCLES (64) core cycles in frame without a word from the buffer, cleared by the
                next word
dBDI            BDI bit set in 5 frames in a row, cleared by 5 frames in a row without it
dIAE            IAE bit set in 5 frames in a row, cleared by 5 frames in a row without it
dBIAE           BEI/BIAE equal to 1011b in 3 frames in a row, cleared by 3 frames in a row without it
mfas_error      MFAS of the last frame not one more than the previous frame's, checked from the second frame in
                frame
==============  =====================================================================================================

dBDI, dIAE, dBIAE and mfas_error are cleared when the lane leaves frame.

LOS covers a silent line, whether valid is low or rx_clk has stopped. When LOS is raised the lane leaves frame on the
core side, so sys_rx_inframe falls, the deskew drops the lane's frame record and the lane behaves as in OOF (LOF timer
running, BDI sent).

Lane transmit path
==================

The transmit path runs on core_clk from the input register in the top to the transmit elastic buffer, and on tx_clk
from the buffer to the line.

Pipeline
--------

The transmit path is timed from the input register in the top (cycle 0) to the buffer write. The stages are listed
below.

=======  =================================================================================================
Cycle    Stage
=======  =================================================================================================
0        top input register beside the lane's ODUCn pins, in tx_dist
1        lane input register (sys_tx_data, sys_tx_valid, sys_tx_sof)
2        frame word count, MFAS and overhead byte select
3        FAS, MFAS, SM and GCC0 inserted, ODUCn AIS or LCK substituted on command
4        transmit elastic buffer write
=======  =================================================================================================

The ODUCn neighbour counts on a latency of at most 7 core cycles from cycle 0 to the buffer write, measured at the
ports. The pipeline uses 4.

Overhead generation
-------------------

The lane counts frame words from sys_tx_sof. Until the first sof it writes words to the buffer unchanged, apart from
AIS or LCK substitution, which then covers every byte. A sof out of place raises tx_sof_misplaced, restarts the word
count at it and makes the lane send IAE in that frame and the next 15. A frame that starts with a sof takes its MFAS
from byte 6 of that word, so the multiframe the lanes send is the framer's own. A frame start reached by the count
alone sends the previous MFAS plus 1. From the second sof on, an MFAS that is not the previous one plus 1 raises
tx_mfas_error.

The overhead bytes of row 0 are built as follows.

=========  ==================================================================================================
Byte       Sent
=========  ==================================================================================================
0 to 5     FAS
6          MFAS as above
7          OH_TX_TTI as it stands when word 0 passes cycle 2
8          BIP-8 of the frame sent two frames earlier, inverted while LANE_CTRL.tx_bip_invert is set
9          BEI/BIAE, BDI, IAE, and 0 in bits 1 and 0
10, 11     OH_TX_GCC0 as it stands when word 0 passes cycle 2
12, 13     passed through
=========  ==================================================================================================

BEI is taken from the error accumulator, which banks the receive side's BIP-8 errors (saturating at 255) and gives at
most 8 to each transmit frame. While the receive side is in frame and saw IAE in its last frame, the lane sends BIAE
(1011b) instead and leaves the accumulator untouched. BDI is sent while the receive side is out of frame, in LOF or in
LOS, and while LANE_CTRL.tx_bdi_force is set. IAE is sent while LANE_CTRL.tx_iae_force is set and after a realignment
as above.

LANE_CTRL.tx_ais substitutes all-ones and LANE_CTRL.tx_lck substitutes 0x55 for every byte of the frame except bytes 0
to 13 of word 0 of row 0, so the ODU overhead of rows 1 to 3 is replaced as well. tx_ais wins when both are set. The
substitution follows LANE_CTRL word by word, starting and ending at the word where the register changes. BIP-8 is
computed over the words as written to the buffer, after substitution.

When word 0 of frame f enters cycle 3, the lane sets OH_STATUS.tx_need and shows the MFAS of frame f+1 in OH_TX_MFAS.
The overhead engine writes the bytes for frame f+1 into OH_TX_TTI and OH_TX_GCC0 and then writes OH_ACK[1], which
clears tx_need. If tx_need is still set when word 0 of frame f+1 enters cycle 3, and OH_ACK[1] does not arrive in that
cycle, tx_late is set and the bytes held in OH_TX_TTI and OH_TX_GCC0 are sent as they stand.

Line output
-----------

The transmit elastic buffer is the same unit as the receive buffer, written on core_clk and read on tx_clk. Its read
side decodes the write pointer straight from the synchronizer, without the decode register, to leave room for the read
start count (section 8.2). The lane starts reading at tx_clk count TX_START after its tx_srst_n is released and reads
one word a cycle from then on. line_tx_valid is low until the first read. A read cycle that finds the buffer empty
while the read side sees the write side active is an underflow, which raises tx_underflow and holds line_tx_valid low
until the next transmit reset. While the read side sees the write side inactive, as when a core reset is on its way to
the transmit side, no word is read and no underflow is recorded, and the transmit reset that follows restarts the
line. An occupancy above EB_DEPTH on the read side restarts the buffer and raises tx_loss. The line word and valid
leave through a register at the south edge.

Top units
=========

The units of the top are listed below with their clocks.

============  ========  ======================================================================================
Unit          Clock     Function
============  ========  ======================================================================================
reset block   all       synchronizes the top reset ports and drives the reset pipelines of the lanes
apb_slave     apb_clk   APB4 slave with wait states and PSLVERR, request and response crossed by handshake
reg_master    core_clk  serves APB requests and the overhead engine on the lane register ports and the memories
oh_engine     core_clk  moves per-frame TTI and GCC0 bytes between the lanes and the memories, accepts traces
deskew        core_clk  writes each lane's words into its macros, aligns the lanes by frame start, reads them
tx_pace       tx_clk    counts tx_clk cycles from transmit release and crosses the count into core_clk
tx_dist       core_clk  ODUCn transmit input register (cycle 0), slot grants, oduc_tx_ready, fill words
============  ========  ======================================================================================

Deskew
------

Each lane's words are written into a ring of 128 words held in two fakeregfile_128x64 macros (lane k in macros 2k for
bits 63 to 0 and 2k+1 for bits 127 to 64). The write side keeps a record of the ring address of the last frame start,
together with its age (the number of words written since).

Alignment is taken when all eight records are valid and younger than 101 words. Each read pointer is then loaded with
its lane's frame-start address and the eight lanes are read in lockstep. A lane whose record is older waits for its
next frame start. A late or restarted lane therefore never pairs its word 0 with another lane's word from an earlier
frame. The window is derived in section 8.3.

A read is made when all lanes hold a word and fewer than four reads are committed (read and not yet delivered). The read enable is computed from
registered flags that say each lane holds at least two words, and is replicated once per macro pair, because one net
from eight flags to 16 macros and their address registers does not close in one cycle.

The output stage of each lane is a ring of four entries of 128 bits. A word is written into the next entry in the cycle
after its macro read, and the port shows the entry at the read slot. The write slot, the entry clock enables, the
read enable and the macro addresses depend only on registered state. oduc_rx_ready is sampled by a few registers at
the notch pin: the read slot of each lane and of the sof flags, the count of words in the ring, the registered
oduc_rx_valid and the count of reads committed but not yet delivered. Its 445 ps budget therefore ends at these
registers, and no clock gate, macro or datapath enable sees it in the same cycle. The number of entries and the
latency from oduc_rx_ready are derived in section 8.10.

Alignment ends when a lane's sys_rx_inframe falls, when a lane's frame start does not arrive 956 words after its
previous one, when a write would overrun a lane's ring of 128 words, when CTRL.align_enable is cleared, or when
software writes CTRL.realign. The first three are faults and set ALARM.align_lost. Ending alignment clears all
records, so the next alignment starts from new frame starts and never repeats a word already delivered. No word is
read after alignment ends, and the words already in the output stage or in flight (at most four) are still
delivered.

Transmit distribution and pacing
--------------------------------

Transmit is paced by tx_clk, not by buffer levels. tx_pace counts tx_clk cycles from the release of its tap of the
transmit reset pipeline, which is released in the same tx_clk cycle as the tx_srst_n of all lanes. The count crosses
into core_clk through a Gray bank, and each new count seen in core_clk is one transfer slot.

tx_dist turns each slot into one transfer and keeps at most two slots pending. No slot is granted at release (TX_GRANT
is 0), so the first transfer follows the first count. oduc_tx_ready is high while a slot is pending, and each transfer
takes one. When a third slot would become pending, the oldest one is used for a fill word (all ones) sent to all
lanes, and TX_FILL_CNT and ALARM.tx_fill record it. One idle cycle from the framer therefore costs nothing, and each
count writes one word into each lane. When no slot has arrived for three core cycles, as during a transmit reset, the
pending slots are dropped, so that no word from before the reset reaches the restarted buffers.

The input register loads the framer's word whenever a slot is pending, and each lane has its own valid flag and fill
flag behind it. The fill word is formed after the register, by forcing the registered slice to all ones while the
lane's fill flag is set. This keeps oduc_tx_valid, whose port budget leaves about half the core cycle, to the slot
counter and the two flags of each lane.

All lanes start reading at the same count TX_START, so all eight lanes send word 0 of a frame in the same tx_clk
cycle. Because the buffers are outside the flow control loop, EB_DEPTH does not change throughput. TX_GRANT and
TX_START are derived in section 8.2.

Register access and overhead engine
-----------------------------------

reg_master serves two requesters, the APB slave and the overhead engine, on nine targets: the eight lane register
ports and the top's own registers and memories. It runs one access at a time, each to completion, so a
read-modify-write of a memory word cannot be split. When both requesters wait they take turns, and otherwise the order
between an APB access and an engine access is free.

The overhead engine visits the lanes in turn and serves a lane whose oh_req is high. It reads OH_STATUS first. For a
set rx_ready it reads OH_RX_TTI and OH_RX_GCC0, writes the TTI byte into the candidate trace of the lane at position
MFAS mod 64 and writes the GCC0 bytes into its extract ring. For a set tx_need it reads OH_TX_MFAS, fetches transmit
trace byte MFAS mod 64 and the next GCC0 insert entry, and writes them to OH_TX_TTI and OH_TX_GCC0. One write of
OH_ACK then clears rx_ready and commits the transmit bytes.

The candidate byte is written by read-modify-write, and the byte read back is the one the previous multiframe left at
that position. The engine thus compares each multiframe with the last in passing. A multiframe counts only when all 64
positions arrive in order. When three complete and identical multiframes have arrived in a row, the engine copies the
candidate into the accepted trace and compares the accepted trace with the expected trace. TIM is raised while
tim_enable is set, a trace has been accepted, and the accepted trace differs from the expected trace in any of its 64
bytes. A write to a lane's expected trace starts a new comparison for that lane.

Memories
--------

All macros are on core_clk and are reached only through their wrappers. They are listed below.

===============  ====================  =====  ==================================================================
Memory           Macro                 Count  Contents
===============  ====================  =====  ==================================================================
Deskew buffer    fakeregfile_128x64    16     two per lane, 128 words of 128 bits, one write and one read port
Trace memory     fakeram7_64x256       1      8 rows per lane for the transmit, expected, accepted and candidate traces
GCC0 extract     fakeram7_256x32       1      32 words per lane, a ring of 64 entries of 16 bits
GCC0 insert      fakeram7_256x32       1      32 words per lane, a ring of 64 entries of 16 bits
===============  ====================  =====  ==================================================================

Read data appears one cycle after the read enable. The single-port macros never read and write in the same cycle. The
kit provides only typical Liberty views for these macros. Paths on them carry a 10% derate, and any figure that rests
on them is an estimate. The kit provides no usable simulation model, so the project provides models behind the
wrappers.

Clocks and resets
=================

Clock domains
-------------

The four clocks are asynchronous to each other. Their ports and periods are given in the next table.

=========  ====================  ===========  =======================  ===========  ===============================
Clock      Top port              Lane port    Frequency                Period       Logic
=========  ====================  ===========  =======================  ===========  ===============================
core_clk   core_clk              core_clk     1.125 GHz                888.9 ps     top, core side of each lane
rx_clk     rx_clk0 to rx_clk7    rx_clk       822.3 MHz +/-20 ppm      1,216.0 ps   lane line input, framer,
                                                                                    receive buffer write
tx_clk     tx_clk                tx_clk       822.3 MHz                1,216.1 ps   lane buffer read and line output,
                                                                                    tx_pace
apb_clk    apb_clk               none         100 MHz                  10 ns        apb_slave
=========  ====================  ===========  =======================  ===========  ===============================

Each receive clock comes from the PHY of its lane and is asynchronous to the other seven. Setup uncertainty is 3% of
each period (26.7 ps, 36.5 ps and 300 ps) and hold uncertainty is 8 ps. Timing is signed off at SS (0.63 V, 100 C) and
at FF, with 5% OCV and extracted parasitics.

Reset distribution
------------------

Each domain has one active-low reset port, asserted asynchronously and released synchronously. The distribution is as
follows.

- core_rst_n passes through one reset synchronizer on core_clk and then through a pipeline of RESET_STAGES (3)
  registers per lane to each lane's core_srst_n. The top's core logic is reset from a tap of the same depth, so
  the top and all lanes leave reset in the same core cycle.
- tx_rst_n and the synchronized core reset are combined ahead of the capture flops of one reset synchronizer on
  tx_clk, so a core reset is kept even while tx_clk is stopped. The result is held two more tx_clk cycles and passes
  through a pipeline of RESET_STAGES registers per lane to each lane's tx_srst_n, and tx_pace takes a tap of the
  same depth. A core reset therefore also restarts the transmit side of all lanes and tx_pace in the same tx_clk
  cycle.
- rx_rst_n0 to rx_rst_n7 go straight to lane k's rx_rst_n port, and the lane synchronizes it on rx_clk.
- apb_rst_n passes through a reset synchronizer on apb_clk.

Only the two capture flops of each reset synchronizer have an asynchronous reset. They keep a reset pulse of any width,
with or without a running clock, and two plain stages behind them carry both edges of the reset to the domain's
logic, which uses it as a synchronous clear. The logic therefore sees the reset two clock cycles after the port
falls and four after it rises, and no data pin sees it change between clock edges. All other flops are reset
synchronously or, in the datapath, not at all. In test_mode the reset synchronizers pass their input through, so the
reset ports control the flops directly during scan.

Crossings
---------

Every crossing (both elastic buffers in each lane, the tx_pace Gray bus and the APB handshake) is reset as one unit
from both sides. Each side brings the other side's reset into its domain through a two-flop synchronizer, used as a
synchronous clear. In the elastic buffers and the APB handshake a side also stays inactive until it has seen the
other side go inactive, so that a reset shorter than the synchronizer delay is not missed. The transmit side takes
the core reset at the capture flops of its reset synchronizer instead (section 5.2). The core side of tx_pace takes
the transmit tap through a two-flop synchronizer. The tap stays low for at least one tx_clk cycle (1,216 ps), longer
than a core period, and after its own reset the core side waits until it has seen the tap low, since every core
reset reaches the tap.

While either side is in reset, both pointers and both synchronizer banks are held at zero, the read side holds its
valid low and the write side discards writes. Each side keeps a sticky loss bit for discarded data (rx_loss, tx_loss).
A reset of one domain alone therefore empties the buffers that it touches, and traffic restarts from empty. Multi-bit
values cross only as Gray pointers, bit by bit, or behind a handshake. Every Gray pointer bus must reach its first
synchronizer stage within 600 ps of its source flop, with at most 150 ps between its earliest and latest bit.

The APB handshake has a release flag and an active flag on each side, as the elastic buffers have (section 5.4). A
side that leaves reset keeps its release flag low until it has seen the other side inactive. The APB side becomes
active once it also sees the core side released, and the core side once it sees the APB side active, which is after
the APB side has cleared its request toggle. An inactive APB side holds its request toggle and its acknowledge
synchronizer clear, and an inactive core side holds its request synchronizer clear and its response registers at a
failed access. The APB side learns of a core reset from the core side's release flag, so it sees a core reset of any
width. Its own logic sees apb_rst_n two apb_clk edges after the port, so the request toggle that crosses to the core
side follows the access's own toggle two edges later. An access taken in those two edges is cleared with it before
the core side can see it.

Elastic buffer handshake
------------------------

Each side of an elastic buffer has a release flag and an active flag, and each flag reaches the other side through a
two-flop synchronizer. A side that leaves reset raises its release flag once it has seen the other side inactive. The
write side becomes active once it also sees the read side released. The read side becomes active once it sees the
write side active, and goes inactive as soon as it sees the write side inactive. An inactive write side holds its
pointer at zero and discards writes. An inactive read side holds its pointer and its view of the write pointer at
zero and its valid low, and counts the buffer empty from the cycle it sees the write side inactive.

The write side's active flag falls at or before every pointer move that is not a Gray step, and rises while its
pointer is zero. The read side therefore never takes a pointer from before a reset, whatever the ratio of the clocks.
The effect of a reset of one side alone is given below.

- A write reset clears the write pointer at once and abandons the words in the buffer. The read side counts the
  buffer empty within two read cycles, goes inactive and clears its pointer. It becomes active again after the write
  side, so the first word written after the reset is the first word read.
- A read reset holds valid low and clears the read pointer. The write side sees the read side's release fall within
  two write cycles, goes inactive, clears its pointer and discards writes, which sets its loss bit. After the reset
  the read side waits to see the write side inactive, releases, and becomes active once the write side, which waits
  for that release, is active again. Traffic restarts from empty.
- A reset of either side shorter than the synchronizers still runs the whole sequence, because each side waits to see
  the other side's flag change.

The write clock may stop, or run slower than its rate, at any time, for example while a PHY relocks its recovered
clock. This is part of operation and needs no reset. The read side reads each word written before the stop exactly
once, then sees the buffer empty, and reads the words written after the restart in order. A stop inside a reset
sequence only delays it. A stopped rx_clk<k> leaves lane k without words, so it declares LOS after 64 core cycles and
leaves frame.

core_clk is the write clock of the transmit buffers and the read clock of the receive buffers, and it must run at its
rate while traffic flows. A stopped or slow core_clk starves the transmit buffers, whose read side stops at the
underflow (section 3.3). It also lets the line overrun the receive buffers, whose read side must outrun the line: the
overflow is flagged once the read side's view of the write pointer shows it, and the words read before that may come
from a later lap. The recovery is a core reset once core_clk is back at its rate. It restarts both buffers of every
lane from empty, and no word from before it is read after it.

Reset of one domain alone
-------------------------

The effect of each reset asserted alone, while the other domains run, is given in the next table. "During" lasts from
the assertion at the port until the logic behind a port has been released.

.. list-table::
   :header-rows: 1
   :widths: 12 32 30 26

   * - Reset
     - Logic reset
     - Ports during
     - Ports after
   * - core_rst_n
     - The top's core logic and the core side of all lanes, and through the combined transmit reset the transmit side
       of all lanes and tx_pace. Registers, counters and alarms return to their reset values, and the memories keep
       their contents. The receive framers run on, and their buffer writes are discarded.
     - oduc_rx_valid, oduc_tx_ready and all line_tx_valid outputs are low. APB accesses end with PSLVERR.
     - Each lane enters frame at its next word 0 and the deskew aligns. Transmit restarts as after a transmit reset.
   * - rx_rst_n<k>
     - Lane k's line input, framer and the write side of its receive buffer.
     - Lane k's line words are dropped. Lane k leaves frame as soon as the framer's state has crossed, which ends
       alignment, and lane k sends BDI. Everything else runs on.
     - Lane k regains frame after two FAS and the deskew realigns all lanes.
   * - tx_rst_n
     - tx_pace and the read side of the transmit buffer in all lanes. The write sides discard words and raise tx_loss.
     - All line_tx_valid outputs are low. oduc_tx_ready falls once no slot has arrived for three core cycles, and
       the pending slots are dropped.
     - All lanes start reading at count TX_START in the same tx_clk cycle.
   * - apb_rst_n
     - apb_slave and the interrupt synchronizer. A transfer in flight is abandoned.
     - apb_pready, apb_pslverr and irq are low. Traffic and registers are unaffected.
     - The next access is served.

The outcome of an APB access in the first cycle after each reset is given in the interface specification, section 7.1.

Modes and scan
==============

The block has two modes. In func each clock runs at its own rate. In shift all clocks run at 100 MHz, each from its
port, with scan_en and test_mode high. Every clock gate is an ohp_clock_gate whose test enable is scan_en. Each domain
at each level has at least one clock gate, on register banks with a natural enable such as the elastic buffer storage
and the counter banks.

Scan chains never mix clock domains, so shift needs no lockup latches. The chains of each level are listed below.

==========  ============  ===========  ==============================================
Level       Chains        Clock        Contents
==========  ============  ===========  ==============================================
Lane        0             core_clk     core side
Lane        1             rx_clk       framer, receive buffer write side
Lane        2             tx_clk       transmit buffer read side, line output
Top         3k+j          as lane j    lane k's chain j (k = 0 to 7, j = 0 to 2)
Top         24            core_clk     top core logic
Top         25            tx_clk       tx_pace and the transmit reset pipelines
Top         26            apb_clk      apb_slave
==========  ============  ===========  ==============================================

The lane has LANE_CHAINS (3) chains and the top SCAN_CHAINS (27). In RTL the scan_out of the lane is tied low and its
scan_in is unread, and the top passes the lane chains through and ties chains 24 to 26 low. The chains are stitched in
the layout after global placement, by location, and the flops behind one clock gate follow each other in a chain.
A scan path between two gated branches would cross clock paths that are not shared and need a hold buffer, which was
the case for nearly every elastic buffer and deskew flop before this order (lane run 12, top run 25). No chain ends
on a synchronizer's first stage, and the spare flops are on no chain.

Floorplan
=========

Outline
-------

The outline is an L, with the ODUCn framer in the notch at the northeast. The die and core areas follow the L, so the
notch is no part of the block. The corner at the southwest holds the SRAMs and the deskew logic. Lanes 0 to 4 line
the south leg from the corner eastward, and lanes 5 to 7 line the west leg from the corner northward. All eight lanes
are placed R0, because each ASAP7 routing layer runs in one direction and a rotated lane would no longer match them.

The layout derives the outline, every lane origin and every memory place from the sizes of the lane and memory
masters, with lane origins and vertices on the site and row grid. The lane outline is set by synthesis at EB_DEPTH 12
and 58% placement utilization (section 8.8). The resulting sizes are given in the next table.

=======================  =====================  =============================================================
Region                   Size                   Note
=======================  =====================  =============================================================
ohp_lane                 66.258 x 72.36 um      4,794 um2, line pins south, system pins north
South leg                94.23 um high          outer channel, lane, inner channel
South leg outer channel  10.03 um               line pin escape, tx_clk trunk, receive buses of the far lanes
South leg inner channel  11.84 um               along the south notch edge, top registers, core_clk trunk
South leg lane gap       4.01 um                between lanes, 4.04 um to the corner and 1.99 um at the east end
West leg                 90.234 um wide         outer channel, lane, inner channel
West leg channels        11.90 to 12.00 um      west of, east of, below and above each west leg lane
Corner                   90.234 x 119.28 um     10,763 um2, 63% memories, rises 25.05 um above the south leg
Die                      443.61 x 384.21 um     67,967 um2 in the L, notch of 353.376 x 289.98 um at (90.234, 94.23)
=======================  =====================  =============================================================

The south leg is the outer channel, a lane and the inner channel (10.032 + 72.36 + 11.838 = 94.23 um on the row grid).
The west leg is 12 + 66.258 + 12 = 90.258 um thick, which is 90.234 um on the site grid, so its inner channel is
11.976 um. A thicker leg would widen a channel past 12 um. The die's width is the corner, five lanes and the gaps
(90.234 + 4.038 + 5 x 66.258 + 4 x 4.014 + 1.992 = 443.61 um). Its height is the corner, three lanes and four channels
(119.28 + 12.0 + 3 x 72.36 + 2 x 11.976 + 11.898 = 384.21 um).

Corner
------

The corner holds 6,753 um2 of macros: 16 deskew macros of 8.36 x 33.6 um, the trace macro of 33.25 x 46.8 um and the
two GCC0 macros of 8.36 x 42.0 um. All pins of these macros are on their west edge, on M4. Each lane's two deskew
macros therefore face each other across one pin channel, with the low half mirrored (MY), and the channel holds
that lane's deskew registers.

The 19 macros cannot be placed R0 or MY in a square of the legs' thickness. The corner takes the width of the west
leg, so the outline keeps six vertices, and rises above the south leg to hold the macros in three tiers, which are
listed below from the south edge up.

======  ========  ===========================================================================================
Tier    Height    Macros, west to east
======  ========  ===========================================================================================
Bottom  46.8 um   trace (MY), GCC0 extract (R0) facing it, GCC0 insert (MY), lane 0's deskew pair
Middle  33.6 um   deskew pairs of lanes 1, 2, 3 and 4
Top     33.6 um   deskew pairs of lanes 5, 6 and 7, then a 23 um margin beside the notch edge for registers
======  ========  ===========================================================================================

Four deskew pairs fill a tier across the corner, which leaves a pin channel of 5.144 um in each pair. Every memory
of the bottom tier starts on the same phase of the 48 nm M4 track grid as the pairs above (0.48 um plus a multiple of
the pitch), because off that phase the router found no clean access to the M4 pins of lane 0's pair (top run 17). The pairs of the
far lanes 4 and 7 take the slots nearest the inner corner. The trace and GCC0 macros see a few accesses per frame, so
they stand farthest out. A corner grown eastward at the height of the south leg would hold two tiers and be about
140 um wide (13,200 um2), against 10,763 um2 for this one.

The deskew logic is placed in the pin channels, the gaps between tiers and the east margin. Outside the 0.6 um macro
halos the corner has 2,961 um2 for cells.

A macro's pins are 24 nm squares at its edge, with its own M4 supply stripes 48 nm inside the edge and its M4
obstruction 100 nm inside. On a mirrored macro the M5 track 44 nm inside the pin edge lets the router drop a via
onto a pin from above the macro, and the router pads that via's M4 away from the pin, into the stripe and the
obstruction. Every pin violation of top runs 40 and 43 was such a via, so an M5 obstruction covers that track over
each east pin edge from the floorplan on, and leaves the track 4 nm outside the edge free (top run 44). The first
detailed route has closed with no violation in every run since.

Routing layers and the M6 band
------------------------------

The lanes route on M1 to M6 and the top on M1 to M7. ASAP7's horizontal layers are M2, M4 and M6, and M7 is vertical,
so the top cannot run along the south leg on M7. The receive and register buses of lanes 0 to 4 run to the corner on
M2, M4 and M6 in the inner and outer channels and on M6 over the north 70% of each lane (the M6 band). The lane leaves
the M6 band to the top apart from its power straps and routes its signals there on M2 to M5. The abstract of the lane
shows its M6 shapes rather than a blocked layer. The west leg lanes send their buses to the corner on M7, which runs
over them.

Each west leg lane's line bus leaves its south edge into the channel below it and runs west there and on the M6 band
of the lane below. Lane k's slice of the ODUCn transmit bus enters on the notch edge directly across the inner channel
from lane k, with its input register in the channel. The ODUCn receive bus leaves the corner in three shares sized to
the tracks that each route offers: 645 pins on the west notch edge below lane 5, 190 on M6 from just above lane 5's
band, and 189 on M7 along the south notch edge (top run 14).

Pins
----

The lane has its pins on M5 on its north and south edges, in the same order in all lanes. The pins of the top are
placed as given in the next table. Pins on the notch edges stop 0.1 um short of the edge, because the router takes the
notch as an obstruction and a pin touching it breaks the end-of-line rule (top run 17).

==============================================  ===================================================================
Pins                                            Place
==============================================  ===================================================================
line_rx<k>, line_tx<k>, rx_clk<k>, rx_rst_n<k>  south edge below each lane pin for lanes 0 to 4 (M5), west edge
                                                beside the channel below the lane for lanes 5 to 7 (M4)
tx_clk, tx_rst_n                                south edge at the southwest corner of the die (M5)
oduc_tx_data slice k, lane k's scan chains      notch edge across the inner channel from lane k (M5 on the south
                                                notch edge, M4 on the west notch edge)
core_clk, oduc_tx_valid, oduc_tx_sof,           south notch edge at the inner corner (M5)
oduc_tx_ready
oduc_rx_valid, oduc_rx_sof, oduc_rx_ready       south notch edge at the inner corner (M7)
oduc_rx_data, 645 bits                          west notch edge below lane 5 (M6 and M4)
oduc_rx_data, 190 bits                          west notch edge above lane 5's M6 band (M6)
oduc_rx_data, 189 bits                          south notch edge (M7)
APB with apb_clk, irq, core_rst_n, apb_rst_n,   west edge of the corner above the trace macro (M4)
scan_en, test_mode, scan chains 24 to 26
==============================================  ===================================================================

Clock trunks
------------

The core_clk trunk is balanced and runs in the inner channels from the inner corner to each lane's core_clk pin and to
the corner's registers. tx_clk runs in the outer channels to the lanes' south edges. Each lane's rx_clk pin is on its
south edge beside the line pins, and its tree stays inside the lane. The macros' clock pins hang on the register tree,
not on a separate macro tree. The targets are derived in section 8.5.

Power grid
----------

The lane grid has M1 and M2 rails, M5 straps at a pitch of 2.7 um and M6 straps at 10.8 um, and its supply pins are
the M6 straps. The M5 pitch was halved from 5.4 um because the line port buffers along the south edge drew the static
drop on VSS to 1.04% there (lane run 09). The wider M6 pitch leaves most of the M6 band to the top. The rails of the
lane's first and last rows reach only 6 of the 25 M5 straps, because the pins stand on M5 across the strap columns,
so these two rows hold no logic (lane run 11).

The top has the same rails, M5 straps at 2.7 um and M6 straps at 5.4 um outside the lanes, and M7 straps 0.544 um wide
at a pitch of 10.8 um over the whole die. It stops there, because the top is limited to M1 to M7. The M7 straps reach
the lanes' M6 pins and the memories' M4 pins through vias. At 5.4 um each deskew macro met only one or two M5 strap
pairs. The rail under the south notch edge reaches no M5 strap, so that row is cut back to the corner. The first row
of the die and the 4 um gaps between south-leg lanes, where the strap pitch can miss the gap, hold no logic (top run
19). The supply pins of the top are the M7 straps, and sign-off feeds the grid over all of them.

Spare cells
-----------

Both levels carry spare cells, so that a metal-only ECO finds gates and flops in place. They are placed in groups
after global placement and legalized with the rest. Every input is tied low through a tie cell of the group, and
every output is left open. The gates and tie cells are dont_touch, so repair leaves them alone. The flops join their
domain's clock tree and no scan chain. Each group holds the cells in the next table.

===========  =====  ======================================================
Cell         Count  Note
===========  =====  ======================================================
NAND2x2      2
NOR2x1       2
INVx2        2
BUFx4        1
AOI22x1      1
OAI22x1      1
XOR2x1       1
SDFHx1       1      for each clock the group serves
TIELOx1      2      one for the gates, one for the flops
===========  =====  ======================================================

The groups are spread as the next table gives. Names are spare_<group>_gate<n>, spare_<group>_<clock> and
spare_<group>_tie_gates or _tie_flops, so a script finds them by name.

===========  ======  ===================================================================  ======================  =====
Level        Groups  Places                                                               Flops                   Cells
===========  ======  ===================================================================  ======================  =====
ohp_lane     16      centres of a 4 x 4 grid over the core                                core_clk, rx_clk and    240
                                                                                          tx_clk in every group
hochtor_ohp  34      two in the inner channel beside each lane, one in the outer channel  core_clk in every       454
                     of each lane, two in the channel below each west-leg lane, four in   group, tx_clk in the
                     the corner between the bottom and middle memory tiers                eight outer ones,
                                                                                          apb_clk in the corner
===========  ======  ===================================================================  ======================  =====

That is 1.56% of the lane's cells and 1.11% of the top's own (lane run 15, top run 36).

Hold repair
-----------

Hold is met at every corner with 8 ps of uncertainty and 5% OCV, and the fast corner binds. Hold is repaired once,
on the routed design with the flow's own extraction of its wires, by a scripted stage at the end of detailed routing
at both levels (``flow/common/routed_hold.tcl``; at the top it follows the routed setup repair). The steps before it
repair setup only. The setup repair after the top's tree still adds a few hold buffers of its own (216 on memory
address inputs in top run 31, and one in lane run 15), and they are counted with the rest. In top run 36, 139 of the
hold cells are buffers (BUFx2 and BUFx4), on memory inputs and ODUCn transmit inputs.

The repair may use the delay cells HB1xp67 to HB4xp67 (RVT) besides the buffers. The kit's don't-use list bars them,
and every other step keeps that bar, so placement, the clock trees and setup repair never use them. The stage lifts it
for its hold repairs alone and sets it again. At the fast corner an HB4xp67 adds 35 to 42 ps for the area of a BUFx4,
which adds 14 to 17 ps. The repair pads no endpoint that already meets the aim. The stage then works in this order.

1. Every chain of new cells that ends on a memory pin is placed in a row straight out from that pin, its last cell 3
   um from the memory, so that the original driver keeps the long wire and the router has room at the pins, which
   stand 144 nm apart.
2. Slew and capacitance are repaired on the new nets, and hold once more where that took delay away.
3. New, resized and moved cells are legalized with every other cell locked, the wires of their nets are removed, and
   the incremental global route and the detailed router build those nets again, in up to four routes. The stage fails
   if a violation is left. At the top, every detailed route takes the 3,813 nets on memory pins first, because 78 of
   a deskew memory's 208 signal pins lie 24 nm from its own supply stripes and can only be reached along their own
   track (top run 36).

The aim follows from the correlation between the flow's parasitics and sign-off's at the fast corner. On the final
layouts of lane run 12 and top run 26 every hold endpoint was timed twice in one timer, with the same netlist and
constraints, once on the flow's extraction and once on sign-off's. The next table gives sign-off's slack less the
flow's, over the endpoints with less than 60 ps of slack in the flow.

=========  =========  ==========  =================  ===========  ========
Level      Endpoints  Worst       Worst under 40 ps  1st centile  Median
=========  =========  ==========  =================  ===========  ========
ohp_lane   10,316     -4.3 ps     -4.3 ps            -2.6 ps      -0.7 ps
top        15,086     -15.0 ps    -6.2 ps            -5.8 ps      -0.7 ps
=========  =========  ==========  =================  ===========  ========

Flat timing of the hierarchy times a lane's own paths on the top's clock trunk, and release 1.0 lost up to 2 ps there
at the top (13.1 ps alone, 11.1 ps flat) and up to 6 ps inside the lane. The lane's aim is therefore 12 ps (4.3 + 6,
rounded up).

The comparison above was made in one session with both corners loaded, as the flow times, and it cannot show one
difference. The port budgets count from a reference register near the mean clock arrival, which the constraints
choose over all corners loaded, and sign-off times one corner a session. At the top the two choices stood 14 to 24 ps
apart at the fast corner, and with an aim of 10 ps sign-off missed hold on 19 ODUCn transmit inputs by up to 5.3 ps
(top run 30). The top's aim is therefore 25 ps for the paths from and to its ports (top run 31). Higher aims for the port paths alone
were tried and left violations at the memory pins that the router could not clear (top runs 32 to 34). The placement
estimate was also compared in the lane: it reads up to 12 ps better than sign-off (1st centile 7.7 ps), so a repair
before routing would need about 12 ps more aim for the same result.

The paths from a port straight into a lane pin on core_clk, tx_clk or apb_clk take 55 ps at the top. Their budget
counts from the mean arrival, which the top reads over its own registers and flat timing over the lanes' as well, and
the top's registers are clocked later. In top run 42 flat timing read -1.3 ps on scan_in[14] into lane 4's transmit
chain where the top had met 25 ps, a gap of 26.3 ps, so these paths take the port aim plus that gap, rounded up: 16
lane scan inputs and 45 delay cells in top run 45. The receive ports count from their rx_clk pin at both levels and
keep the port aim; given 55 ps, they took 1,038 delay cells (top run 44).

At the top the stage keeps the setup margin of the routed repair before it, 30 ps, and the cells that drive a net whose
pins span more than 40 um keep their size through the stage, which may still put cells on their nets. The stage's
slew repair had sized such a driver, a BUFx5 on 190 um of wire to a deskew memory, into an HB1xp67, and that path went
from +358 ps to -37.9 ps of setup (top runs 46 to 49). The stage then repairs the limits of its new nets on estimated
wires, and 56 pins broke the slew limit once routed (top run 49), so setup and the limits are repaired once more on the
extraction after it, by the same routed repair as before the stage, whose rounds are undone where they lose hold (top
run 50).

Paths between the top's own registers and memories have no port budget, so that reference does not apply to them.
Their aim is 10 ps, which covers the extraction (6.2 ps) and the loss in flat timing (2 ps). The stage first takes
every end to 10 ps, then holds the ends that no port path reaches out of the hold check and raises the rest to 25 ps.
At 25 ps for every path, 3,507 scan shift paths took a delay cell in top run 36, with a median slack of 19.3 ps
without it and 133 under 10 ps, and in top run 39 the trace memory's data inputs took three delay cells each and
lost 38.5 ps of setup. The clock skew on the shift paths is small: the capture clock reads a median 42 ps after the
launch with the 5% derates, and 40 ps of that is taken back as common clock path. The stitch order inside a
clock-gate group is therefore not the cause. At the top's clock tree stage of run 36, 7,625 flop-to-flop hops lay
within 0.6 ps of skew from the 10th to the 90th centile, and ordering each group by clock arrival left 79 of 89 hops
with the capture clock over 10 ps late.

Release 1.0 repaired hold after the clock tree and again after global routing, with an aim of 20 ps, on estimated
wires, and with buffers alone. Its two largest classes and what is done at their cause are given in the next table.

==============================  ===========  ===================================================================
Class (release 1.0)             Buffers      Cause and remedy
==============================  ===========  ===================================================================
Lane receive inputs             1,476 a      The line receive budget lets data change at the rx_clk pin edge
                                lane         (section 8.4), and the input registers are clocked at the end of
                                             the receive tree, 107 to 115 ps after the pin at FF, so each input
                                             needs 90 to 100 ps. Release 1.0 added 170 ps a chain in eleven
                                             buffers. On estimated clock wires after the tree these inputs read
                                             -180 ps against -112 ps routed, and the repair also padded
                                             endpoints that met its aim. The routed repair without padding
                                             covers the need with three or four delay cells. An earlier branch
                                             of the receive tree for the 129 input registers, within the 80 ps
                                             skew target, would cut about one cell an input and move the same
                                             hold need onto the paths from these registers. It was not tried.
Top ODUCn transmit inputs       5,661        The budget counts from the mean core_clk arrival with a minimum
                                             input delay of 0, and the input registers behind the tx_dist clock
                                             gates are clocked up to 37 ps after that mean at FF. An earlier
                                             clock for them (top run 24) was undone by the tree's evening-out
                                             repair. One delay cell covers most of these inputs.
==============================  ===========  ===================================================================

The remaining classes of release 1.0 keep their causes: the lane's system transmit inputs and the top's APB inputs
(budget from the mean arrival, minimum input delay 0), the top's memories (clock pins on the register tree after the
registers that drive them, typical-only views with a 10% derate), and scan shift. ``make hold-classes`` follows each
hold cell to the endpoints it serves and sorts the cells by class (``runs/hold_classes.txt``).

Sizes and margins
=================

Receive elastic buffer
----------------------

A word written at an rx_clk edge becomes visible to the read side when its write pointer has crossed. The pointer
leaves its Gray register, spends at most 600 ps on the wire, waits at most one core cycle for the first synchronizer
edge, and passes the second synchronizer stage and the decode register. The word is then taken at the next edge, so it
is read at most 600 ps + 4 x 888.9 ps = 4.16 ns after it was written.

In 4.16 ns the line writes at most three more words (one every 1,216 ps), so at most 4 entries are ever in use. The
core side reads faster than the line writes, so the level does not grow with the ppm offset. EB_DEPTH 6, the smallest
depth allowed, keeps 2 entries of margin and cannot overflow. Each even depth up to 12 is allowed, and the build uses
12, the allowed depth nearest the planned lane size (section 8.8). Depth changes only size, never throughput.

The return path is longer on the slower clock (600 ps + 3 x 1,216 ps = 4.25 ns), so a round trip takes 8.4 ns, which
is 6.9 words. A write-side full test would fire on a healthy lane at depth 6, which is why the write side does not
test full.

.. include:: tx_pacing.rst

Deskew window
-------------

The deskew ring holds 128 words per lane, which is 155.6 ns at the line rate. The lanes may arrive up to 120 ns apart,
which is 98.7 words, so a lane's frame start can trail the first lane's by 99 words.

The age limit adds one word for the difference in crossing delay between lanes and one word for the registered flags,
so a record takes part in an alignment while it is younger than 99 + 1 + 1 = 101 words.

At 120 ns of skew the leading lane holds its 99 words, the 2 words of the read flag threshold and 1 word of
synchronizer spread, which is about 102 of its 128 words. The remaining 26 words cover a stall of oduc_rx_ready of
31.6 ns (26 x 1,216 ps), which is 35 core cycles. The margin is a deficit, not a length: alignment holds while the
words that oduc_rx_ready has held back, counted against the line rate of 0.731 words a core cycle, stay below 26.
Ready high in every second cycle therefore ends alignment after about 113 cycles, and in every third after about
65.

A longer stall makes a write pass the read pointer, which ends alignment. The deskew then realigns and no word is
delivered out of step.

Port budgets
------------

All port budgets at both levels count from the mean clock arrival at the registers on the port paths, as sign-off
measures them, so clock insertion cancels wherever the top's trunk balances the lanes' trees. The port registers are
held close to that mean (section 8.5).

The receive clocks are the exception. No register of the top is clocked by rx_clk<k>, so the top's receive budgets
count from the rx_clk<k> pin, and the lane's receive ports (line_rx_*, scan_in[1], scan_out[1]) count from its own
rx_clk pin as well. A line word may then change at the rx_clk edge at the lane pin, while the input registers are
clocked up to 180 ps later at SS, so the lane delays each receive input by its own receive tree. Counting from the
mean arrival inside the lane had left these inputs about 160 ps short of hold at the top.

The budgets of the top are set by the requirements. The next table gives each external delay and the time left inside
the block after setup uncertainty.

=====================================  ============  ==========  =============  =============
Ports                                  Clock         Direction   Outside        Inside
=====================================  ============  ==========  =============  =============
line_rx<k>_data, line_rx<k>_valid      rx_clk<k>     input       550 ps         630 ps
line_tx<k>_data, line_tx<k>_valid      tx_clk        output      490 ps         690 ps
oduc_rx_data, oduc_rx_valid, _sof      core_clk      output      400 ps         462 ps
oduc_rx_ready                          core_clk      input       445 ps         417 ps
oduc_tx_data, oduc_tx_valid, _sof      core_clk      input       445 ps         417 ps
oduc_tx_ready                          core_clk      output      400 ps         462 ps
apb_p* and irq                         apb_clk       both        4.0 ns         5.7 ns
=====================================  ============  ==========  =============  =============

The handshake signals that run against the data (oduc_rx_ready and oduc_tx_ready) take the budget of the framer's
direction. Every path from oduc_rx_ready must keep 100 ps of setup at SS in flat timing (section 8.10), so the layout
flow times that port at 545 ps, 100 ps past its budget, from placement on. Timed to the budget alone, the routed hold
repair put a delay cell on the port's net in top run 45 and its paths kept -5.7 ps. Sign-off and the project's own
reports keep the 445 ps budget.

The budgets of the lane are set by the design. The long paths run between a lane's port register and a top register in
the corner or a channel, up to about 350 um of repeated M6 (lane 4's north edge to its deskew pair in the corner),
which takes about 170 ps at SS. The lane budgets give the top 55% of the period on these paths (489 ps of 888.9 ps),
and the same share of the tx_clk period on tx_srst_n. The lane budgets are given in the next table.

=====================================  ============  ==========  =============  =============
Lane ports                             Clock         Direction   Outside        Inside
=====================================  ============  ==========  =============  =============
sys_tx_*, reg_req, reg_write,          core_clk      input       489 ps         373 ps
reg_addr, reg_wdata, core_srst_n
sys_rx_*, reg_ack, reg_rdata,          core_clk      output      489 ps         373 ps
reg_irq, oh_req
tx_srst_n                              tx_clk        input       669 ps         511 ps
line_rx_data, line_rx_valid            rx_clk pin    input       600 ps         580 ps
line_tx_data, line_tx_valid            tx_clk        output      490 ps         690 ps
=====================================  ============  ==========  =============  =============

The receive inputs take 600 ps as their latest change after the rx_clk pin, which leaves the top 50 ps of the
specification's 550 ps for its port buffer and wire, and the rx_clk pin edge as their earliest change. Every other
input may change from 20 ps after the mean arrival.

The lane registers all its ports at the edge, so 373 ps covers a clock-to-output or setup time and a few buffers. The
line outputs keep the top's budget, so the top's short route between the lane's pins and the die edge is taken from the
lane's 690 ps, which its edge registers leave mostly unused. Flat timing of the whole hierarchy checks both
splits. In shift the lane keeps the same shares of the 10 ns period, and the top gives each port 2.0 ns.

Clock trees
-----------

The clock targets are listed below. Insertion delay counts from the pin named in the last column.

==============================  ========  ==========  ====================================
Tree                            Skew      Insertion   Counted from
==============================  ========  ==========  ====================================
core_clk, top and lanes         100 ps    595 ps      top core_clk pin
tx_clk, top and lanes           100 ps    595 ps      top tx_clk pin
rx_clk<k>, lane k               80 ps     350 ps      lane rx_clk pin
core_clk inside a lane          none      250 ps      lane core_clk pin
Port registers (all clocks)     30 ps     none        mean arrival at the port registers
==============================  ========  ==========  ====================================

The core tree of a lane takes at most 250 ps of the 595 ps, which leaves 345 ps for the top's trunk. The farthest lane
core_clk pins are lane 4's, about 330 um from the inner corner along the channels, and lane 7's, about 320 um away. At
about 0.49 ps per um of repeated wire, the trunk reaches lane 4 in about 160 ps. The trunk to nearer lanes is padded,
so that all core_clk sinks lie within the 100 ps skew. The tx_clk trunk runs about 420 um from the die's southwest
corner to lane 4 and has the same budget.

The trees were measured flat at SS on the extracted layouts of lane run 12 and top run 26 (``make clock-report``),
from the pins named above to every register, as given in the next table.

==============================  ================  ==========  ==========
Tree                            Latency           Skew        Insertion
==============================  ================  ==========  ==========
core_clk, 32,344 registers      354 to 406 ps     52 ps       406 ps
tx_clk, 1,529 registers         430 to 470 ps     41 ps       470 ps
rx_clk<k>, 2,212 registers      155 to 179 ps     13 ps       179 ps
==============================  ================  ==========  ==========

The lanes' core_clk registers lie at 373 to 396 ps and the top's own at 354 to 406 ps, so the lane-to-top buses see
no systematic offset between the levels.

The top's tree is built by the tree builder with a 100 ps skew bound, after which the memory clock pins hang on
buffers of their leaf's size beside the register tree, and the tree is evened out once more with the lanes' own
insertion counted (top run 19). The lane's trees are built from LVT buffers, and its core tree takes about 179 ps
of the 595 ps (lane run 12).

The registers that sample oduc_rx_ready are ordinary sinks of the core tree. No clock pin carries a delay element
that serves setup.

Static IR drop and power
------------------------

The static drop on each rail may reach 3% of the supply, split as 1% inside the lane and 2% in the top, because the
drops of the two levels add. At the typical supply of 0.70 V, where the drop is judged, that is 7 mV in the lane and
14 mV in the top.

The requirements fix the macro power used for the drop, as given in the next table. A drop computed with these figures
is an estimate, because the macros have typical views only.

====================  =====  ============  ==========
Macro                 Count  Each          Total
====================  =====  ============  ==========
fakeregfile_128x64    16     4 mW          64 mW
fakeram7_64x256       1      3 mW          3 mW
fakeram7_256x32       2      1 mW          2 mW
====================  =====  ============  ==========

The 69 mW of macro power is all in the corner, which makes the corner the densest load on the grid of the top.

Channel capacity along the south leg
------------------------------------

The receive and register buses of lanes 0 to 4 must reach the corner along the south leg. Each lane sends 131 receive
signals (sys_rx_data, sys_rx_valid, sys_rx_sof, sys_rx_inframe) and 47 register port signals, which is 178 signals per
lane and 890 at the corner's east edge.

The horizontal tracks across the leg are counted from the kit's track grid (6 M2 tracks clear of the rails per 270 nm
row, M4 at 48 nm and M6 at 64 nm). M2 in the channels also carries the pins of the repeaters and registers placed
there, so only half of it is counted. The top's M6 straps take about 14% of M6 in the channels, and the lane's M6
straps about 7% of the M6 band. The result is given in the next table.

=====================================  =========  ==========  ==========  ==========  ==========
Region                                 Width      M2          M4          M6          Counted
=====================================  =========  ==========  ==========  ==========  ==========
Inner channel                          11.84 um   263         246         184         535
Outer channel                          10.03 um   222         209         156         454
M6 band over a lane (70% of 72.36 um)  50.65 um   none        none        791         736
Total                                                                                 1,725
=====================================  =========  ==========  ==========  ==========  ==========

The 890 signals use 52% of the 1,725 counted tracks at the corner's east edge, and the 712 signals of lanes 1 to 4 use
41% over lane 0. In the west leg, the channels between lanes carry the 260 line signals of the lane above and the 134
transmit and scan signals of the lane below. The 543 counted tracks of an 11.98 um channel and the 736 of the M6 band
below give 31%.

The channel below lane 5 has the corner's top tier below it instead of an M6 band, and it also takes part of the ODUCn
receive bus on its way to the west notch edge, so the track count does not cover it. The global route of top run 10
left 608 of its 3,958 overflow in the south leg, 2,023 in the corner and 1,327 in the west leg, most of it east of the
corner's top tier, where the receive bus turns into that channel. These figures rest on lane views and are estimates.

Cells, threshold voltage and utilization
----------------------------------------

The plan sized a lane at 22,000 cells and the top's own logic at 16,000. The RTL came out smaller in the lane and
larger in the top, and the figures below replace the plan's. Nothing was padded or cut to meet either.

EB_DEPTH is the sizing parameter of the lane. Its synthesized size at each allowed depth is given in the next table
(slow corner, registers kept, before the scan swap). The figures at depths 6 to 10 predate the masking of the level
views across a reset, which added 29 cells at depth 12.

========  ========  ==========  ==========
EB_DEPTH  Cells     Registers   Area um2
========  ========  ==========  ==========
6         9,886     3,876       1,704.3
8         10,633    4,396       1,891.9
10        11,681    4,935       2,105.0
12        12,410    5,455       2,285.7
========  ========  ==========  ==========

Each entry adds about 420 cells and 260 registers to a lane (both buffers). Depth 12 is the allowed depth nearest the
planned lane size, so the lane is built at depth 12.

The lane outline follows from 58% placement utilization. With scan flops and taps the netlist takes 2,714 um2 at the
floorplan, so the core must be at least 4,679 um2. At an aspect of 10 to 11 and on whole rows and sites that is 266
rows of 1,207 sites, a core of 65.178 x 71.82 um, and one row and ten sites of margin give the outline of 66.258 x
72.36 um. Global placement holds 58.3% of the outline (top run 09). The routed lane holds 15,406 cells at 64.6%, after
scan, clock tree, repair, 240 spare cells and 615 hold cells, 492 of them on the receive inputs (lane run 15).

The top's own logic synthesizes to 23,671 cells, besides the eight lanes and 19 macros. It includes the registers on
the 2,048-bit interface to the lanes. The routed top holds 40,837 cells (top run 36), of which 454 are spare cells
and 6,750 are hold cells.

The block holds 8 x 15,406 + 40,837 = 164,085 cells, against the planned 192,000. The difference is repair that the
earlier layouts carried and these do not need, above all hold buffers (section 7.7); no logic was cut.

At most 28% of the cells may be SLVT, and LVT is unrestricted. The routed block has 5.6% SLVT cells
(``make vt-share``, lane run 15 and top run 36; release 1.0 had 1.2%). The channels of the top are at most 12 um wide.

Overhead engine load
--------------------

The engine must answer each tx_need within one transmit frame (1,308 core cycles), or the lane sends the bytes it
holds and sets tx_late. Counted from the access sequence, a lane register access takes 10 core cycles from one request
to the next, a memory read 7 and a read-modify-write 8. The service of one lane is given in the next table.

=====================  ==================================================================  ======
Service                Accesses                                                            Cycles
=====================  ==================================================================  ======
Receive alone          status, two reads, candidate and extract writes, acknowledge        57
Transmit alone         status, MFAS, trace and insert reads, two writes, acknowledge       65
Both in one visit      all of the above with one status read and one acknowledge           101
=====================  ==================================================================  ======

With both sides served apart, eight lanes take 8 x 122 = 976 cycles a frame, which is 75% of the engine's time. APB
accesses take turns with the engine, and at the APB rate (one access in about 80 ns) they add at most about 11%. The
copy and check of a newly accepted trace adds 58 cycles for that lane. The engine therefore keeps up in steady
operation. The margin is thinnest in a frame in which several lanes accept a new trace under heavy APB traffic, and
tx_late records any miss.

Receive output stage
--------------------

A read is decided in cycle t from registered state alone: the lane flags and the committed count of that cycle. At
the end of cycle t it loads the read enable and address registers beside each macro pair and adds one to the
committed count. The macro reads in cycle t+1, its data is written into an output entry at the end of cycle t+2, and
the word is at the port in cycle t+3. A word delivered in cycle t (oduc_rx_valid and oduc_rx_ready both high) is
taken off the committed count at the end of that cycle, so the next read that its entry allows is decided in cycle
t+1 at the earliest, and its word reaches the port in cycle t+4.

The committed count is the number of words read but not yet delivered, in flight or in the ring. With oduc_rx_ready
high in every cycle the count stands at three before each read: the reads of the two cycles before, still in flight,
and the word at the port. A fourth entry covers the cycle in which the delivery is not yet counted, so a read is
issued in every cycle and the output moves one word a cycle. With three entries the output would move three words in
four cycles, 75% against the line's 73.1%, which leaves almost no margin to empty the deskew ring after a stall.

Reads stop while the count is four, so the ring never holds more than four words and a word is never written into
the entry at the read slot while it waits. After oduc_rx_ready has been low long enough for the ring to fill, the
four words it holds cover the four cycles until the first new read reaches the port, so the output continues without
a gap. The first word of an alignment reaches the port three cycles after the first read. When alignment ends, the
reads in flight and the words in the ring, at most four, are still delivered.

A core reset reaches the deskew through its synchronizer and the reset pipeline (section 5.2), so oduc_rx_valid falls
up to six core cycles after core_rst_n falls. It then clears both slots to entry 0, both counts to zero, oduc_rx_valid and the two in-flight flags, so no
read from before the reset can land after it, and the word held at the port is dropped.

The registers that sample oduc_rx_ready are listed below.

================================  =====  ==============================================
Register                          Bits   Next value depends on
================================  =====  ==============================================
read slot, one copy per lane      4      delivery
read slot of the sof flags        4      delivery
ring count                        3      delivery and the write of an arriving word
oduc_rx_valid                     1      delivery and the write of an arriving word
committed count                   3      delivery and the read enable
================================  =====  ==============================================

That is 43 registers. The slots are one-hot. Each lane's copy of the read slot drives that lane's 128 four-way
selects, which lie beside the ODUCn receive pins at the inner corner, as the output registers did. The port path
after it is a select buffer tree of 32 loads a bit of the slot, one select and the wire to the pin. At about 60 ps
for the tree, 30 ps for the select and up to 150 ps for 300 um of wire, it fits the 462 ps inside the block.

A write that would overrun the deskew ring is dropped, so a macro never reads and writes one address in the same
cycle. The overrun still ends alignment, and the words in flight are read from addresses that no write has touched.

Engineering change orders
=========================

The released design's RTL and flow scripts are not edited for a change, so make always rebuilds the released
databases. An engineering change order (ECO) is a round of edits on a copy of the routed database of either level.
Each ECO is a folder eco/NAME that contains the files below.

=====================  ==================================================================================
File                   Content
=====================  ==================================================================================
rtl.patch              RTL and bench changes, applied with patch -p1 to a copy under build/eco/NAME/rtl
ohp_lane.edits         edits of the lane partition
hochtor_ohp.edits      edits of the top
=====================  ==================================================================================

An edit list holds one edit a line, written as a Tcl list. The whole list is checked against the database before the
first edit. An unknown instance, pin, net or master, a supply pin, or a new cell in a metal-only round stops the round,
and nothing is written. The edits are listed below.

===================================  ====================================================================
Edit                                 Effect
===================================  ====================================================================
net NAME                             creates a net
connect INSTANCE PIN NET             moves the pin onto the net
disconnect INSTANCE PIN              leaves the pin open
reroute NET                          routes the net anew, with its pins unchanged
cell MASTER NAME X Y {PIN NET ...}   places a new cell near X, Y (in um), functional round only
===================================  ====================================================================

Rounds
------

The metal-only round connects spare cells (section 7). It reads the copied database, its constraints and the flow's
parasitics at the slow and fast corners, and then removes the fillers. The edits are applied inside an incremental
global route. Only the touched nets lose their wires, and the router then routes them in detail. The fillers are
placed again and the supply connections applied before the database, DEF, netlist and parasitics are written. The
flow's GDS merge then streams the DEF, at the top with the lane's GDS. Spare cells and their tie nets are dont_touch,
so the round clears that flag only while a pin changes.

The functional round adds cells. Every released cell is locked while the placer legalizes the new ones, and then gets
back its own status. Routing and output are those of the metal-only round.

The make targets are listed below. ECO names the folder (default none), and ECO_ROUND chooses metal or functional.

====================================  ==========================================================================
Target                                Step
====================================  ==========================================================================
eco-lane, eco-top                     copy of the released 6_final files, patched RTL copy, round, GDS merge
eco-lane-diff, eco-top-diff           netlist, DEF sections, parasitics and GDS compared with the release
eco-signoff-lane, eco-signoff-top     sign-off of the ECO's layout
====================================  ==========================================================================

Sign-off of an ECO
------------------

signoff/ohp_lane_eco.toml and signoff/hochtor_ohp_eco.toml contain the locked limits and checks of their level, read
the ECO's results and keep the level's name, so a run is held to the release's figures in runs/signoff.csv. Their
[frozen] table starts from the copy of the released DEF. It keeps ports, pins, pin order, outline, placement, base
layers and clock tree, and every routing layer (M1 to M6 in the lane, M1 to M7 at the top). Every pin of ASAP7 is on
M1, so each pin that an ECO connects changes M1 vias. A real ECO therefore lists its touched nets, its new cells and the
fillers beside them under except, and a functional ECO also drops base_layers from keep. A functional ECO also needs a
design description that names the patched RTL copy and its new synthesized netlist, which the configurations do not
yet have.

Null ECO
--------

The null ECO (eco/none) gives back the release. ``make signoff`` applied it with the metal-only round to both levels
of release 1.0 (lane run 12, top run 26) in a clean clone of commit aedf76b, and the functional round was run once on
lane run 11 and top run 22. The results below compare each output with the release, with tool and date lines removed.

=====  ==========  =======  ====================  ===========  ====  ===============================================
Level  Round       Netlist  DEF, every section    Parasitics   GDS   Sign-off
=====  ==========  =======  ====================  ===========  ====  ===============================================
lane   metal       same     same                  same         same  SIGNOFF PASS with the release bars, frozen 13 of
                                                                     13 and record 23 of 23 judged
lane   functional  same     same                  same         same  not run
top    metal       same     same                  same         same  SIGNOFF PASS with the release bars, frozen 14 of
                                                                     14 and record 23 of 23 judged
top    functional  same     same                  same         same  not run
=====  ==========  =======  ====================  ===========  ====  ===============================================

Verification
============

A Python reference model gives the expected overhead, defects, counters and words. The self-checking testbench drives
the top from this specification and runs in the simulator and in Verilator. Its runs are listed below.

=====================  =============================================================================================
Run                    Checks
=====================  =============================================================================================
workload               all lanes at line rate, receive clocks at independent phases with one ppm offset, tx_clk at
                       another, 120 ns of skew, throughput and dropped words
lane_reset_lead        a leading lane reset alone at 120 ns of skew, then oduc_rx_ready stalls: low in one of the
                       first 8 cycles of an alignment, for 2 to 40 cycles after full rate (alignment must hold up to
                       35), toggling, every third cycle and random, with every word checked in order, alignment
                       ending only past the deficit, ALIGN_CNT against the alignments seen and full rate afterwards
bring_up               lanes brought up one at a time, the last one leading, then every lane's receive write side
                       released just before its core side, and core resets of three cycles in traffic with the
                       receive clocks at the line rate, at 4.0 ns and at 2.5 ns, with no word from before a reset at
                       the ODUCn port and no receive overflow or BIP-8 error afterwards
tx_reset_phase         transmit reset released at varied phases, buffer level of each lane, then core resets
                       released at 8 phases to tx_clk with the shortest tx_rst_n pulse after them, and that pulse in
                       traffic at 32 phases with the last slots before it unused, every lane sending the same
                       transfer in each cycle and no word from before the reset on the line
tx_idle                idle ODUCn transmit source for short and long gaps, fill words and buffer levels
reset_each             each reset alone in mid-traffic, an access in the first cycle after it ends, then a core
                       reset with oduc_rx_ready stalling and a word held at the port, oduc_rx_valid low within six
                       core cycles and a refused write in the first APB cycle after the reset
line_silent            valid low and rx_clk stopped on one lane, LOS and realignment, then every rx_clk stopped for
                       20 ns and 200 ns and back at 4.0 ns before its rate, with every word checked at the ODUCn
                       port, and core_clk stopped and slow, flagged by rx_overflow and recovered by a core reset
mfas_takeover          framer starting at a nonzero MFAS, sent MFAS and PSI position
ais_lck                AIS and LCK substitution
bip_fas_errors         BIP-8 and FAS errors, BEI and BIAE, then BDI and IAE in 5 frames in a row and BIAE in 3
                       on seven lanes, with RX_STATUS read in each frame, so that dBDI, dIAE and dBIAE must set in
                       exactly the 5th or 3rd frame with the bit and clear in the 5th or 3rd frame without it
trace_tim              trace acceptance and TIM
gcc0_apb               GCC0 rings and APB errors
apb_core_reset_replay  core resets under one core cycle to 20 cycles after a write with an odd and an even count of
                       requests, no write served without an APB access and LOF_FRAMES reading its reset value
apb_core_reset_access  a core reset 3 to 17 core cycles into a LANE_CTRL write and an RX_STATUS read, at nine phases
                       to apb_clk, refusals only inside the window of section 7.1 of the interface specification,
                       LANE_CTRL at its reset value and the next read of ID right
apb_short_reset        apb_rst_n under one apb_clk cycle in the last wait cycles of a write and of a read, then a
                       read of ID at once, with apb_pready never ending it with the abandoned response
bip_short_frame        frames of one and two words between framer frame starts, with the BIP-8 of the frame two
                       earlier in byte 8 on every lane
tx_alarm_short_reset   core resets of 110 ps, 1.33 ns and about 5 core cycles in traffic, with tx_underflow, tx_loss
                       and the interrupt low in every lane and the line restarting
apb_reset_read_once    apb_rst_n under one apb_clk cycle and of four and five cycles, with a read of a lane's
                       RX_FRAME_CNT set up at the first or second edge after the fall and held through the reset, on
                       eight lanes at eight phases, each value against the frames sent since the previous read
=====================  =============================================================================================

The testbench observes only the ports and the registers. Every word delivered at oduc_rx_data is compared, lane by
lane and in order, with the words sent on the line, and every word at line_tx with the words taken at the ODUCn
transmit port.

The workload prints the figures rx_words_pct and tx_words_pct (words per lane per core cycle, in percent, from
alignment onward), which must reach 73.0, and dropped_words, which must be 0.

All eighteen runs pass at EB_DEPTH 12, 6 and 8 in Verilator, a step of the project's continuous integration. The
sign-off bench check takes twelve runs at most and runs the first twelve at depth 12, where the workload gave 73.121
on receive, 73.101 on transmit and no dropped words. The other depths stay outside sign-off, because its mutant
check reads the RTL without an extra bench's macro definitions. On the RTL of release 1.2, the twelve runs catch 30
of 30 mutants and 20 of 20 in control logic at the lane and 29 of 30 and 19 of 20 at the top (whole sign-off runs at
commits ``4315681`` and ``aeab7ce``), against bars of 85% and 70%. The top's sign-off also plants an inverted
end-of-count compare in the persistence counter, which bip_fas_errors must catch. The top's tx_idle run aligns the lanes again, with lane 5 and then
lane 2 as the latest lane, until that lane's age, worked out from the first ODUCn sof after the alignment, has bit 2
set, so that its age-spread check catches that bit lost at its pair's minimum at every seed.

A unit testbench of the elastic buffer alone (``tb/unit``) resets each side alone and in pairs at 16 clock phases,
stops the write clock and restarts it at 4.0 ns or at its rate, in the receive and the transmit configuration at
depths 12 and 6, and checks that every word read was written after the last reset, in order and once.

Beside the sign-off command, the project checks the routed layouts with its own scripts, listed below.

=======================  =========================================================================================
Check                    What it shows
=======================  =========================================================================================
Scan shift               a random stream shifted through every chain of the routed lane (3 chains) and top (27
                         chains, lanes included) in shift mode, every bit compared
Four-state check         no one-bit control output of the top or the lane is unknown after reset, on the RTL and
                         on the routed netlists, whose flops start unknown
Flat timing              setup and hold of the whole hierarchy, both netlists with each lane copy's parasitics,
                         both modes at SS and FF, and at least 100 ps of setup from oduc_rx_ready at SS
Clock report             skew and insertion of core_clk and tx_clk from the block pin and of each rx_clk from its
                         lane pin, to every register (section 8.5)
Gray bus report          delay and spread of every Gray pointer bus in the lane at SS and FF (section 5.3)
SLVT share               the share of SLVT cells over the lanes and the top (section 8.8)
Floorplan check          utilization, channel widths, keep-outs, pin sides, macro orientation, chains and layers
=======================  =========================================================================================

Each of these scripts was seen to fail on a bad input: the scan shift, four-state, flat timing, clock, SLVT and
floorplan checks in their tests, and the Gray bus report on a layout copy with one pointer source flop moved to the far
corner of the lane (lane run 03). The clock report's insertion check passed a tree over its limit until release 1.2,
since it took the largest latency of the tree's last part; it failed on the tx_clk tree of top run 42 once fixed. The
flat timing's check of oduc_rx_ready failed with a bar of 1,000 ps on the same layout.
