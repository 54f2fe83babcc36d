.. ============================================================================
.. integration.rst : chip integration notes for hochtor-ohp
.. ============================================================================

=============================
hochtor-ohp integration notes
=============================

.. sectnum::
   :suffix: .

Block
=====

hochtor_ohp is handed over as one hard block with eight hardened ohp_lane partitions inside. It sits between the eight
FEC lanes of one 800G line port and the ODUCn framer, and the framer contains two copies, one per line port. The
block's outline is an L, and the ODUCn framer is placed in the notch at the northeast. Ports, registers and memories
are specified in the interface specification, and the design in the specification.

Clocks and resets
=================

The chip provides the clocks below. Each is asynchronous to the others, and the block contains all the synchronizers
it needs.

==========  ===========  =====================  ====================================================================
Port        Frequency    Source                 Requirement
==========  ===========  =====================  ====================================================================
core_clk    1.125 GHz    system PLL             also clocks the ODUCn framer's interface registers
rx_clk<k>   822.3 MHz    PHY of lane k          recovered clock of the PHY that drives line_rx<k>, +/-20 ppm
tx_clk      822.3 MHz    line transmit PLL      clock of the PHYs that take line_tx<k>
apb_clk     100 MHz      control fabric         clock of the APB4 interconnect
==========  ===========  =====================  ====================================================================

The block's clock trees and their insertion delays are given in the specification, section 8.5. The port budgets count
from the mean clock arrival at the block's port registers (section 8.4 there), so the chip's clock tree must balance
the framer's registers to that arrival. The line receive budgets count from the rx_clk<k> pin, since the block has no
receive register outside the lanes, so a line word may change at the rx_clk<k> edge at the block pin.

Each domain has one active-low reset: core_rst_n, rx_rst_n0 to rx_rst_n7, tx_rst_n and apb_rst_n. Assertion is
asynchronous and release is synchronized inside the block, so the chip may drive them from any domain. The clocks of a
domain must run while its reset is low, because the reset pipelines are synchronous. A reset should be held low for at
least 30 ns (three apb_clk cycles), so that each crossing sees it on both sides. The resets need no order, and each
can be asserted alone in traffic. What each does is given in the specification, section 5.4.

ODUCn interface
===============

The receive side hands the framer one aligned 1,024-bit word with valid and sof, and takes oduc_rx_ready. The framer
may stall within the deskew margin of the specification, section 8.3, without loss. The transmit side offers a slot
with oduc_tx_ready at the line rate, and the framer should send a word in each slot. Two unused slots are kept for it,
and beyond that the block sends fill words to the line. The framer must place the frame's MFAS in byte 6 of word 0 of
each lane and mark word 0 with oduc_tx_sof. The latency from the block's input register to the lanes' transmit buffers
is bounded as the specification, section 3.1, states, and all eight lanes send word 0 of a frame in the same tx_clk
cycle.

APB and interrupt
=================

The APB port is an APB4 slave with a 16-bit byte address on apb_clk. Each access has wait states, and apb_pslverr is
used. irq is an active-high level on apb_clk and is cleared by writing 1 to the alarm bits that raised it. The
overhead engine reads the transmit trace and the GCC0 insert ring for each frame, so software only has to keep them
filled. The register and memory map is in the interface specification.

Test mode and scan
==================

The block has 27 scan chains (scan_in and scan_out bits 0 to 26), each in one clock domain. Chain 3k+j is lane k's
chain j (0 core_clk, 1 rx_clk, 2 tx_clk), and chains 24, 25 and 26 are the top's core_clk, tx_clk and apb_clk chains.
In shift, scan_en and test_mode are high and each clock is driven at 100 MHz from its port. test_mode also makes the
reset ports drive the flops directly, bypassing the reset synchronizers, and scan_en opens all clock gates. Only shift
is timed as a test mode. Capture runs with test_mode high and scan_en low and is not timed as a separate mode.

Views handed over
=================

The views below are handed over for each level (ohp_lane and hochtor_ohp) from one full run. ``make handoff``
gathers them under ``build/handoff/``.

=====================  ==========================================================================================
View                   Contents
=====================  ==========================================================================================
Database               routed design
GDS                    layout, lanes merged into the top
LEF                    abstract with the outline, pins and obstructions
Liberty                timing of the slow (SS), typical (TT) and fast (FF) corners, one file a corner
Netlist                Verilog of the routed design
SPEF                   extracted parasitics of each corner
SDC                    constraints of the func and shift modes
Gray bus report        each Gray pointer bus in the lane against the bounds of the specification, section 5.3
=====================  ==========================================================================================

The SRAM macros have typical views only, derated by 10% at the other corners. Any timing or power figure that includes
them is an estimate.

Floorplan constraints
=====================

The chip must honour the rules below.

- The block's outline is an L in a 443.61 x 384.21 um box, 67,967 um2 in all. Its die and core areas follow the L,
  and the notch at the northeast (353.376 x 289.98 um, inner corner at 90.234, 94.23 um) holds no part of the block.
  The ODUCn framer is placed in the notch.
- The line pins of lanes 0 to 4 are on the south edge below their lanes, and those of lanes 5 to 7 on the west edge,
  each group with its rx_clk<k> and rx_rst_n<k> pins. The PHY connections approach from those edges.
- The ODUCn pins are on the two notch edges, each ending 0.1 um inside the edge. Each lane's transmit slice is across the inner channel from its lane. Of
  the 1,024 receive data pins, 645 sit on the west notch edge below lane 5, 189 above lane 5's M6 band and 190 on the
  south notch edge, and the receive valid, sof and ready pins sit on the south notch edge at the inner corner. core_clk enters on the south notch edge at the inner
  corner, tx_clk and tx_rst_n at the southwest corner of the die, and the APB, interrupt, core and APB resets and
  test controls on the west edge of the corner. The pin table is in the specification, section 7.4.
- The block routes on M1 to M7. The chip may cross the block only on M8 and above.
- The block's supply pins are its VDD and VSS straps on M7, 0.544 um wide at a pitch of 10.8 um over the whole L. The
  chip grid connects to them from M8 at the pitch of the chip grid, and these connection points are the block's power
  sources. The static drop inside the block is limited as the specification, section 8.6, states, and the chip grid's
  drop comes on top of it.

Open items
==========

The following were open when these notes were last revised.

- Timing and power that involve the SRAM macros rest on their typical-only views and remain estimates.
- The sign-off DRC check runs the deck on a draw of windows of the die (351 of 1,755 at the top). Five draws have
  passed, but the windows drawn are not listed, so part of the die may not have been through the deck.
