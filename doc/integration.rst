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

hochtor_ohp is the section overhead processor of one 800G line port, handed over as a hard block with eight hardened
ohp_lane partitions (u_lane0 to u_lane7) and 19 SRAM macros inside. It sits between the eight FEC lanes of the port
and the ODUCn framer. The framer contains two copies of the block, one per line port, and each copy's notch holds that
port's share of the ODUCn framer. Only the R0 orientation has been laid out and checked.

The figures in these notes come from the final layouts listed below, which are those of release 1.1. Release 1.1
changed the layout scripts only: the ports, the outline, the pin places, the committed abstract and the power grid
are those of release 1.0 (lane run 12, top run 26), and so are the figures of sections that name those runs. The
figures that release 1.1 changed are given in section 12. Ports, registers and memories are specified in
the interface specification, and the design in the specification.

=============  ===========  ==================  ======================================================================
Level          Layout       Outline             Cells after routing
=============  ===========  ==================  ======================================================================
ohp_lane       lane run 15  66.258 x 72.36 um   15,406, of which 240 spare cells (lane sign-off report)
hochtor_ohp    top run 36   L, see section 2    40,837 of its own, of which 454 spare cells (top sign-off report)
=============  ===========  ==================  ======================================================================

With the lanes the block holds 8 x 15,406 + 40,837 = 164,085 cells and the 19 memories.

The chip connects the port groups below. Their transfers are given in the interface specification, sections 2 and 3.

==========================================  ==========================================================================
Ports                                       Chip side
==========================================  ==========================================================================
line_rx<k>_*, rx_clk<k>, rx_rst_n<k>        FEC lane k of the line port, on the recovered clock of its PHY
line_tx<k>_*, tx_clk, tx_rst_n              FEC lanes and the line transmit PLL
oduc_rx_*, oduc_tx_*, core_clk, core_rst_n  ODUCn framer and the system PLL, whose core_clk also clocks the framer
apb_*, irq, apb_rst_n                       APB4 interconnect of the control fabric
scan_en, test_mode, scan_in, scan_out       test controller
VDD, VSS                                    chip power grid, M8 and above
==========================================  ==========================================================================

The framer must place the frame's MFAS in byte 6 of word 0 of each lane and mark word 0 with oduc_tx_sof. It should
send a word in every slot that oduc_tx_ready offers. Two unused slots are kept for it, and beyond that the block sends
fill words to the line.

Outline and pins
================

Outline
-------

The block's die and core areas are the same L polygon, with the notch at the northeast. Its bounding box is 443.61 x
384.21 um, the L covers 67,967 um2, and the notch of 353.376 x 289.98 um holds no part of the block. The vertices of
the DIEAREA polygon (top run 26) are given in the next table, in um from the block's origin at the southwest corner.

======  ========  ========  ==========================================
Vertex  x         y         Corner
======  ========  ========  ==========================================
1       0         0         southwest
2       0         384.21    northwest
3       90.234    384.21    north end of the west notch edge
4       90.234    94.23     inner corner of the notch
5       443.61    94.23     east end of the south notch edge
6       443.61    0         southeast
======  ========  ========  ==========================================

The south leg holds lanes 0 to 4 from west to east, the west leg lanes 5 to 7 from south to north, and the corner at
the southwest holds the memories. The lane origins are given in the next table, so that the pins below can be read
against them.

======  ==================  ======  ==================
Lane    Origin (um)         Lane    Origin (um)
======  ==================  ======  ==================
0       94.272, 10.032      4       375.36, 10.032
1       164.544, 10.032     5       12.0, 131.28
2       234.816, 10.032     6       12.0, 215.616
3       305.088, 10.032     7       12.0, 299.952
======  ==================  ======  ==================

Pin sides
---------

Every signal pin is 0.4 um deep across its edge and one wire wide along it (0.024 um on M4 and M5, 0.032 um on M6
and M7), centred on a routing track. Pins on the outer edges start at the edge. Pins on the two notch edges stop 0.1
um inside the outline, so a wire reaches each of them across that last 0.1 um on the pin's layer and track. The pin
groups of the committed abstract (top run 26) are placed as given in the next table. Coordinates are pin centres along
the edge, x on the south edges and y on the west edges.

