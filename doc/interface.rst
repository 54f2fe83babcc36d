.. ============================================================================
.. interface.rst : ports, registers and memories of hochtor-ohp
.. ============================================================================

=====================================
hochtor-ohp interface specification
=====================================

.. sectnum::
   :suffix: .

Ports
=====

Top ports
---------

The ports of hochtor_ohp are listed below. Budgets are external delays counted from the mean clock arrival at the port
registers (the specification, section 8.4). The receive ports have no port register in the top, so their budget counts
from the rx_clk<k> pin. Lane k's line ports and clocks repeat for k = 0 to 7.

======================  =====  ====  ============  ==========  ==========================================================
Port                    Width  Dir   Clock         Budget      Description
======================  =====  ====  ============  ==========  ==========================================================
core_clk                1      in                              core clock, 1.125 GHz
core_rst_n              1      in    async                     core reset, active low
rx_clk<k>               1      in                              recovered receive clock of lane k, 822.3 MHz +/-20 ppm
rx_rst_n<k>             1      in    async                     receive reset of lane k, active low
tx_clk                  1      in                              line transmit clock, 822.3 MHz
tx_rst_n                1      in    async                     transmit reset, active low
apb_clk                 1      in                              APB clock, 100 MHz
apb_rst_n               1      in    async                     APB reset, active low
line_rx<k>_data         128    in    rx_clk<k>     550 ps      line word of lane k, byte 0 in bits 127 to 120
line_rx<k>_valid        1      in    rx_clk<k>     550 ps      line word valid
line_tx<k>_data         128    out   tx_clk        490 ps      line word of lane k
line_tx<k>_valid        1      out   tx_clk        490 ps      line word valid
oduc_rx_data            1024   out   core_clk      400 ps      aligned receive word, lane k in bits 128k+127 to 128k
oduc_rx_valid           1      out   core_clk      400 ps      receive word valid
oduc_rx_sof             1      out   core_clk      400 ps      receive word is word 0 of a frame
oduc_rx_ready           1      in    core_clk      445 ps      framer takes the receive word
oduc_tx_data            1024   in    core_clk      445 ps      transmit word, lane k in bits 128k+127 to 128k
oduc_tx_valid           1      in    core_clk      445 ps      transmit word valid
oduc_tx_sof             1      in    core_clk      445 ps      transmit word is word 0 of a frame
oduc_tx_ready           1      out   core_clk      400 ps      block takes a transmit word in this cycle
apb_psel                1      in    apb_clk       4.0 ns      APB select
apb_penable             1      in    apb_clk       4.0 ns      APB enable
apb_pwrite              1      in    apb_clk       4.0 ns      APB write
apb_paddr               16     in    apb_clk       4.0 ns      byte address
apb_pwdata              32     in    apb_clk       4.0 ns      write data
apb_pstrb               4      in    apb_clk       4.0 ns      write byte strobes
apb_pprot               3      in    apb_clk       4.0 ns      protection type, ignored
apb_prdata              32     out   apb_clk       4.0 ns      read data
apb_pready              1      out   apb_clk       4.0 ns      transfer done
apb_pslverr             1      out   apb_clk       4.0 ns      transfer error
irq                     1      out   apb_clk       4.0 ns      interrupt, active high, level
scan_en                 1      in    static                    scan enable, also the test enable of every clock gate
test_mode               1      in    static                    test mode, bypasses the reset synchronizers
scan_in                 27     in    chain clock   200 ps      scan chain inputs, 2.0 ns in shift
scan_out                27     out   chain clock   200 ps      scan chain outputs, 2.0 ns in shift
VDD                     1                                      power, 0.70 V typical, M7 straps at a pitch of 10.8 um
VSS                     1                                      ground, M7 straps between the VDD straps
======================  =====  ====  ============  ==========  ==========================================================

Lane ports
----------

The ports of ohp_lane are listed below. The lane registers all ports at its edge except the clocks and the
asynchronous rx_rst_n. The system and register ports face north and the line ports south.

