.. ============================================================================
.. design_review.rst : review findings and layout changes to the plan
.. ============================================================================

=========================
hochtor-ohp design review
=========================

.. sectnum::
   :suffix: .

Findings
========

The plan was reviewed against the requirements before design work began, by reviewers who had no part in it. They
worked concrete cases through the plan and reported only faults that they could show. The first round gave twelve
findings (R1 to R12). The revised plan was reviewed again and gave five more cases (S1 to S5). The fix of each is part
of the specification.

The layout then changed the plan in three places (L1 to L3), each after a run on the real layout had shown the plan
to fail. These changes were checked by the runs named in their rows, not by an independent review.

The findings are listed below. A finding marked "fixed in the design" is handled in the RTL, one marked "settled in
the specification" by a size, budget or floorplan rule, and one marked "changed in the layout" by the floorplan and
pin scripts. The cover column names the testbench run (``+test=NAME``) or the flow run that must show it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 14 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - R1
     - Lane 3 leads by 99 words and is reset alone. When it regains frame, the other lanes' last frame-start records
       are 857 words old and their rings have wrapped. The lockstep read pairs lane 3's word 0 with the others' word
       768, with valid and sof high.
     - serious
     - Each record carries its age. Alignment needs all eight records younger than 101 words, and an older record
       waits for its lane's next frame start.
     - ``lane_reset_lead``, ``bring_up``
     - fixed in the design
   * - R2
     - With a grant of EB_DEPTH/2 and credit from a free-running count, each count that passes before a lane sees half
       full adds a word. The transmit level settles at 6 to 7 of 8 entries, and two words of jitter overflow it.
     - serious
     - tx_pace counts from the release of the transmit reset that the lanes get. tx_dist grants one slot per count (and
       TX_GRANT slots at release), and all lanes start reading at count TX_START.
     - ``tx_reset_phase`` at EB_DEPTH 6, 8 and 12
     - fixed in the design
   * - R3
     - The framer holds oduc_tx_valid low for 20 cycles. Credit grows to about 15, the lanes underflow, and on
       resumption the level reaches about 20 words in an 8-entry buffer.
     - serious
     - One slot per count, at most two pending. An unused slot is filled with an all-ones word to all lanes and
       counted.
     - ``tx_idle``
     - fixed in the design
   * - R4
     - A core reset alone with lane 0's receive write pointer at 13 and read pointer at 12. The core side clears its
       pointer and reads 13 stale words as valid. A pointer cleared asynchronously can also be captured half changed.
     - serious
     - Each crossing is reset as one unit from both sides, with pointers and synchronizer banks held at zero while
       either side is in reset. APB accesses during a core reset end with PSLVERR.
     - ``reset_each``
     - fixed in the design
   * - R5
     - At depth 6 the plain reflected Gray code changes three bits at the wrap, and a capture inside the 150 ps spread
       reads 4 stale entries. A write-side full test at depth 6 fires on a healthy lane.
     - serious
     - Even depths only, with a code that changes one bit at the wrap. The write side does not test full, and the
       read side restarts on an occupancy above EB_DEPTH.
     - bench runs at EB_DEPTH 6, 8 and 12, Gray bus report
     - fixed in the design
   * - R6
     - Three 88 um lanes in a 276 um west leg leave 12 um for four edges. A 4 um gap has about 250 horizontal tracks
       against 390 line and transmit signals.
     - serious
     - 12 um channels below and above each west leg lane, with the line buses also on the M6 band of the lane below.
       The die grows to fit them, which gives 443.61 x 384.21 um with the lane as built.
     - top global route without overflow, floorplan check of channel widths
     - settled in the specification
   * - R7
     - Counted from the clock pin, a 60% external budget leaves a lane output 329 ps for a 250 ps tree and 105 ps of
       clock-to-output. Counted from the block pin, 595 ps of insertion leaves the 400 ps ODUCn outputs 268 ps short.
     - serious
     - Budgets at both levels count from the mean clock arrival. Port registers lie within 30 ps of it, the lane tree
       is at most 250 ps, the top trunk balances the lanes, and the top gets at least 55% of the period.
     - flat timing of the hierarchy, skew and insertion reports
     - settled in the specification
   * - R8
     - Each lane counts MFAS from its own reset. With the lanes at 0x5A on the framer's frame 0, the far end reads PSI
       and the ODU trace from the wrong frame.
     - serious
     - Each lane loads MFAS from byte 6 of word 0 of the framer's frame and flags a value that does not follow.
     - ``mfas_takeover``
     - fixed in the design
   * - R9
     - 22,000 cells (about 3,100 um2) in an 80 x 88 um lane give 44% utilization, not 58%.
     - minor
     - The lane outline is a placeholder that the first synthesis sets. It was set at 66.258 x 72.36 um for
       EB_DEPTH 12 (lane run 05), and global placement holds 58.3% (top run 09).
     - floorplan check of utilization
     - settled in the specification
   * - R10
     - A mesh on M8 and M9 breaks the top's M1 to M7 layer limit.
     - minor
     - The top's grid stops at M7, and its sources are points on the M7 straps.
     - sign-off routing layer and IR checks
     - settled in the specification
   * - R11
     - The deskew stall margin is about 26 words, not 29, once the read flag threshold and synchronizer spread are
       counted. Hold buffers on the deskew macros' inputs were missing from the top's estimate.
     - minor
     - Margin restated as 26 words (35 core cycles), hold buffers counted in the top's size.
     - ``workload``
     - settled in the specification
   * - R12
     - BEI crosses from the receive to the transmit frame rate, which differ by up to 40 ppm, so a single register
       drops or repeats counts. The top's logic left reset apart from the lanes, and the throughput figures counted
       the time before alignment.
     - minor
     - BEI passes through an error accumulator. The top leaves reset from a tap of the lanes' reset pipeline. The
       figures count from alignment.
     - ``bip_fas_errors``, ``reset_each``, ``workload``
     - fixed in the design
   * - S1
     - A core reset alone, with the core reset synchronized into tx_clk in each lane. The synchronizers resolve in
       different cycles and the lanes restart their transmit sides apart, so word 0 leaves them in different cycles.
     - serious
     - The core reset is synchronized into tx_clk once in the top and combined into the transmit reset pipeline.
     - ``reset_each``, ``tx_reset_phase``
     - fixed in the design
   * - S2
     - A reset of one domain clears flops of another running domain asynchronously, so a running side can capture a
       half-cleared pointer or flag.
     - serious
     - Foreign resets are synchronized on both edges and used as synchronous clears.
     - ``reset_each``, sign-off crossing check
     - fixed in the design
   * - S3
     - A silent line (valid low, or rx_clk stopped) leaves the lane in frame with no words. The deskew waits for that
       lane and oduc_rx_valid stops for all lanes.
     - serious
     - After LOS_CYCLES (64) core cycles without a word while in frame, the lane declares LOS and leaves frame, and
       the deskew drops its record.
     - ``line_silent``
     - fixed in the design
   * - S4
     - One idle cycle from the framer fills a slot with the all-ones word, which adds a word to the frame of each lane.
     - serious
     - A slot is filled only when a third slot would become pending.
     - ``tx_idle``
     - fixed in the design
   * - S5
     - A grant and start count chosen from the buffer level alone can read a word before its write pointer is
       visible on the read side.
     - serious
     - TX_GRANT and TX_START are derived from pointer visibility (the specification, section 8.2).
     - ``tx_reset_phase`` at EB_DEPTH 6, 8 and 12
     - fixed in the design
   * - L1
     - On the real lane outline, the lower half of the ODUCn receive data pins on the south notch edge sends 512 wires
       east from the deskew memories through the inner channel and M6 band of the south leg, against the receive buses
       of lanes 1 to 4. The first global route of the top ends with an overflow of 8,650, two thirds of it in the south
       leg near the corner.
     - serious
     - The receive data pins leave the south leg: first all 1,024 on the west notch edge (top run 10). With the lanes'
       abstracts closed below M6 that crowded the channel beside lane 5, so they were shared out as 645 below lane 5,
       189 above its M6 band and 190 on M7 along the south notch edge (top run 14). The receive valid, sof and ready
       pins stay on the south notch edge at the inner corner.
     - top run 10, global route overflow 8,650 before and 3,958 after; top run 14, 13,021 with the closed lane views
       and the old pins, 2,831 after
     - changed in the layout
   * - L2
     - With the lane at 66.258 x 72.36 um, a corner as wide as the west leg and as high as the south leg (about 90 x
       94 um) cannot hold the 19 macros (6,753 um2) placed R0 or MY.
     - serious
     - The corner takes the width of the west leg and rises to 119.28 um, 25 um above the south leg, with the macros
       in three tiers and a pin channel of 5.144 um in each deskew pair. A corner grown eastward would need
       13,200 um2 against 10,763 um2.
     - top run 08, floorplan check of channel widths
     - changed in the layout
   * - L3
     - No register of the top runs on rx_clk0 to rx_clk7, so the top's receive budgets count from the clock pin,
       while the lane counted its receive budgets from the mean arrival at its own registers, 153 to 183 ps after
       its pin at SS. A line word that changes at the pin edge, as the budget allows, then breaks hold at the lane's
       input registers by about 160 ps.
     - serious
     - The lane's receive ports count from its rx_clk pin as well (600 ps latest, the pin edge earliest), so the
       lane delays its receive inputs by its own tree. The top's constraints name the rx_clk pin for these ports, so
       flat timing reads them as the top does.
     - lane run 10; lane sign-off slack; top sign-off slack; flat timing in both modes
     - settled in the specification