=========================================  =================  ========  ===================  ========
Pins                                       Edge               Layer     Range (um)           Pitch
=========================================  =================  ========  ===================  ========
Lane 0 line pins, rx_clk0, rx_rst_n0       south              M5        102.300 to 152.412   lane's
Lane 1 line pins, rx_clk1, rx_rst_n1       south              M5        172.572 to 222.684   lane's
Lane 2 line pins, rx_clk2, rx_rst_n2       south              M5        242.844 to 292.956   lane's
Lane 3 line pins, rx_clk3, rx_rst_n3       south              M5        313.116 to 363.228   lane's
Lane 4 line pins, rx_clk4, rx_rst_n4       south              M5        383.388 to 433.500   lane's
Lane 5 line pins, rx_clk5, rx_rst_n5       west               M4        119.340 to 169.068   0.192
Lane 6 line pins, rx_clk6, rx_rst_n6       west               M4        203.676 to 253.404   0.192
Lane 7 line pins, rx_clk7, rx_rst_n7       west               M4        288.012 to 337.740   0.192
tx_clk, tx_rst_n                           south              M5        1.020, 1.212         0.192
APB, irq, core_rst_n, apb_rst_n, scan_en,  west               M4        49.260 to 64.092     0.144
test_mode, scan chains 24 to 26
core_clk, oduc_tx_valid, oduc_tx_sof,      south notch        M5        90.636 to 91.212     0.192
oduc_tx_ready
oduc_rx_valid, oduc_rx_sof, oduc_rx_ready  south notch        M7        90.832 to 91.088     0.128
Each lane's oduc_tx_data slice and scan    notch edge across  M5, M4    section 2.3
chains                                     from the lane
oduc_rx_data                               both notch edges   M4 to M7  section 2.3
=========================================  =================  ========  ===================  ========

The line pins of a south-leg lane stand straight below the lane's own pins, in the lane's order. Those of a west-leg
lane straddle the channel below the lane, with the lane's west pin highest. Each group holds the lane's 128 receive and
128 transmit data pins, both valid pins, rx_clk<k> and rx_rst_n<k>.

ODUCn pin positions
-------------------

The ODUCn buses enter on the two notch edges, where the framer sits. Lane k's transmit slice (oduc_tx_data bits 128k+127
to 128k) enters straight across the inner channel from lane k, together with lane k's three scan chains. The receive
bus leaves near the inner corner in four groups sized to the routes inside the block. The positions below are taken
from the committed abstract (top run 26), with the bit at each end of the range. Within a transmit slice the bits
follow the order of the lane's sys_tx_data pins, which is not the bit order, and the abstract gives each bit.

=====================  ============  ===========  =====  =====================  ==================  ======
Bus slice              Bits          Edge         Layer  First pin (bit)        Last pin (bit)      Pitch
=====================  ============  ===========  =====  =====================  ==================  ======
oduc_rx_data           0 to 188      south notch  M7     x 91.216 (0)           x 115.280 (188)     0.128
oduc_rx_data           189 to 378    west notch   M6     y 154.000 (189)        y 178.192 (378)     0.128
oduc_rx_data           379 to 747    west notch   M4     y 94.812 (379)         y 130.140 (747)     0.096
oduc_rx_data           748 to 1023   west notch   M6     y 94.800 (748)         y 130.000 (1023)    0.128
oduc_tx_data, lane 0   0 to 127      south notch  M5     x 96.924 (0)           x 121.308 (95)      0.192
oduc_tx_data, lane 1   128 to 255    south notch  M5     x 167.196 (128)        x 191.580 (223)     0.192
oduc_tx_data, lane 2   256 to 383    south notch  M5     x 237.468 (256)        x 261.852 (351)     0.192
oduc_tx_data, lane 3   384 to 511    south notch  M5     x 307.740 (384)        x 332.124 (479)     0.192
oduc_tx_data, lane 4   512 to 639    south notch  M5     x 378.012 (512)        x 402.396 (607)     0.192
oduc_tx_data, lane 5   640 to 767    west notch   M4     y 185.052 (735)        y 209.436 (640)     0.192
oduc_tx_data, lane 6   768 to 895    west notch   M4     y 269.388 (863)        y 293.772 (768)     0.192
oduc_tx_data, lane 7   896 to 1023   west notch   M4     y 353.724 (991)        y 378.108 (896)     0.192
=====================  ============  ===========  =====  =====================  ==================  ======