======================  =====  ====  ============  ==========  ==========================================================
Port                    Width  Dir   Clock         Budget      Description
======================  =====  ====  ============  ==========  ==========================================================
core_clk                1      in                              core clock
core_srst_n             1      in    core_clk      489 ps      core reset, synchronous, active low
rx_clk                  1      in                              receive clock
rx_rst_n                1      in    async                     receive reset, synchronized inside the lane
tx_clk                  1      in                              transmit clock
tx_srst_n               1      in    tx_clk        669 ps      transmit reset, synchronous, active low
line_rx_data            128    in    rx_clk        600 ps      line word (budget from the rx_clk pin)
line_rx_valid           1      in    rx_clk        600 ps      line word valid (budget from the rx_clk pin)
line_tx_data            128    out   tx_clk        490 ps      line word
line_tx_valid           1      out   tx_clk        490 ps      line word valid
sys_rx_data             128    out   core_clk      489 ps      aligned receive word
sys_rx_valid            1      out   core_clk      489 ps      receive word valid
sys_rx_sof              1      out   core_clk      489 ps      receive word is word 0 of a frame
sys_rx_inframe          1      out   core_clk      489 ps      lane in frame on the core side
sys_tx_data             128    in    core_clk      489 ps      transmit word
sys_tx_valid            1      in    core_clk      489 ps      transmit word valid
sys_tx_sof              1      in    core_clk      489 ps      transmit word is word 0 of a frame
reg_req                 1      in    core_clk      489 ps      register request, one-cycle pulse
reg_write               1      in    core_clk      489 ps      request is a write
reg_addr                10     in    core_clk      489 ps      byte offset in the lane window
reg_wdata               16     in    core_clk      489 ps      write data
reg_ack                 1      out   core_clk      489 ps      request done, one-cycle pulse
reg_rdata               16     out   core_clk      489 ps      read data, valid with reg_ack
reg_irq                 1      out   core_clk      489 ps      lane interrupt
oh_req                  1      out   core_clk      489 ps      overhead exchange wanted (rx_ready or tx_need)
scan_en                 1      in    static                    scan enable
test_mode               1      in    static                    test mode
scan_in                 3      in    chain clock   55%         scan chain inputs, chain j on the clock of lane chain j
scan_out                3      out   chain clock   55%         scan chain outputs
VDD                     1                                      power, M6 straps
VSS                     1                                      ground, M6 straps
======================  =====  ====  ============  ==========  ==========================================================

Word transfers
==============

Line ports
----------

A line word is taken in each rx_clk cycle in which line_rx<k>_valid is high. The line does not wait for the block. On
transmit, line_tx<k>_valid is high in each tx_clk cycle from the lane's first buffer read until the next transmit
or core reset, unless an underflow has stopped it.

ODUCn receive
-------------

A word moves to the framer in each core cycle in which oduc_rx_valid and oduc_rx_ready are both high. While
oduc_rx_valid is high and oduc_rx_ready is low, oduc_rx_data, oduc_rx_valid and oduc_rx_sof hold. The first word after
an alignment is word 0 of a frame on all lanes, with oduc_rx_sof high. When alignment ends, the words already in the
output stage or in flight (at most four) are still delivered and then oduc_rx_valid stays low until the next
alignment. Alignment holds while the words that oduc_rx_ready has held back, counted against the line rate, stay
below 26 a lane, which is 35 core cycles of ready low after full rate (the specification, section 8.3). Beyond that
alignment can end.

A core reset ends the hold. oduc_rx_valid falls within six core cycles after core_rst_n falls (two synchronizer stages,
the three stages of the reset pipeline and the register itself), a word may move until then, and the word held at the
port is dropped. oduc_rx_ready is not sampled while the deskew is in reset.

ODUCn transmit
--------------

A word moves into the block in each core cycle in which oduc_tx_valid and oduc_tx_ready are both high. oduc_tx_ready
is high while the block has a transfer slot pending, and oduc_tx_valid in a cycle with oduc_tx_ready low is ignored.
The framer marks word 0 of each frame with oduc_tx_sof and places the frame's MFAS in byte 6 of word 0 of each lane.

