.. ===========================================================================
.. top_ir_grid.rst : top-level static drop and a grid that meets it
.. ===========================================================================

=====================================================================
Run record: the top's static IR drop and a grid that meets it
=====================================================================

This record is an analysis of run 22's routed database, not a flow run. The
grid of section 2 is in ``flow/top/pdn.tcl`` from run 27 on, which was
rebuilt from the floorplan on it. Sign-off's own ir check on run 22 read
5.38% on VDD and 7.04% on VSS (``runs/top_closure.rst``); the analysis below
reads 5.31% and 6.77% for the same grid. On run 27's routed database before
its ECO, ``signoff run --only ir,drc -D top_variant=base`` read 1.46% on VDD
and 1.91% on VSS, against the 1.49% and 1.89% of section 3
(``runs/top_eco_route.rst``).

1. Cause
========

Run 22's top grid feeds the spine's cells, the register files and the tiles
through three weak links. Each link was found by rebuilding the grid alone on
the routed database and analysing the drop again.

1. The core's M6 straps run parallel to the M8 straps. Where an M6 strap of
   the other net lies under an M5-to-M8 crossing, pdngen inserts no stack.
   Only 288 of the 492 crossings carry a stack on VDD, and 222 of 432 on VSS.
   The spine's cells then draw their current along the 0.12 um M5 straps
   (3.9 ohm/um) over long stretches.
2. The tile grid's M6-to-M9 stacks make M7 and M8 layers of that grid, and
   pdngen cuts every other grid's shapes on those layers out of each tile,
   whatever the halo. The core's M8 straps therefore exist only in the spine
   and as 6 um stubs in the channels. Over a tile, current spreads between
   the M9 straps only through the tile's own M6 straps.
3. A register file is 8.36 um wide, so the core's 5.4 um M5 pitch crosses it
   with a single strap of each net, which carries the macro's whole current.

The worst cells of run 22 lie in the spine: u_feeder/_12544_ on VDD (85.3,
151.5 um, beside register file g_bank[2]) and u_feeder/_12378_ on VSS (25.6,
171.2 um). The table gives the drop that each group of layers carries there,
found by making that group ideal alone. The groups interact, so the shares
do not add up to the total.

==============================  ============  ============
Group made ideal                VDD, 37.2 mV  VSS, 47.4 mV
==============================  ============  ============
M5 straps                       22.9 mV       21.2 mV
V5 to V7 stacks, M6, M7         14.3 mV       23.8 mV
M8, M9, V8                      9.4 mV        18.5 mV
V2 to V4, M3, M4                5.7 mV        7.4 mV
M1 and M2 rails, V1             3.5 mV        8.9 mV
==============================  ============  ============

2. Grid change
==============

The grid keeps the rails and the M5 straps and drops the core's M6 straps.
M8 and M9 take 2.0 um straps 1.0 um apart (a 6.0 um pitch for each pair of
nets), the widest strap and the long-edge spacing that the deck allows. Each
tile orientation (R0 and MX) gets its own tile grid with 2.0 um M8 straps in
the gaps between the tile's M6 pin pairs, 1.36 um from the stack pads, tied
to the core's M9 straps. The register files get their own M5 straps at
2.16 um, each climbing to M8 by the core's five-row stack. Every stack keeps
the 0.114 um cut pitch and its row or column limit, so the M6 and M7 pads
stay at 510 nm and 516 nm.

The stack counts change as follows.

==============================  ===========  ===========
Stack                           run 22       new
==============================  ===========  ===========
M5 to M8, VDD                   288          973
M5 to M8, VSS                   222          932
M6 to M9 on tiles, VDD          1,540        2,596
M6 to M9 on tiles, VSS          1,584        2,596
==============================  ===========  ===========

The table gives the share of each signal layer that supply metal covers,
outside the tiles on M2 to M6 and over the whole core on M7.