The receive groups below lane 5 share the same stretch of the west notch edge, the M4 pins on every other M4 track and
the M6 pins beside them. The group above lane 5 starts 1 um above the lane's M6 band, where its wires cross the lane on
M7. Each lane's scan pins lie just east of its slice on the south notch edge (lane 0 at x 127.644 to 128.988) and just
below it on the west notch edge (lane 5 at y 183.900 to 184.860). The abstract holds 4,289 signal pins
in all, one for each port bit of the interface specification.

Layers and keep-outs
====================

The block uses M1 to M7 over the whole L. M1 carries the rails and cell pins, signals route on M2 to M7 and clock
trees on M4 to M7. The lanes stop at M6. The chip must keep its own cells and its M1 to M7 shapes out of the L, because
the rows and the block's wires run up to the outline. M8 and M9 over the block are the chip's. The chip may route
signals and its power grid over the block on M8 and M9, and its only connections into the block from above are the
V7 vias of its grid onto the M7 supply straps (section 4). The notch is outside the block, and the chip places its
framer and routes there on every layer.

The committed abstract (top run 26) shows this. Its obstructions cover the two legs of the L on the layers up to M7
and leave the notch and M8, M9 and Pad open. The kit's technology LEF defines no OVERLAP layer, so the abstract's
SIZE is the bounding box, and a chip placer must be told that the notch is free (for example by a placement blockage
over the legs instead of the macro's box).

Power
=====

Supply pins
-----------

The block's supply pins are its VDD and VSS straps on M7, each 0.544 um wide, in a pattern of one VSS and one VDD
strap every 10.8 um across the whole die (top run 26 abstract). The strap centres are given in the next table.

=====  =============================  ======  ==============================================================
Net    Centres (x, um)                Straps  Length
=====  =============================  ======  ==============================================================
VSS    2.0 + 10.8n, n = 0 to 40       41      full height (0 to 384.21 um) over the west leg, to the south
                                              notch edge (about 94.16 um) east of it
VDD    7.4 + 10.8n, n = 0 to 40       41      as VSS
=====  =============================  ======  ==============================================================

The abstract also lists a few shorter M7 pieces over lanes 1 to 4 and at the east edge, 44 VDD and 47 VSS M7 shapes
in all, and the ends of the M1, M2 and M6 rails and straps at the die edge. The chip joins the grid on M7 only. Its M8
straps cross the M7 straps and join them through V7 at every crossing, with M9 above at the pitch of the chip grid.
These crossings are the block's power sources. Inside the block the M7 straps reach the top's M6 and M5 mesh, the
lanes' M6 supply pins and the memories' M4 supply pins.

Static IR drop
--------------

The static drop on each rail may reach 3% of the supply (21 mV at 0.70 V, where the drop is judged). The
specification gives 1% to the lane and 2% to the top, because the drops of the two levels add (specification,
section 8.6). Each level was measured by sign-off with ideal supplies on its own supply pins, the lane on its M6
straps and the top on its M7 straps, so the block's drop is the sum of the two. What the sum leaves of the 3% is left
to the chip grid, from its supply points down to the M7 straps. The measured drops are given in the next table.

=================================  ==================================  ==================================
Drop                               VDD                                 VSS
=================================  ==================================  ==================================
Lane, lane run 12 (limit 1%)       0.204% (1.43 mV)                    0.220% (1.54 mV)
Top, top run 26 (limit 2%)         1.569% (11.0 mV)                    1.220% (8.54 mV)
Block, lane and top added          1.773%                              1.440%
Left to the chip grid of the 3%    1.227% (8.6 mV)                     1.560% (10.9 mV)
=================================  ==================================  ==================================

The worst VDD drop of the top lies at the receive clock root buffer of lane 1 near the south edge (197.64, 0.27), and
the worst VSS drop under a deskew memory of lane 1 in the corner (18.164, 66.24). Those of the lane lie near its south
edge. The top's drop was computed with the power below, memories included, so it is an estimate.

Consumption
-----------

Power was computed by sign-off on the workload run at the typical corner, from activity without cell delays, so
glitch power is left out. One lane takes 8.141 mW (lane run 12). The top's sign-off gives 271.8 mW for the whole block
(top run 26). That total adds up the top's own cells and memories as timed (137.7 mW, of which 110.1 mW in the
memories from their typical views), the eight lanes at 8.141 mW each (65.1 mW), and a further 69.0 mW, which equals
the memory power that the specification fixes for the static drop (specification, section 8.6). The memories may
therefore be counted twice in it, and the figure is an estimate.