Slots arrive at the line rate. A pending slot is kept for one more slot. When the framer has left two slots unused and
a third arrives, the oldest one is filled with an all-ones word to all lanes, and TX_FILL_CNT and ALARM.tx_fill record
it. The fill word enters the lanes' frame count like any other word, so a framer that stops for longer than this moves
its next sof out of place on the line. The lanes then raise tx_sof_misplaced and realign to it.

APB
===

Transfers
---------

The APB port follows APB4. Every access has a setup cycle (apb_psel high, apb_penable low) and an access phase that
lasts until apb_pready is high. apb_prdata and apb_pslverr are valid in the cycle with apb_pready high. Each access
crosses to core_clk and back by handshake, so the access phase has wait states. An access refused because the core
side is in reset ends in its first access cycle. apb_pprot is ignored.

The slave takes an access in its setup cycle, the first cycle of apb_psel after the previous access has ended, and
relies on the master to hold every signal until apb_pready. Its request leaves for the core side two apb_clk edges
after the setup cycle ends. An access that the master leaves earlier (apb_psel or apb_penable low) is dropped without
apb_pready, so its response never ends a later access.

The access ends with apb_pslverr high, and with no effect, in the cases below.

- The address is unmapped.
- A write is made to the accepted, candidate or extract memory rows.
- A write into a lane window has apb_pstrb[1:0] other than 2'b11, at any offset.
- The APB side sees the core side in reset when it takes the access.

An access in flight when a core reset starts also ends with apb_pslverr high, unless its response reached the APB side
before the reset did, and a memory write in flight may complete (section 7.1).

Each error also sets ALARM.apb_error, except one caused by a core reset. A write to a read-only or clear-on-read
register is ignored without error. apb_pstrb is honoured on the top registers and on the memories, which apply it by
read-modify-write. Lane registers are 16 bits wide in bits 15 to 0 of the APB word, bits 31 to 16 read as 0, and
apb_pstrb is ignored on lane register reads.

Address map
-----------

The 64 KB address map is divided as follows.

=================  ==============  ==========================================================================
Range              Size            Contents
=================  ==============  ==========================================================================
0x0000 to 0x0FFF   4 KB            top registers
0x1000 + 0x1000k   1 KB            lane k's register window, k = 0 to 7
0x9000 to 0x97FF   2 KB            trace memory
0xA000 to 0xA3FF   1 KB            GCC0 extract memory
0xB000 to 0xB3FF   1 KB            GCC0 insert memory
=================  ==============  ==========================================================================

All other addresses are unmapped. This includes the top offsets 0x0028 to 0x00FF and 0x0180 to 0x0FFF, and the upper 3
KB of each lane's 4 KB slot. Inside a lane window an offset with no register reads as 0 and ignores writes.

Interrupt
---------

irq is a level on apb_clk. It is high while any bit of the top ALARM is set together with its IRQ_ENABLE bit, or while
any lane's reg_irq is high. Writing 1 to the ALARM bits that caused it clears it.

Top registers
=============

The top registers are 32 bits wide at 4-byte offsets. The access types are RO (read only), RW (read and write), RW1C
(a bit is cleared by writing 1), WO (write only, reads as 0) and RC (a read returns the value and clears it). The map
is given in the next table.

==================  =============  =======  ===========  ===============================================================
Offset              Name           Access   Reset        Bits
==================  =============  =======  ===========  ===============================================================
0x0000              ID             RO       0x4F480100   identifier
0x0004              CTRL           RW       0x00000001   [0] align_enable, [1] tim_enable, [8] realign (write 1, clears
                                                         itself)
0x0008              STATUS         RO       0            [0] aligned, [15:8] lane k in frame (sys_rx_inframe), [23:16]
                                                         TIM of lane k