Receive output stage
====================

The output stage of the deskew was changed so that oduc_rx_ready drives only a few registers at its pin (the
specification, sections 4.1 and 8.10). Before its RTL was written, the changed sections were reviewed by a reviewer
who had no part in the change and had the requirements and those sections only. The reviewer worked ready low for one
and for up to 40 cycles at every ring state, ready toggling and at one cycle in three, a core reset in mid-traffic
and the first cycle after it, and the end of alignment with words in flight, cycle by cycle and with a small model of
every state. No word was dropped, repeated or reordered under the timing that the text now states. The findings
below were shown, and each is settled in the specification or the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 14 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - D1
     - The text let the read decision be counted in the cycle after it was made, or stop on the ring count alone.
       Either reading overflows the ring: with ready low from cycle 5 the ring reaches five words in cycle 7 and
       the held word is overwritten in cycle 9.
     - serious
     - The decision cycle is stated. It uses the registered committed count, which it raises at the same edge as
       the read enable, and reads stop while the count is four.
     - ``+test=rx_ready_stall``
     - settled in the specification
   * - D2
     - The interface specification still gave at most three words after alignment ends, while the stage can
       deliver four.
     - minor
     - Four, in both documents.
     - ``+test=rx_ready_stall``
     - settled in the specification
   * - D3
     - The clock tree section still described delay buffers on the skid clock gates, which no longer exist.
     - minor
     - Removed. No clock pin carries a delay element that serves setup.
     - clock report
     - settled in the specification
   * - D4
     - oduc_rx_valid stays high for some core cycles after core_rst_n falls, while the reset table made it low from
       the port's assertion, and a core reset drops the held word against the hold rule.
     - minor
     - The interface specification states both: valid falls within six cycles (the reviewer's estimate of four left
       out the synchronizer, which the testbench showed), and the held word is dropped.
     - ``+test=rx_ready_stall`` (core reset in traffic)
     - settled in the specification
   * - D5
     - The stall rule was given as one stall of 35 cycles, but the margin is a deficit against the line rate.
       Ready high every second cycle ends alignment after about 113 cycles.
     - minor
     - The rule is stated as a deficit of 26 words a lane, with the examples.
     - ``+test=rx_ready_stall``
     - settled in the specification
   * - D6
     - The reset values of the slots, counts and in-flight flags were not stated. If the in-flight flags kept their
       value through a one-cycle reset, a stale word would land and the committed count would wrap to 7, blocking
       reads until the next reset.
     - minor
     - Every register of the stage is reset, the slots to entry 0.
     - ``+test=rx_ready_stall`` (core reset in traffic)
     - settled in the specification
   * - D7
     - At an overrun the write goes to the address that the macro reads in the same cycle, and that read is still
       delivered, so the macro's read-during-write result could reach the port.
     - minor
     - A write that would overrun is dropped. The overrun still ends alignment.
     - ``+test=lane_reset_lead``, ``+test=rx_ready_stall`` (stall past the margin)
     - fixed in the design
   * - D8
     - The text gave no figure for the ODUCn receive data path, which now starts at a read slot copy.
     - minor
     - The path is estimated in the specification, section 8.10, and measured by sign-off and flat timing.
     - sign-off slack, flat timing
     - settled in the specification