Clocks
======

Clock ports
-----------

The chip provides the clocks below. Each is asynchronous to the others, and the block contains all the synchronizers
it needs.

==========  ===========  =====================  ==================================================================
Port        Frequency    Source                 Entry point (abstract of top run 26)
==========  ===========  =====================  ==================================================================
core_clk    1.125 GHz    system PLL             south notch edge, M5, x 90.636 um, 0.4 um east of the inner corner
tx_clk      822.3 MHz    line transmit PLL      south edge, M5, x 1.020 um, at the southwest corner of the die
rx_clk<k>   822.3 MHz    PHY of lane k          within lane k's line pins, next to rx_rst_n<k> (table below)
            +/-20 ppm
apb_clk     100 MHz      control fabric         west edge, M4, y 49.260 um, first pin of the control group
==========  ===========  =====================  ==================================================================

core_clk enters where its trunk splits along both legs, and tx_clk where its trunk starts along the outer channels.
Each rx_clk<k> pin lies in its lane's line pin group, and its tree stays inside the lane. The receive clock pins are
placed as given in the next table.

======  ======  =====  ==============  ==============
Lane    Edge    Layer  rx_clk<k>       rx_rst_n<k>
======  ======  =====  ==============  ==============
0       south   M5     x 127.260       x 127.068
1       south   M5     x 197.532       x 197.340
2       south   M5     x 267.804       x 267.612
3       south   M5     x 338.076       x 337.884
4       south   M5     x 408.348       x 408.156
5       west    M4     y 144.108       y 144.300
6       west    M4     y 228.444       y 228.636
7       west    M4     y 312.780       y 312.972
======  ======  =====  ==============  ==============

Insertion delay
---------------

The trees were measured flat on the extracted layouts of top run 26 with lane run 12 (``make clock-report``), from the
block pin to every register for core_clk and tx_clk, and from each lane's receive root buffer (clkbuf_0_rx_clk<k>)
for the receive trees, as given in the next table. The limits are those of the specification, section 8.5, and both
block trees and all eight receive trees pass them at SS and FF.

==================  ======  ===================  =======  ===================  =======  ======  =========
Tree                Sinks   SS latency           SS skew  FF latency           FF skew  Skew    Insertion
                                                                                        limit   limit
==================  ======  ===================  =======  ===================  =======  ======  =========
core_clk            32,344  353.9 to 405.9 ps    51.9 ps  183.5 to 235.8 ps    52.3 ps  100 ps  595 ps
tx_clk              1,529   429.7 to 470.2 ps    40.6 ps  240.4 to 271.8 ps    31.4 ps  100 ps  595 ps
rx_clk<k>, each     2,212   155.1 to 178.7 ps    12.7 ps  93.9 to 109.7 ps     6.7 ps   80 ps   350 ps
==================  ======  ===================  =======  ===================  =======  ======  =========

The core_clk tree reaches 3,097 registers in each lane and 7,568 in the top, and the 19 memory clock pins at 378.7 to
404.4 ps (SS). The receive latencies span all eight lanes, lane 5 the latest. Each lane's registers sit within 9.3 ps
of each other on core_clk and 6.1 ps on tx_clk (SS).

The Liberty views give the minimum and maximum clock tree path of each clock pin, for the chip's tree builder.

Balancing the framer
--------------------