0x000C              ALARM          RW1C     0            [0] align_lost, [1] tx_fill, [2] gcc0_rx_overrun (any lane), [3]
                                                         gcc0_tx_underrun (any lane), [4] apb_error, [15:8] accepted
                                                         trace of lane k changed, [23:16] TIM of lane k raised
0x0010              IRQ_ENABLE     RW       0            same bits as ALARM
0x0014              LANE_IRQ       RO       0            [7:0] reg_irq of lane k
0x0018              TX_FILL_CNT    RC       0            slots filled with the all-ones word, 32-bit saturating
0x001C              ALIGN_CNT      RC       0            alignments taken, 32-bit saturating
0x0020              DESKEW_STATUS  RO       0            [7:0] words held in lane 0's deskew ring, [15:8] largest age
                                                         spread between lanes at the last alignment
0x0024              GCC0_CTRL      RW       0            [7:0] extract enable of lane k, [15:8] insert enable of lane k
0x0100 + 0x10k      GCC0_RX_WR     RO       0            [6:0] extract ring write count of lane k
0x0104 + 0x10k      GCC0_RX_RD     RW       0            [6:0] extract ring read count of lane k
0x0108 + 0x10k      GCC0_TX_WR     RW       0            [6:0] insert ring write count of lane k
0x010C + 0x10k      GCC0_TX_RD     RO       0            [6:0] insert ring read count of lane k
==================  =============  =======  ===========  ===============================================================

Unlisted bits read as 0 and ignore writes. CTRL bits 0 and 1 are written with apb_pstrb[0] and CTRL.realign with
apb_pstrb[1]. A ring count is written with apb_pstrb[0]. ALARM.align_lost is set when alignment ends on a fault (a
lane out of frame, a frame start out of step or a ring overrun), not when software ends it. A read of TX_FILL_CNT or
ALIGN_CNT in the cycle of an increment returns the old value and leaves the counter at 1.

A lane's TIM bit in STATUS is high while CTRL.tim_enable is set, a trace has been accepted for the lane, and the
accepted trace differs from the expected trace. ALARM bits 23 to 16 are set when a TIM bit rises. ALARM bits 15 to 8
are set when an acceptance writes a trace that differs from the lane's previous accepted trace, and at the first
acceptance after a core reset. DESKEW_STATUS bits 7 to 0 are 0 while the block is not aligned.

Lane registers
==============

Register port
-------------

The top reaches each lane's registers over its register port on core_clk. reg_req is a one-cycle pulse with reg_write,
reg_addr and reg_wdata valid in the same cycle. The requester makes one request at a time and waits for reg_ack.
reg_ack is a one-cycle pulse 3 core cycles after the cycle in which reg_req was high at the lane's port, with
reg_rdata valid in the same cycle (0 for a write). reg_addr is the byte offset in the lane's 1 KB window, and
reg_addr[1:0] is ignored. Side effects of a request happen when it is taken. reg_irq is high while any ALARM bit is
set together with its IRQ_ENABLE bit. oh_req is high while OH_STATUS.rx_ready or OH_STATUS.tx_need is set. Both are
registered.

Register map
------------

The lane registers are 16 bits wide at 4-byte offsets in the lane window. The map is given in the next table.

========  ============  ========  ======  ==========================================================================
Offset    Name          Access    Reset   Bits
========  ============  ========  ======  ==========================================================================
0x000     LANE_INFO     RO        0x010C  [15:8] version 0x01, [7:0] EB_DEPTH (12 in this build)
0x004     LANE_CTRL     RW        0       [0] tx_ais, [1] tx_lck (tx_ais wins), [2] tx_bdi_force, [3] tx_iae_force,
                                          [4] tx_bip_invert (sent BIP-8 inverted)
0x008     RX_STATUS     RO        0x0002  [0] in_frame, [1] oof, [2] lof, [3] los, [4] dBDI, [5] dIAE, [6] dBIAE,
                                          [7] mfas_error (last frame)
