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

``make views`` writes the hand-off views of both levels to ``build/views/``
from the final databases, which are the 6_final files of each level's ECO
variant in ``build/`` (``make signoff`` builds them, and ``make tile-views``
and ``make top-eco`` build them alone). The tile's LEF and Liberty views are
those that ``make tile-views`` writes for the top's own build. The views are
listed in the table below. They are built from whichever final databases
are in ``build/``, and the sizes and counts in the table came from release
1.0, run 35 of both levels (run 35e is the top's ECO), where ``make views``
passed every check.

======================  ==================================================  ========  ====
File                    Content                                             Size      Run
======================  ==================================================  ========  ====
selenge_top.gds         layout of the top with the eight tiles merged, the  187.7 MB  35e
                        twelve SRAM macros as empty cells
selenge_top.lef         outline of 388.368 × 306.180 um, 287 signal pins,   19.3 MB   35e
                        obstructions on M1 to M8 over the core, VDD and
                        VSS pins on 64 M9 straps each
selenge_tile.lef        outline of 88.56 × 120.96 um, 152 signal pins on    1.9 MB    35
                        the lower edge, obstructions on M1 to M6, supply
                        pins on M6
selenge_top_slow.lib    timing model of the top's ports at the slow corner  237 kB    35e
selenge_top_fast.lib    timing model of the top's ports at the fast corner  236 kB    35e
selenge_tile_slow.lib   timing model of the tile's ports at the slow        104 kB    35
                        corner
selenge_tile_fast.lib   timing model of the tile's ports at the fast        104 kB    35
                        corner
selenge_top.v           gate-level netlist of the top, 11,850 scan flops    17.9 MB   35e
                        and 37 scan chains (32 of them through the tiles)
selenge_tile.v          gate-level netlist of the tile, 5,199 scan flops    8.8 MB    35
                        and 4 scan chains
selenge_top.spef        parasitics of the top's 70,102 nets                 138.5 MB  35e
selenge_tile.spef       parasitics of the tile's 44,439 nets, for each of   63.2 MB   35
                        the eight instances
selenge_top_func.sdc    constraints of the top in the functional mode       145 kB    35e
selenge_top_shift.sdc   constraints of the top in scan shift                141 kB    35e
selenge_tile_func.sdc   constraints of the tile in the functional mode      65 kB     35
selenge_tile_shift.sdc  constraints of the tile in scan shift               64 kB     35
======================  ==================================================  ========  ====

The top of release 1.0 is not signed off (setup -11.9 ps at SS on one clock
gate enable, two pins over the slew limit), so its views describe a block
that misses these two figures; the README's release section gives them.

The kit's fakeregfile_128x64 macro has a LEF and a typical Liberty view but
no layout, so its twelve cells in the GDS are empty, and the GDS needs the
macro's layout before it is complete. The timing figures of SRAM paths rest
on the typical-only model of the macro and are estimates. The standard cells
and vias that the tile shares with the top hold each shape twice in the GDS,
because the flow's merge adds the tile GDS's copy of each cell to the top's
own. The geometry is unchanged.

The LEF obstructs M8 as well as the signal layers, because M8 carries the
block's power straps, which are not pins. M9 holds only the supply pins and
is left open, so that the parent reaches them from above.

Each Liberty view models the functional mode at one corner and is written in
an OpenROAD session of its own, because with both corners loaded the fast
view would take the slow clock-to-output and hide hold misses at the parent.
The views are written without port drivers, since the timing model counts a
port's driving cell into every arc. Scan shift is timed at the parent with
the netlist, SPEF and shift SDC. VDD and VSS appear as input pins without
arcs.

The views written by ``make views`` from this release on give each data
input an 80 ps slew limit, and each data input's setup check is taken at
that slew, so the check holds for every edge that meets the limit; hold
checks are taken at an ideal edge. The parent must deliver at most 80 ps at
each data pin. Each clock pin (clk, ring_clk) carries a 60 ps limit, the
sign-off limit of a clock pin's slew in this kit. The views of release 1.0
in the table above carry the 320 ps cell limit on every input but clk,
ring_clk included, with checks taken at an ideal edge (Run record: input
slew of the tile's views).

The SDC files hold each mode's constraints as OpenSTA reads them on the
routed database with its parasitics at both corners, written out flat. Each
port delay names, with -reference_pin, the register nearest the level's mean
clock arrival, so the parent's budget counts from the clock at that
register. The shift SDC holds scan_en at 1, and OpenSTA then passes no
rising clock edge through a clock gate, so the block's own shift timing
moves the constant from scan_en to the SE pins of the scan flops, and a
parent that times scan shift in OpenSTA must do the same. One SPEF a level
serves both corners, since the kit has one set of extraction rules.

``make views`` reads every view back and fails if any check fails. Each
check also runs on a damaged copy of one view, which must fail. The checks
are given in the table below.

=======  ====================================================  =====================================
View     Check                                                 Damaged copy that must fail
=======  ====================================================  =====================================
GDS      one top cell holding the eight tiles and twelve       the tile cell emptied, as if the
         SRAMs, every cell of the tile's own GDS with the      tile's GDS had not been merged
         same shapes and instances, and the SRAM cells empty
LEF      the macro and its outline, a pin on the die edge      the top's LEF without its VDD pin
         for every port of the netlist with its direction,
         VDD and VSS on the supply layer, obstructions over
         at least 95% of the outline on each obstructed
         layer, and the top's M9 left open
Liberty  read by OpenSTA, the library named by level and       the top's slow view without one
         corner, every port of the netlist with its            output pin
         direction, the clock pins marked, and the fast
         view's worst clock-to-output below the slow view's
Netlist  linked by OpenSTA with no black box, the tiles and    the tile's netlist with one scan
         SRAMs placed, the scan ports, and the SI and SE       flop's SI left open
         pins of every scan flop connected
SPEF     the header and design name, every port of the         the tile's SPEF cut off inside a net
         netlist, and every net closed by its \*END
SDC      read by OpenSTA on the netlist without a warning,     the tile's functional SDC with its
         with the mode's clocks, periods and held ports        clock port renamed
=======  ====================================================  =====================================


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
(test=workload) measured in the sign-off runs of both levels in release 1.0
(run 35). At 0.9 GHz this is 6.40 Gsymbol/s, which covers the
5.6 Gsymbol/s of one dimension with 14.3% margin. The block holds this
rate when the equalizer offers at least 512 beats in every 576 cycles and
llr_ready is low in at most one of any nine consecutive cycles. Other
patterns of llr_ready, such as low cycles in bursts, set the slot-ownership
hold of the Selenge-MAP Specification, section 8.3, which stalls the tiles
and costs cycles in each block of 4,096 symbols. On the input side, an
average of 0.889 beats a cycle with random gaps is not enough: the block
then loses cycles until its sample buffer has filled.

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
and it is 388.4 × 306.2 um as built (run 35). The LEF view gives the final
figure. Samples enter on the west edge and LLRs leave on the east edge,
both on M6 within the central 56 um of the height (125.5 to 180.7 um in
run 35). All other pins, including the clocks, resets, operand port, register ring and
the 37 scan port pairs, lie on the south edge on M7.

The block routes signals up to M7. M8 and M9 carry only the block's power
grid, and the parent routes nothing over the block on these layers. Power
enters from bumps at a pitch of 50 um for each rail, through feed points on
the M9 straps. The VDD bumps stand at 25 + 50i um from the core's west edge
and 25 + 50j um from its south edge, and each VSS bump 25 um north of a VDD
bump; the package's bump map must match. From those feed points the block's static IR drop is 0.35% in
the tile (run 52) and 1.65% in the top (run 53), at most 2.0% together
against the 3% allowed for each rail, and the top passes its share of 2.0%. The top's figure is an estimate, because each SRAM macro is
assumed to draw 1.5 mW. The parent's drop adds to it.