Every core_clk, tx_clk and apb_clk port budget counts from the mean clock arrival at the block's port registers, not
from the clock pin (section 6). The chip's tree must therefore clock the framer's interface registers at the core_clk
pin edge plus the mean arrival below, and the line PHYs and the APB interconnect likewise. Any offset from that
arrival comes out of the port budgets. The mean arrivals measured by sign-off on top run 26 are given in the next
table, with the reference pin that the standalone constraints of that corner use for them.

=========  ======  ========================================  ======================================================
Clock      Corner  Mean arrival after the block pin          Reference pin in the standalone constraints
=========  ======  ========================================  ======================================================
core_clk   SS      375.9 ps                                  u_deskew.g_slice[5].u_slice.skid0_data[41]$_DFF_P_/CLK
core_clk   FF      199.8 ps                                  u_oh_engine.next_position[3][3]$_DFFE_PP_/CLK
tx_clk     SS      454.0 ps                                  u_reset_ctrl.u_tx_sync.capture1$_DFF_PN0_/CLK
tx_clk     FF      253.9 ps                                  spare_w6_outer_tx_clk/CLK
apb_clk    SS      183.8 ps                                  u_apb_slave.prdata[27]$_DFFE_PP_/CLK
apb_clk    FF      92.1 ps                                   u_apb_slave.u_ack_sync.stage2$_DFF_P_/CLK
=========  ======  ========================================  ======================================================

The 2,096 core_clk port registers lie within 23.4 ps of their mean at SS and 20.8 ps at FF, against 44.4 ps that
sign-off allows (top run 26). The receive budgets
are the exception to all of this. No register of the top is clocked by rx_clk<k>, so the line receive budgets count
from the rx_clk<k> pin, and a line word may change at the rx_clk<k> edge at the block pin. The chip only has to bring
rx_clk<k> and line_rx<k> from the PHY to the block pins within the receive budget, and the block delays each receive
input by its own receive tree.

Port budgets
============

The budgets of the block's ports are set by the specification, section 8.4, and written into the standalone
constraints of both modes (views/constraints, top run 26). In function they are given in the next table. Outside is
the external delay that the chip may take, inside what the block keeps after setup uncertainty, and every minimum
external delay is 0.

=====================================  ==========  =========  ========  ========  ====================================
Ports                                  Clock       Direction  Outside   Inside    Counted from
=====================================  ==========  =========  ========  ========  ====================================
line_rx<k>_data, line_rx<k>_valid      rx_clk<k>   input      550 ps    630 ps    rx_clk<k> pin
line_tx<k>_data, line_tx<k>_valid      tx_clk      output     490 ps    690 ps    mean tx_clk arrival
oduc_rx_data, oduc_rx_valid, _sof      core_clk    output     400 ps    462 ps    mean core_clk arrival
oduc_rx_ready                          core_clk    input      445 ps    417 ps    mean core_clk arrival
oduc_tx_data, oduc_tx_valid, _sof      core_clk    input      445 ps    417 ps    mean core_clk arrival
oduc_tx_ready                          core_clk    output     400 ps    462 ps    mean core_clk arrival
apb_p* inputs                          apb_clk     input      4.0 ns    5.7 ns    mean apb_clk arrival
apb_prdata, apb_pready, apb_pslverr,   apb_clk     output     4.0 ns    5.7 ns    mean apb_clk arrival
irq
scan_in, scan_out                      chain       both       200 ps              mean arrival, rx_clk<k> pin for
                                       clock                                      chains 3k+1
=====================================  ==========  =========  ========  ========  ====================================

The handshake signals that run against the data (oduc_rx_ready and oduc_tx_ready) take the budget of the framer's
direction. In release 1.1 oduc_rx_ready had the least margin: the worst setup path of top run 26 ran from it to the
clock gate of a deskew skid stage, with +18.0 ps at sign-off (func, SS) and +7.2 ps in flat timing. From release 1.2
it reaches only the 43 registers of the receive output stage (specification, section 8.10), with +152.6 ps in flat
timing on the layout of top run 57, where these paths also have the worst flat hold at SS (+10.7 ps).

The reset ports carry no clock in function. Their assertion is bounded inside the block to one period of their domain,
and they have no hold check. In shift every port has 2.0 ns outside, which is 20% of the 10 ns period each way, from
the same references. core_rst_n, tx_rst_n and apb_rst_n are then timed as inputs of their clocks, and the rx_rst_n<k>
stay asynchronous within 10 ns.