0x00C     ALARM         RW1C      0       [0] oof, [1] lof, [2] los, [3] bdi, [4] iae, [5] biae, [6] bip_error,
                                          [7] mfas_error, [8] rx_overflow, [9] tx_underflow, [10]
                                          tx_sof_misplaced, [11] tx_mfas_error, [12] rx_loss, [13] tx_loss
0x010     IRQ_ENABLE    RW        0       same bits as ALARM
0x014     RX_MFAS       RO        0       [7:0] last received MFAS
0x018     TX_MFAS       RO        0       [7:0] MFAS of the last frame written to the transmit buffer
0x01C     RX_SM         RO        0       [15:8] last SM status byte, [7:0] last SM BIP-8 byte
0x020     LOF_FRAMES    RW        2580    frame periods out of frame before LOF, and in frame before it clears
0x024     TX_LEVEL      RO        0       [7:0] transmit buffer level seen from the write side, [15:8] its maximum
                                          since the last read
0x028     RX_LEVEL      RO        0       [7:0] receive buffer level seen from the read side, [15:8] its maximum
                                          since the last read
0x040     BIP_ERR_CNT   RC        0       SM BIP-8 bit errors, low half (0x044 high half)
0x048     BEI_CNT       RC        0       far-end errors from received BEI, low half (0x04C high half)
0x050     BIAE_CNT      RC        0       frames with BIAE, low half (0x054 high half)
0x058     OOF_CNT       RC        0       entries into OOF, low half (0x05C high half)
0x060     RX_FRAME_CNT  RC        0       frames received in frame, low half (0x064 high half)
0x068     TX_FRAME_CNT  RC        0       frames written to the transmit buffer, low half (0x06C high half)
0x100     OH_STATUS     RO        0       [0] rx_ready, [1] tx_need, [2] rx_overrun (sticky), [3] tx_late (sticky)
0x104     OH_RX_TTI     RO        0       [15:8] MFAS of the frame, [7:0] received SM TTI byte
0x108     OH_RX_GCC0    RO        0       [15:8] GCC0 byte 10, [7:0] GCC0 byte 11
0x10C     OH_TX_MFAS    RO        0       [7:0] MFAS of the transmit frame the pending bytes are for
0x110     OH_TX_TTI     RW        0       [7:0] TTI byte to send
0x114     OH_TX_GCC0    RW        0       [15:8] byte 10, [7:0] byte 11 to send
0x118     OH_ACK        WO        0       [0] clear rx_ready, [1] commit the transmit bytes and clear tx_need, [2]
                                          clear rx_overrun, [3] clear tx_late
========  ============  ========  ======  ==========================================================================

ALARM.rx_loss records words discarded because one side of the receive buffer was in reset. ALARM.tx_loss does the same
for the transmit buffer, and also records a restart of its read side after an overflow. ALARM.bdi, iae, biae, lof and
los are set when the defect is raised, ALARM.oof at each entry into OOF, and ALARM.bip_error for each frame with at
least one BIP-8 error. Reading TX_LEVEL or RX_LEVEL clears its maximum field, which then restarts from the current
level. TX_LEVEL sees the reads late, so it can show more than the words held and more than EB_DEPTH (the
specification, section 8.2.4). TX_LEVEL reads 0 while the transmit side is in reset and until the transmit buffer has
restarted. RX_LEVEL reads 0 in the same way across a reset of the lane's receive side. Neither level nor its maximum
can take a value from a pointer on its way back to zero.

Counters
--------

