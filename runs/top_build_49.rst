.. ===========================================================================
.. top_build_49.rst : the top's clock leaves, scan mouths and ECO legalizer
.. ===========================================================================

==================================================================
Run record: the top's clock leaves, scan mouths and ECO legalizer
==================================================================

1. What ran
===========

Run 49 is ``make signoff SIGNOFF_FLAGS=--record`` on commit 9859cc7, in
the build folder of run 47, so that the tile and the top's synthesis and
global placement were taken from run 47 by their content digests and the
top ran again from its design repair. Its tile passed sign-off. Its top
reached the ECO, which stopped in its legalizer (run 49e), so the top has
no sign-off run.

Run 50 is the top from its floorplan through its detailed route on commit
9fa3209 with run 49's synthesis and tile views, in a scratch folder. Its
global route was read; its detailed route had not ended when this record
was written.

The analyses were OpenSTA on run 49's global-route database with
global-route parasitics at the slow corner, the flow's routed timing of run
49's base route, the global-route guides of every net of run 49 read with
OpenDB and summed by gcell, and the tile's abstract for its scan pins.


2. Clock leaves across the spine
================================

Run 47's global route took a leaf of the stream clock 590 um round, because
the leaf drove registers on both sides of the feeder's register files (Run
record: the top's global route in run 47). The tree stage now splits every
clock leaf whose loads span more than 40 um at the widest gap between them,
and a copy of its buffer on the same input drives the far part. The parent
nets, which drive only buffers, are routed on M6 and M7 above the register
files. The global route stage now stops when a register clock pin exceeds
320 ps after its repair. Read by itself on the two earlier databases, that
check fails on run 47's and passes on run 48's:

::

    [ERROR FLW-0042] Clock slew: 10 of 12351 register clock pins over 320 ps, worst 1884.4 ps at u_feeder/stage_forward\[46\]$_SDFF_PN0_/CLK
    [INFO FLW-0044] Clock slew: 0 of 12344 register clock pins over 320 ps, worst 80.0 ps at u_llr_reorder/gen_tile\[1\].u_tile/gen_entry\[2\].stored\[15\]$_DFF_P_/CLK

In run 49 the split took the same three leaves as on run 47's tree:

::

    [INFO FLW-0033] Leaf span: 3 leaves wider than 40.0 um split by 3 buffer copies, widest 58.9 um
    [INFO FLW-0044] Clock slew: 0 of 12351 register clock pins over 320 ps, worst 84.4 ps at u_llr_reorder/gen_tile\[6\].u_tile/gen_entry\[7\].stored\[5\]$_DFF_P_/CLK


3. Scan outputs of tiles 1 and 5
================================

Run 49's global route still needed 32 extra iterations, and after its
repair three top scan outputs failed setup. At the routed base, by the
flow's routed timing at the slow corner:

::

    scan_out[7] (output)                 1044.78 1117.50  -72.72 (VIOLATED)
    scan_out[21] (output)                1044.78 1060.21  -15.43 (VIOLATED)
    scan_out[6] (output)                 1044.78 1054.43   -9.65 (VIOLATED)

The path of scan_out[7] starts at tile 1's scan_out[3] pin at x = 184.8 um
on the spine side of the upper tile row and ends at the port at x = 98.4 um
on the south edge, through ten wire buffers (410 ps). A tile's scan inputs
lie 5 um from its west end and its scan outputs 5 um from its east end,
and the floorplan put all four chains of tiles 1 and 5 on the west mouth,
88 um west of their outputs; tiles 2 and 6 had the same distance on their
inputs at the east mouth. Each scan port now goes to the mouth nearest its
tile pin: the outputs of tiles 1 and 5 and the inputs of tiles 2 and 6 to
the centre mouth (commit 9fa3209). In run 50 tile 1's scan outputs lie at
x = 189.8 to 190.5 um.

The guide count by gcell in run 49 peaks at the spine's edges at x = 130 to
140 um, beside the feeder's register files, where run 47's detour also ran.
Run 50 did not change the feeder's placement on purpose; its global route
needed 13 extra iterations.


4. The ECO's legalizer
======================

Run 49e's first repair left setup at -39.8 ps (scan_out[7]) and hold at
+10.0 ps after 450 hold buffers. Its second design repair, on the new
global route, inserted 17 buffers in 8 nets, and the legalizer of new cells
then stopped:

::

    [INFO RSZ-0038] Inserted 17 buffers in 8 nets.
    [INFO DPL-0034]  Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire17245
    [ERROR DPL-0036] Detailed placement failed.

The legalizer's default reach is 500 sites and 100 rows, 27 um each way,
and a buffer on a wire that crosses a tile can lie farther from a row. The
ECO's legalizer now has the reach of the global route's, 100 um (commit
a232d84). It has not run since.


5. Figures
==========

The table compares the three runs at the top's global route, after the
stage's repair, at the slow corner with global-route parasitics; hold is
at the fast corner before any hold repair.

==========================================  =============  =============  =============
Figure                                      Run 47         Run 49         Run 50
==========================================  =============  =============  =============
clock leaves split                          none           3              2
extra global route iterations               40             32             13
setup (ps)                                  -361.0         -44.6          +20.8
hold (ps)                                   -654.4         -12.1          -34.6
worst register clock pin slew (ps)          1,884.4        84.4           133.7
==========================================  =============  =============  =============

Run 49's detailed route ended with 0 violations after 12 passes in 60
minutes, peak 20.2 GB, and 621,757 um of wire. Its base had, by the flow's
routed timing, setup -72.7 ps at SS on 3 endpoints, hold -16.1 ps at FF on
45 endpoints and 5 pins over the slew limit. Its tile passed sign-off again
(SIGNOFF PASS, 27 checks, setup +71.7 ps, hold +13.6 ps).


6. What is not done
===================

- The top with the mended RTL has no ECO database and no sign-off run; run
  49e stopped in its legalizer, and run 50 had not finished its detailed
  route.
- After run 50's repair, data pins of the ring reset (548 ps) and of one
  feeder stream (547 ps) still read over the 320 ps limit at the global
  route; the ECO's repair has not been run on them.
- The cause of the feeder's congestion at x = 130 to 140 um is not known
  beyond the guide counts; no placement change was tried.
