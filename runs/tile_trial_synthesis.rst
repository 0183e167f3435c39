.. ===========================================================================
.. tile_trial_synthesis.rst : first tile synthesis, mapping and WINDOW
.. ===========================================================================

=========================================================
Run record: tile trial synthesis, mapping and window
=========================================================

1. Cell count
=============

The plan sized the tile at about 25,000 cells. The first ORFS synthesis of the
complete tile at WINDOW 20 (slow corner, hierarchy kept, clock gates kept)
gave 42,104 cells and 5,481 um2 with adders mapped through ABC's speed script,
and 29,668 cells and 3,767 um2 with the platform's adder map, which missed
1,111 ps by 315 ps at global placement. The three branch-metric units take
about 970 um2 each, more than half the tile. The estimate of the plan does
not hold for a tile that meets its clock.

The tile was then pipelined further (carry-save branch-metric stages, a
registered operand select, the alpha buffer kept relative to state -3).

2. Window length
================

The window length is set, within 16 to 24, to bring the tile nearest 25,000
cells. The table gives the synthesized cells of the same RTL at three window
lengths with the platform's adder map (scratch syntheses that override the
parameter; the repository never does).

=======  ===========
WINDOW   cells
=======  ===========
16       37,993
20       39,056
24       39,424
=======  ===========

No window comes near 25,000 cells, and 16 comes nearest, so WINDOW is 16.
A window of 16 with a warm-up of 16 symbols is still over ten times the
trellis memory of one symbol.

3. Mapping
==========

With WINDOW 16 and the final tile RTL, the two mappings give the figures
below at global placement (slow corner, functional mode, 5% OCV, 33 ps
uncertainty, ideal clock; runs ``make tile-place`` with TILE_MAPPING stock
and speed).

==========================  ==================  ==================
figure                      stock adder map     ABC speed script
==========================  ==================  ==================
synthesized cells           35,001              41,510
synthesized area            4,372.1 um2         5,402.5 um2
flops, clock gates          5,199, 93           5,199, 93
die                         79.488 x 108.540    88.128 x 120.420
WNS, TNS                    -82.7 ps, -1.25 ns  +179.0 ps, 0
SLVT share                  0%                  21.5%
==========================  ==================  ==================

With the stock map the three ACS units miss: each two-cycle loop holds two
9-bit ripple adders of FAx1 cells (the candidate difference and the table
correction), about 45 ps a bit. An empty adder map with LVT and RVT only met
at +55.1 ps with 41,290 cells in a scratch run. The tile is built with the
speed script, which meets with margin for the clock tree and keeps SLVT under
the specification's 32%. Moving the table corrections out of the ACS loop
would let the cheaper map meet; that RTL change was not made.

4. Not checked
==============

The window counts were taken on an earlier RTL than the final one. Timing
here is at global placement with an ideal clock; the clock tree, hold repair
and routing are later work.