The six counters are 32 bits wide and saturate at all ones. Reading the low half copies the whole counter into a
holding register and clears the counter in the same cycle. An increment in that cycle is kept and leaves the counter
at 1 (BIP_ERR_CNT and BEI_CNT at the increment's value). Reading the high half returns the holding register's high
half, so a low read followed by a high read gives one consistent 32-bit value.

Overhead exchange
-----------------

The lane and the overhead engine exchange each frame's TTI and GCC0 bytes through the OH_* registers. On receive,
rx_ready is set when a frame's row-0 overhead has been captured into OH_RX_TTI and OH_RX_GCC0. If rx_ready is still
set when the next frame's overhead is captured, rx_overrun is set and the registers are overwritten. On transmit,
tx_need is set when the lane inserts the overhead of frame f and asks for the bytes of frame f+1, whose MFAS is in
OH_TX_MFAS. The lane inserts whatever OH_TX_TTI and OH_TX_GCC0 hold when frame f+1's overhead is inserted, so the
bytes are written first and OH_ACK[1] follows, which clears tx_need. If tx_need is still set when frame f+1's overhead
is inserted, and OH_ACK[1] does not arrive in that cycle, tx_late is set.

Memories
========

Trace memory
------------

The trace memory holds eight 256-bit rows per lane, one pair for each of the four traces of 64 bytes. Row r = 8k + 2t
+ h, where k is the lane, t the trace type and h the half. The trace types are listed below.

====  ==========  ========  ===============================================================
t     Trace       Access    Written by
====  ==========  ========  ===============================================================
0     transmit    RW        software, read by the engine for each transmit frame
1     expected    RW        software, compared with the accepted trace for TIM
2     accepted    RO        the engine, after three identical multiframes
3     candidate   RO        the engine, from the received TTI bytes
====  ==========  ========  ===============================================================

Trace byte j lies in half h = j / 32 at row bits 8(j mod 32)+7 to 8(j mod 32). A row is read over APB as eight 32-bit
words, and word w = addr[4:2] holds row bits 32w+31 to 32w. The byte's APB address is therefore 0x9000 + 32r + 4((j
mod 32) / 4), in bits 8(j mod 4)+7 to 8(j mod 4) of the word. The transmit TTI byte of the frame with MFAS m is
transmit trace byte m mod 64, and the received TTI byte of a frame with MFAS m is written to candidate byte m mod 64.

GCC0 memories
-------------

The extract and insert memories each hold a ring of 64 entries of 16 bits per lane. Entry e of lane k is in word 32k +
e/2 (APB address 0xA000 or 0xB000 + 128k + 4(e/2)), in bits 15 to 0 for an even e and bits 31 to 16 for an odd e. An
entry holds {byte 10, byte 11}. The extract memory is read only over APB and the insert memory is read and write.

The engine writes an extract entry and reads an insert entry once per frame of the lane. Each ring has a write count
and a read count of 7 bits, which count modulo 128 and address entry count mod 64. The ring is empty when the counts
are equal and full when the write count is 64 ahead of the read count.

On receive, with extraction enabled for the lane, the engine writes each frame's GCC0 bytes to the extract entry at
the write count and advances GCC0_RX_WR. Software reads entries and advances GCC0_RX_RD. When the ring is full, the
frame's bytes are dropped and ALARM.gcc0_rx_overrun is set. With extraction disabled, nothing is written and the
counts do not move.

On transmit, with insertion enabled for the lane, software writes entries and advances GCC0_TX_WR. For each frame the
engine reads the entry at GCC0_TX_RD, sends it and advances GCC0_TX_RD. When the ring is empty, the lane is sent
0x0000 and ALARM.gcc0_tx_underrun is set. With insertion disabled, the lane is sent 0x0000 and the counts do not move.

Common resources and ordering
=============================

Requests that can meet on one address or resource are listed below with their outcome.

========================================  ==============================================================================
Case                                      Outcome
========================================  ==============================================================================
APB and engine on one lane port           Served one at a time, each to completion. When both wait they take turns,
                                          otherwise the order is free.
APB and engine on one memory              Served one at a time. A memory write is one read-modify-write, which
                                          completes before the other requester's access starts.
APB write and engine read of one          The engine reads the row as it stood before or after the write, never a mix
transmit trace row                        of the two.
APB read of a candidate or accepted       Returns the row before or after the engine's write, never a mix.
row during an engine write
APB write of an expected row during       The comparison in progress uses the row before or after the write. The write
TIM evaluation                            starts a new comparison for that lane, so TIM then follows the new row.
Extract ring full                         The frame's bytes are dropped, counts unchanged, ALARM.gcc0_rx_overrun set.
Insert ring empty                         0x0000 sent, counts unchanged, ALARM.gcc0_tx_underrun set.
APB write of a ring count while the       The engine tests full or empty once per frame with the counts as they stand
engine serves that lane                   and acts on that result. Software moves only the count it owns, so a late write
                                          makes the ring look fuller or emptier for one frame and loses no entry. A
                                          count written more than 64 away from the other is taken as it stands, with
                                          the difference modulo 128.