Elastic buffer resets
=====================

A unit testbench of the elastic buffer alone (``tb/unit``) resets each side alone and in pairs at 16 clock phases,
and stops the write clock for 3 to 200 ns before restarting it at 4.0 ns or at its own period, in both the receive
and the transmit configuration at depths 12 and 6. On the RTL of release 1.1, 18 of its 32 cases failed, by the three
mechanisms below. They were not found by a review, and the handshake that settles them is stated in the
specification, section 5.4.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 14 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - E1
     - Transmit buffer, write reset with the buffer empty: the cleared pointer and the fallen release flag reach the
       read side together, the direct view reads 0 against a read count of 21, and valid is high for one cycle, so a
       word of the last lap is read again.
     - serious
     - The read side masks valid and the occupancy with its view of the write side's active flag.
     - ``tb/unit``, ``reset_alone`` and ``reset_after_write``
     - fixed in the design
   * - E2
     - Receive buffer, write release in the last quarter of the rx_clk period just before a read reset: the write side
       takes a stale read release, is active for one cycle and writes a word, while the read side has released on a
       view taken before that pulse. It then reads the pulse word and one stale word.
     - serious
     - The read side becomes active only after it has seen the write side active, which that pulse cannot give.
     - ``tb/unit``, ``reset_after_write`` and ``reset_after_write_stop``
     - fixed in the design
   * - E3
     - A read reset with the write clock stopped or at 4.0 ns: the write pointer is cleared one write edge after the
       active flag falls, later than the read side re-arms its bank, which then takes the old pointer and reads words
       written during the reset.
     - serious
     - As E2: the read side re-arms only after it has seen the write side active again, which rises while the
       pointer is zero.
     - ``tb/unit``, ``stop_read_reset_slow`` and ``stop_read_reset_nominal``
     - fixed in the design

Status of the covering runs
===========================

All twelve bench runs pass at EB_DEPTH 12, in Verilator and in the sign-off bench check, so every bench run named in
the table passes at that depth. They also pass at depths 6 and 8, which run as a step of continuous integration. The
benches catch 29 of 30 mutants and 20 of 20 in control logic at the lane, and 30 of 30 and 19 of 20 at the top.

The floorplan check of utilization and channel widths passes (R6, R9). The lane's whole sign-off run passes (lane run
11), with its crossings (S2), IR drop and grid (R10) and slack in both modes. Its Gray pointer buses measured within
their bounds (R5, ``runs/gray_report.txt``). The top is routed with no violation after the changes of L1 to L3, and
its whole sign-off run passes (top run 22), with the crossings (S2), IR drop (R10) and slack in both modes. Flat timing of the hierarchy passes in both modes at both corners, and the clock report puts all
core_clk and tx_clk registers within 62 and 66 ps of skew and 481 and 523 ps of insertion (R7,
``runs/flat_timing.txt`` and ``runs/clock_report.txt``).
