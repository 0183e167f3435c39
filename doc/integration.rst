.. ===========================================================================
.. integration.rst : notes for placing selenge_top in the DSP
.. ===========================================================================

==============================
Selenge-MAP Integration Note
==============================


1. Block
========

selenge_top detects one real dimension of the PS-16QAM signal after the
equalizer and delivers two 5-bit LLRs a symbol to the FEC decoder. The DSP
places 40 copies, ten for each real dimension. Its ports, transfers and
registers are given in the Selenge-MAP Interface Specification, and its
design in the Selenge-MAP Specification.


2. Views
========

The repository's Makefile builds the hand-off views in the table below from a
clean checkout.

=========  ==================================================================
View       Content
=========  ==================================================================
GDS        full layout, tiles and SRAM macros included
LEF        outline, pins, routing obstructions on M1 to M7, supply pins on M9
Liberty    timing model of the ports at the slow and the fast corner
Netlist    gate-level Verilog with scan chains, tile netlist included
SPEF       parasitics of the top, and of the tile for each placement
SDC        constraints of the func and shift modes
=========  ==================================================================

The timing figures of SRAM paths rest on a typical-only model of the macro
and are estimates.


3. Clocks and resets
====================

The block has two clocks, both entering on the south edge. clk runs at
1,111 ps, and ring_clk at 5 ns asynchronous to it. In scan shift both run at
10 ns. The block's own clock trees start at these pins, and the Liberty view
gives their insertion delays.

Both resets are active low and synchronous to their own clock. rst_n must be
low for at least four clk cycles and ring_rst_n for at least two ring_clk
cycles. Each domain can be reset alone. The first edge at which each port
transfers after a reset is given in the Selenge-MAP Specification, section
7.2. While test_mode is 1 the reset pipelines are bypassed.


4. Throughput and stall contract
================================

The block is built with windows of W = 16 symbols. It sustains 4,096
symbols every 2·(256 + 2W) = 576 cycles, which the bench's workload run
(test=workload) measured in the sign-off runs of the tile (run 20) and the
top (run 28e). At 0.9 GHz this is 6.40 Gsymbol/s, which covers the
5.6 Gsymbol/s of one dimension with 14.3% margin. The block reaches this
rate when the equalizer offers a sample beat in at least 0.889 of the
cycles (512 beats in 576) and the decoder takes LLR beats at the same
rate.

Both data ports use valid and ready. The equalizer must hold a beat until it
is taken, and the block may lower smp_ready at any cycle. When the decoder
holds llr_ready low, the block stalls all tiles within three cycles of its
stall decision and loses no data. An operand update tagged s must be taken no
later than the cycle in which the sample beat holding sample 256s - 16
(256s - W) is taken, or for the first segment of a stream the beat holding
its sample 0, and at most 12 updates may be pending. A stream ends with a
flush through the register ring, and the next stream may start once
CONTROL.FLUSH reads 0.


5. Floorplan
============

The outline follows the tile's size. It was planned at about 330 × 255 um,
and it is 388.4 × 306.2 um as built (run 28e, on the tile of run 20). The
LEF view gives the final figure. Samples enter on the west edge and LLRs
leave on the east edge, both on M6 within the central 56 um of the height
(125.5 to 180.7 um in run 28e). All other pins, including the clocks, resets, operand port, register ring and
the 37 scan port pairs, lie on the south edge on M7.

The block routes signals up to M7. M8 and M9 carry only the block's power
grid, and the parent routes nothing over the block on these layers. Power
enters from bumps at a pitch of 50 um for each rail, through feed points on
the M9 straps. From those feed points the block's static IR drop is 0.39% in
the tile (run 20) and 1.91% in the top (on VSS, run 27e), at most 2.3%
together against the 3% allowed for each rail, and run 28e passes the top's
share of 2.0%. The top's figure is an estimate, because each SRAM macro is
assumed to draw 1.5 mW. The parent's drop adds to it.