Counter read (low half) and increment     The read returns the value before the increment, and the counter is left
in one cycle                              holding the increment.
ALARM write 1 and a new event in one      The event wins, and the bit stays set.
cycle
OH_ACK[0] and a new frame's capture in    The acknowledge is taken first. rx_ready stays set for the new bytes in
one cycle                                 OH_RX_*, and rx_overrun is not set.
OH_ACK[1] in the cycle that frame f+1's   Counts as on time. tx_late is not set, frame f+1 carries what OH_TX_TTI and
overhead is inserted                      OH_TX_GCC0 hold, and tx_need is set again for frame f+2.
APB write of OH_TX_TTI, OH_TX_GCC0 or     Served in turn with the engine's accesses. The lane keeps the last value
OH_ACK during the engine's visit          written, whoever wrote it, and the engine acts on the OH_STATUS it read at
                                          the start of its visit.
========================================  ==============================================================================

Accesses around a reset
-----------------------

The outcome of an access during and right after each reset is given in the next table.

============  =====================================================  ====================================================
Reset         During                                                 First access after release
============  =====================================================  ====================================================
core_rst_n    The reset reaches the APB side 6 core cycles and 2 to  The core side is released 10 core cycles after
              3 apb_clk edges after core_rst_n falls. An access      core_rst_n rises (7 until the top's core logic
              that the APB side takes while it sees the core side    leaves reset, then 3 to see the APB side inactive),
              in reset ends with PSLVERR in its first access cycle.  or 3 core cycles after the APB side has gone
              An access in flight when the reset starts ends with    inactive, one apb_clk edge after the reset reaches
              PSLVERR, unless its response reached the APB side      it, if that is later. The APB side sees the release
              before the reset did, in which case it ends normally.  2 to 3 apb_clk edges later. An access whose setup
              Either way the registers return to their reset         cycle ends at or before that edge ends with PSLVERR,
              values, and a memory write in flight may complete.     so accesses are served again from 10 core cycles and
                                                                     3 apb_clk cycles after core_rst_n rises, or 9 core
                                                                     cycles and 7 apb_clk cycles after it falls if that
                                                                     is later. They read reset values, after one more
                                                                     wait cycle if the setup cycle ends at the next edge.
rx_rst_n<k>   Accesses are served. Lane k's registers keep their     Served normally.
              values, and ALARM.rx_loss records discarded words.
tx_rst_n      tx_rst_n is held low for at least 5 tx_clk cycles.     Served normally.
              Accesses are served. ALARM.tx_loss records words
              discarded in each lane.
apb_rst_n     The APB side acts on the reset at the third apb_clk    The APB side leaves reset 4 apb_clk edges after
              edge after apb_rst_n falls, and apb_pready and         apb_rst_n rises and becomes active once it has seen
              apb_pslverr are low from that edge until the reset     the core side inactive, at the 8th apb_clk edge
              ends. Only an access whose setup cycle ended before    after apb_rst_n rises at the earliest. An access in
              the fall can have reached the core side. It completes  that time waits with apb_pready low and is then
              there, its response is dropped, and it is executed     served, and ends with PSLVERR only while the core
              again if the master still holds it after the reset.    side is in reset. An access whose setup cycle fell
              An access set up at a later edge is dropped before     inside the reset is taken in its access phase.
              its request leaves, and is executed once, after the
              reset, if the master still holds it.
============  =====================================================  ====================================================

The ring counts and the trace comparison state return to 0 on a core reset, so both GCC0 rings restart empty and a
trace must be seen in three new multiframes before it is accepted again. The memory contents are not cleared.