Resets
======

Each domain has one active-low reset port. Assertion is asynchronous and release is synchronized inside the block, so
the chip may drive each reset from any domain and in any order. Each reset may be asserted alone in traffic, with the
effects given in the specification, section 5.5. The reset ports are listed below.

==============  ===========  ===================================================================================
Port            Domain       Synchronized
==============  ===========  ===================================================================================
core_rst_n      core_clk     in the top on core_clk, then RESET_STAGES (3) registers to each lane's core_srst_n
                             and to the top's own core logic, which leave reset in the same core cycle. It also
                             restarts the transmit side of every lane and tx_pace.
tx_rst_n        tx_clk       in the top on tx_clk, together with the core reset at the synchronizer's capture
                             flops, then RESET_STAGES registers to each lane's tx_srst_n and to tx_pace. It
                             must be held low for at least 5 tx_clk cycles.
rx_rst_n<k>     rx_clk<k>    passed straight to lane k and synchronized there on its rx_clk
apb_rst_n       apb_clk      in the top on apb_clk
==============  ===========  ===================================================================================

Each synchronizer has two capture flops with an asynchronous reset and two plain stages behind them. The capture flops
keep a pulse of any width, with or without a running clock. The domain's logic uses the result as a synchronous clear,
so it sees the reset two clock cycles after the port falls and four after it rises, plus the three pipeline stages for
the lanes. The chip must therefore keep a domain's clock running for its logic to be cleared and released. At power-up
apb_clk and tx_clk each run for at least eight cycles with their resets asserted before core_rst_n is released. The
chip holds test_mode low in function. With test_mode high the synchronizers pass their ports through, and the reset
ports drive the flops directly (section 8).

Test
====

Scan chains
-----------

The block has 27 scan chains, each in one clock domain, so shift needs no lockup latches. Chain 3k+j is lane k's chain
j, and chains 24 to 26 are the top's own. scan_in[n] and scan_out[n] are the ends of chain n, as given in the next
table. The lengths were reported by the scan stitching at global placement of lane run 12 and top run 26.

=====================  ===========  =================================================  ===============
scan_in, scan_out      Clock        Contents                                           Flops
=====================  ===========  =================================================  ===============
3k (0, 3 to 21)        core_clk     lane k's core side                                 3,081 each
3k+1 (1, 4 to 22)      rx_clk<k>    lane k's framer and receive buffer write side      2,194 each
3k+2 (2, 5 to 23)      tx_clk       lane k's transmit buffer read side, line output    169 each
24                     core_clk     top core logic                                     7,532
25                     tx_clk       tx_pace and the transmit reset pipelines           39
26                     apb_clk      apb_slave                                          100
=====================  ===========  =================================================  ===============

The chains hold 51,223 flops in all. The scan pins of chains 0 to 23 lie on the notch edges beside each lane's
transmit slice (section 2.3), and those of chains 24 to 26 on the west edge with the test controls. The spare flops
belong to no chain.

Test modes
----------

The modes that sign-off times, and the one it does not, are given in the next table.

=========  =======  =========  ===========================  ============================================================
Mode       scan_en  test_mode  Clocks                       Timing
=========  =======  =========  ===========================  ============================================================
func       0        0          own rates                    timed at SS, TT and FF with extracted parasitics
shift      1        1          100 MHz each, from its port  timed at SS, TT and FF, 2.0 ns on every port
capture    0        1          any                          not timed
=========  =======  =========  ===========================  ============================================================

In shift scan_en also opens every clock gate, since it is the test enable of each ohp_clock_gate. Capture at speed is
not timed, and neither is capture at 100 MHz as a mode of its own. The functional mode covers the same register paths
with test_mode low, but not the reset ports, which drive the flops directly in test mode. The project's scan shift
check shifts a random stream through every chain of the routed layouts and compares every bit (specification,
section 10). No test patterns or fault coverage come with the block.

Spare cells
===========