=======  ===========  ===========
Layer    run 22       new
=======  ===========  ===========
M2       4.45%        4.45%
M3       0.15%        0.15%
M4       0.13%        0.16%
M5       4.35%        4.65%
M6       9.50%        0.17%
M7       0.37%        0.63%
=======  ===========  ===========

3. Results
==========

The drop was computed as sign-off computes it, for both rails, on run 22's
routed database with its grid rebuilt. Each M9 strap under a 16 um bump pad
gets one feed point, a square of strap width, with the bumps at a 50 um pitch
for each rail as flow/top/feed_points.tcl places them. Resistances are
sign-off's table for the kit, with M8 and M9 at 0.401 ohm a square. Each tile
draws 22.4 mW, its own run's figure, and each register file its Liberty
power plus 1.5 mW.

The standard cells' power is OpenSTA's default activity on the routed netlist
and parasitics (107.7 mW), scaled by 0.26. That factor makes the previous grid
read sign-off's own figures (it fits 0.259 on VDD and 0.263 on VSS) and gives
284 mW in all, against sign-off's 280 mW. Figures with the cells unscaled are
given for comparison. The limit is 2.0% of 0.7 V (14.0 mV).

========================  =======  =======  ============  ============
Grid                      VDD      VSS      VDD, cells    VSS, cells
                                            unscaled      unscaled
========================  =======  =======  ============  ============
previous, tile halo 2 um  9.66%    6.87%    26.14%        17.77%
run 22                    5.31%    6.77%    9.86%         13.89%
new                       1.49%    1.89%    4.66%         5.35%
========================  =======  =======  ============  ============

The worst cells of the new grid are u_opgen/_08742_ (269.3, 139.6 um) on VDD
and register file g_bank[0] (19.2, 152.9 um) on VSS, 30 um from the nearest
column of VSS bumps. Register-file M5 straps at 1.08 um bring VSS to 1.75%,
at twice the M5 metal over the register files.

The kit's DRC deck on the grid's M4 to M9 and V4 to V8 shapes alone finds
the same three rule classes for both grids, and no other.

==============  ===========  ===========
Rule            run 22       new
==============  ===========  ===========
V4.M5.AUX.2     32,488       37,712
V5.M6.AUX.2     6,798        9,525
V7.M8.AUX.2     30,534       56,253
==============  ===========  ===========

4. Not checked
==============

The analysis leaves out each tile's internal drop (0.39% at its own
sign-off), the workload's own distribution of power, dynamic drop and current
density. The solver draws each tile's current at the middle of each of its
M6 supply pins. The grid was rebuilt on a routed database without
rerouting; its route and its rules are judged on run 27 instead
(``runs/top_eco_route.rst``).

5. Grid commands
================

These are the pdngen commands of the grid analysed above, from the core grid
on; the supply nets and the voltage domain stay as they are in
``flow/top/pdn.tcl``.

::

    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
    add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0 -offset 2.5
    add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0 -offset 2.5
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
    define_pdn_grid -name tiles_r0 -voltage_domains CORE -macro -cells selenge_tile \
      -orient R0 -halo {0.0 0.0 0.0 0.0}
    add_pdn_stripe  -grid tiles_r0 -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 4.485
    add_pdn_connect -grid tiles_r0 -layers {M6 M9} -cut_pitch 0.114 -max_columns 3
    add_pdn_connect -grid tiles_r0 -layers {M8 M9} -cut_pitch 0.114
    define_pdn_grid -name tiles_mx -voltage_domains CORE -macro -cells selenge_tile \
      -orient MX -halo {0.0 0.0 0.0 0.0}
    add_pdn_stripe  -grid tiles_mx -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 3.075
    add_pdn_connect -grid tiles_mx -layers {M6 M9} -cut_pitch 0.114 -max_columns 3
    add_pdn_connect -grid tiles_mx -layers {M8 M9} -cut_pitch 0.114
    define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
      -halo {2.0 2.0 2.0 2.0}
    add_pdn_stripe  -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
    add_pdn_connect -grid register_files -layers {M4 M5}
    add_pdn_connect -grid register_files -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