Both levels carry spare cells for metal-only ECOs. They are placed in groups after global placement and legalized
with the rest. Every input, the flops' data and scan inputs included, is tied low through a tie cell of the group, and
every output is open. The gates and tie cells are dont_touch. The flops join their domain's clock tree and no scan
chain. Each group holds the cells in the next table.

===================  =====  ======================================  ====================================
Cell                 Count  Instances                               Note
===================  =====  ======================================  ====================================
NAND2x2_ASAP7_75t_R  2      spare_<group>_gate0, _gate1
NOR2x1_ASAP7_75t_R   2      spare_<group>_gate2, _gate3
INVx2_ASAP7_75t_R    2      spare_<group>_gate4, _gate5
BUFx4_ASAP7_75t_R    1      spare_<group>_gate6
AOI22x1_ASAP7_75t_R  1      spare_<group>_gate7
OAI22x1_ASAP7_75t_R  1      spare_<group>_gate8
XOR2x1_ASAP7_75t_R   1      spare_<group>_gate9
SDFHx1_ASAP7_75t_R   1      spare_<group>_<clock>                   one for each clock the group serves
TIELOx1_ASAP7_75t_R  2      spare_<group>_tie_gates, _tie_flops     one for the gates, one for the flops
===================  =====  ======================================  ====================================

The groups are spread as given in the next table. Inside a lane the names sit under the lane instance
(u_lane<k>/spare_r1_2_gate0).

===========  ======  =========================================================  ======================  =====
Level        Groups  Group names and places                                     Flops                   Cells
===========  ======  =========================================================  ======================  =====
ohp_lane     16      r<column>_<row>, the centres of a 4 x 4 grid over the      core_clk, rx_clk and    240
                     core (column and row 0 to 3)                               tx_clk in every group
hochtor_ohp  34      s<k>_inner_a and _b in the inner channel and s<k>_outer    core_clk in every       454
                     in the outer channel of south-leg lane k, w<k>_inner_a     group, tx_clk in the
                     and _b, w<k>_outer and w<k>_below_a and _b beside and      eight outer ones,
                     below west-leg lane k, corner_0 to corner_3 between the    apb_clk in the corner
                     bottom and middle memory tiers
===========  ======  =========================================================  ======================  =====

The block holds 8 x 240 + 454 = 2,374 spare cells (lane run 12, top run 26). The metal-only ECO round that
connects them, and the sign-off of its result, are given in the specification, section 9.

Hand-off views
==============

``make handoff`` gathers the views of both levels under ``build/handoff/`` from the runs that passed sign-off, and
writes MANIFEST.txt with each file's source, run and checksum. It takes nothing from a sign-off run that did not pass.
The files are listed below for each level (ohp_lane and hochtor_ohp).

=========================================  =====================================================================
File                                       Contents
=========================================  =====================================================================
<level>.odb                                routed database, layout stage 6_final
<level>.gds                                layout, with the lane's GDS merged into the top's
<level>.def, <level>.v                     routed design and netlist, as sign-off exported them
<level>_SS.spef, _TT.spef, _FF.spef        extracted parasitics of each corner
<level>.lef                                abstract with outline, pins and obstructions
<level>_slow.lib, _typical.lib, _fast.lib  timing views of the SS, TT and FF corners
constraints/<level>_<mode>_<corner>.sdc    standalone constraints of func and shift at the slow and fast corners
signoff_report.json                        sign-off report of the level
signoff_verdict.txt                        summary of that report
reports/gray_report.txt                    each Gray pointer bus against the specification, section 5.3
reports/flat_timing.txt                    setup and hold of the whole hierarchy
reports/clock_report.txt                   clock trees from the block pins to every register
=========================================  =====================================================================

The abstracts, the Liberty views and the standalone constraints of both levels are also committed in the views/
folder (views/hochtor_ohp, views/ohp_lane, views/constraints), each marked as generated with the target that wrote
it. Those of lane run 12 and top run 26 are the current ones. The standalone constraints name their parasitics and
their reference pins (section 5.3). At the fast corner the tx_clk reference of each level is a spare flop
(spare_w6_outer_tx_clk at the top, spare_r1_0_tx_clk in the lane), so an ECO that takes that flop must leave its
clock pin in place.

Known limits
============

The following limits hold for lane run 12 and top run 26.

- The memories have typical Liberty views only, and their paths carry a 10% derate at every corner. Timing, power and
  static drop that rest on them are estimates.
- The memories are abstracts with no layout of their own, so the top's GDS holds none for them. The chip must supply
  their layout, and sign-off DRC took them as their LEF pins.
- The sign-off command runs the DRC deck on a random draw of windows of each die (36 of 56 in the lane,
  351 of 1,755 at the top). It does not list the windows drawn, so part of each die may not have been through the
  deck.
- The kit has no OVERLAP layer, so the top abstract's SIZE is the bounding box and the L shows only in its
  obstructions (section 3).
- If every lane loses the same number of words at once, each lane's framer keeps its stale count until five frame
  alignment signals are missed, and the deskew can align misframed frames in that time. The specification's
  out-of-frame rule allows this.
- The minimum external delay of 0 on the receive inputs and the ODUCn transmit inputs is met inside the block by hold
  buffers, 1,476 on the receive inputs of each lane (lane run 12) and 5,661 on the ODUCn transmit inputs (top run 26),
  as ``make hold-classes`` sorts them.
- Both levels give SIGNOFF PASS with the release bars in a clean clone of commit aedf76b (lane 28 checks, top 30),
  with the committed views, the record and the outline goals judged (release notes).

Release 1.1 figures
===================

The next table gives the figures of lane run 15 and top run 36 that differ from those given above for release 1.0.
Timing and power that involve the memories rest on their typical-only views and are estimates.

==========================================  =====================================  =====================================
Figure                                      Release 1.0                            Release 1.1
==========================================  =====================================  =====================================
Static drop, lane, VDD and VSS              0.204%, 0.220%                         0.221%, 0.215%
Static drop, top, VDD and VSS               1.569%, 1.220%                         1.195%, 1.220%
Power on the workload at TT, lane           8.141 mW                               7.711 mW
Power on the workload at TT, top            271.8 mW                               266.6 mW
core_clk tree, SS                           353.9 to 405.9 ps, skew 51.9 ps        370.5 to 473.2 ps, skew 102.7 ps
core_clk tree, FF                           183.5 to 235.8 ps, skew 52.3 ps        208.7 to 266.9 ps, skew 58.2 ps
tx_clk tree, SS                             429.7 to 470.2 ps, skew 40.6 ps        503.4 to 562.1 ps, skew 58.6 ps
tx_clk tree, FF                             240.4 to 271.8 ps, skew 31.4 ps        285.1 to 314.2 ps, skew 29.1 ps
rx_clk<k> trees, SS                         155.1 to 178.7 ps, skew 12.7 ps        160.1 to 178.9 ps, skew 7.6 ps
rx_clk<k> trees, FF                         93.9 to 109.7 ps, skew 6.7 ps          94.1 to 106.1 ps, skew 8.0 ps
core_clk mean arrival, FF (reference pin)   199.8 ps                               245.1 ps
                                                                                   (u_deskew.g_slice[2].u_slice.out_data[104])
Hold cells                                  8 x 2,021 + 9,035                      8 x 615 + 6,750
==========================================  =====================================  =====================================

The core_clk tree misses its 100 ps skew limit at SS by 2.7 ps. The top's own registers span 389.1 to 473.2 ps,
since one buffer ahead of each of the 16 deskew skid clock gates delays those gated registers by about 36 ps; each
lane's registers sit within 14.1 ps of each other. The chip's tree should clock the framer's interface registers at
the mean arrivals of the standalone constraints of release 1.1 (``views/constraints``). The worst setup path of the
top now runs from oduc_tx_valid to the register of oduc_tx_ready (+30.2 ps at SS). Flat timing of the hierarchy meets
setup and hold in both modes at SS and FF (+52.8 ps setup, +2.2 ps hold).

In release 1.1 the minimum external delay of 0 on the receive inputs and the ODUCn transmit inputs is met by 492
hold cells on the receive inputs of each lane (lane run 15) and 1,758 on the ODUCn transmit inputs (top run 36).
Both levels give SIGNOFF PASS with the release bars in a clean clone of commit a275866 (lane 28 checks, top 30),
with the committed views, the record and the outline goals judged (release notes).

