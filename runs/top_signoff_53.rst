.. ===========================================================================
.. top_signoff_53.rst : the top's bump plan and tile-output hold, run 53
.. ===========================================================================

==============================================================
Run record: the top's bump plan and tile-output hold (run 53)
==============================================================

1. What ran
===========

Run 53 is the top's final stage and ECO (``make top-eco``) on commit
c30986b, in the build folder of runs 51 and 52, so that the stages up to
the top's detailed route were taken from run 50 by their content digests.
The final stage ran again because the feed-point script changed, and the
ECO because its script changed. The top's sign-off run with ``--record``,
the own checks and flat timing followed, as ``make signoff`` runs them.

Before the run, the new bump plan was judged on run 52's database alone,
with ``signoff run signoff/selenge_top.toml --only ir`` in a scratch
checkout whose ``[power]`` lists held the new feed points.


2. The VSS drop
===============

Run 52's sign-off run failed ir on VSS, 2.142% against 2.0%, at the spine's
west edge (u_feeder/_09320_, 12.2 um from the core's west edge). The VDD
bumps stood at 25 + 50i um in x and y from the core's lower-left corner,
and the VSS bumps half a pitch further in both directions, so the first
column of VSS bumps lay 50 um from the west edge while VDD had one at 25
um. The feeder's cells fill the spine up to that edge.

The VSS bumps now stand 25 um north of the VDD bumps, in the same columns
(``flow/top/feed_points.tcl``). Both rails then have a column 25 um from
the west edge and one about 9 um from the east edge, and each rail keeps
its 50 um pitch. The lists in ``signoff/selenge_top.toml`` were generated
from run 52's base database, whose M9 straps run 53 keeps. The nearest
VDD and VSS bumps are now 25 um apart, against 35.4 um before.

On run 52's database the ir check gave:

::

    PASS  drop/VDD: 1.3407 % (at most 2), 9.38 mV at u_feeder/wire13284 (84.672, 157.41)
    PASS  drop/VSS: 1.6521 % (at most 2), 11.6 mV at u_tile_5 (144.936, 64.827)

The table compares the two bump plans on that database.

===================  ================  ================
Rail                 VSS offset in     VSS in the VDD
                     x and y           columns
===================  ================  ================
VDD                  1.34%             1.34%
VSS                  2.142%            1.652%
VSS feed points      114               132
===================  ================  ================


3. Hold at the tile outputs
===========================

Flat timing of run 52 missed hold by 0.29 ps at FF, from tile 2's
lo_llr[3] register into the reorder buffer's capture register, where the
top's sign-off run read +8.1 ps through the tile's fast view. The next four
tile-output paths read 7.8 to 8.2 ps worse flat than at the top. On the
worst path the view's arc from clk to lo_llr[3] is 209.7 ps at its load
before the top's derate, and the flat path from the tile's clock pin to the
same pin takes about 189 ps with the early derate of 0.95, or about 199 ps
without it. The view therefore holds the tile's late derate of 1.05: the
views are written from the tile's constraints, which set it, and the top's
early derate of 0.95 then comes on top, so the top counts the arc at about
its nominal delay where flat timing counts 0.95 of it.

The ECO now gives each tile instance an early derate of 0.95 / 1.05 in
place of the top's 0.95 (``flow/common/eco_repair.tcl``), so that its hold
repair counts the tile's arcs as flat timing does, and keeps its margin of
10 ps on them. An OpenROAD session on run 52's base database showed that an
instance's derate replaces the global one on the tile's arc (203.4 ps
unscaled: 10.2 ps less at 0.95, 20.3 ps less at 0.90 whether or not a
global derate was set). The tile has no tile instance, and its ECO does not
change.


4. Run 53
=========

The final stage wrote the new feed points, 126 for VDD and 132 for VSS,
the same lists as section 2's. The ECO's first design repair found 7 slew
violations and buffered 6 nets, and it gave the same 939 register clock
pins a buffer of their own as in run 52. Hold repair, with the tiles'
derate, found 672 endpoints and inserted 517 hold buffers, against 500 in
run 52; the second design repair, on the new global route, put 2 buffers in
one net. Its detailed route ended with 0 violations after 10 passes in 54
minutes, peak 24.7 GB, and 624,874 um of wire. By the flow's routed timing:

::

    mode   corner check    worst_ps     total_ps  failing
    func   slow   setup        34.6          0.0        0
    func   fast   hold          6.9          0.0        0
    shift  slow   hold         23.5          0.0        0
    electrical violations 0

The top's sign-off run passed every check that applies:

::

    PASS  ir           2 of 2 items passed, 1941 s
    PASS  drc          3 of 3 items passed, 2744 s
    figures: bench_window=16 bench_cycles_per_4096=576 synth_cells=66866 die_area_um2=1.1891e+05 core_area_um2=1.1593e+05 cell_area_um2=10864 wire_length_um=6.2487e+05 power_mw=281.4 period_ns=1.111 setup_slack_ns=0.034607 hold_slack_ns=0.006905 timed_endpoints=53278 exceptions=9 excepted_endpoints=46 max_delays_ns=1.111 throughput_excess_cycles=0
    SIGNOFF PASS selenge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its ir items were those of section 2: VDD 1.3431% at u_feeder/wire13284
(84.7, 157.4 um) and VSS 1.6521% at u_tile_5 (144.9, 64.8 um). The worst
VSS point is now reported at tile 5, in the lower row of tiles, and no
longer at the spine's west edge.

The flow's clock report of run 53 gives, at SS, a latency of 393.1 ps
below the spine root's output, the tiles +17.6 ps from the boundary
registers, a spread of 102.2 ps over the top's registers, and the register
file clocks from -71.4 to +3.0 ps against the mean.

The own checks ran beside the top's sign-off run. scan-check passed (all 41
chains, 5,199 tile and 11,857 top flops), xprop-check passed, and the
targets passed on their inputs: tile utilization 60.2%, SLVT share 21.7% at
the tile and 19.5% at the top, channels 9.936 um and stall bound 3 cycles,
each failing on its damaged copy. The stalled power was 8.3% (19.3 of 232.8
mW), and its damaged copy, with the tiles' clock gates held open, failed at
60.2%.


5. Flat timing
==============

Flat timing, run after the top's sign-off run, passed in both modes at both
corners:

::

    func   slow       34.61         0.00     19.44       0.00      89.02      19.44        0        0  PASS
    func   fast      258.51         0.00      2.35       0.00     259.94       2.35        0        0  PASS
    FLAT TIMING PASS
    note worst hold 2.35 ps u_tile_2 u_tile_2/lo_pos[6]$_SDFF_PN0_/QN -> top u_llr_reorder/gen_tile[2].u_tile/capture_pos[6]$_DFF_P_/D

The path of run 52's miss, u_tile_2/lo_llr[3], is no longer among the five
worst. The worst hold path is still a tile output into the reorder buffer:
u_tile_2/lo_pos[6] reads +2.35 ps flat and +10.4 ps in the top's sign-off
run, the same gap of about 8 ps as in run 52, since sign-off still reads
the tile's views. The next tile-output paths read +10.1 ps flat or more.
Why this path kept less of the ECO's margin than the others was not
traced.


6. Figures
==========

The table compares run 52 and run 53 by the top's sign-off run and flat
timing.

===========================================  ==============  ==============
Figure                                       Run 52          Run 53
===========================================  ==============  ==============
sign-off verdict                             FAIL (ir)       PASS
setup at SS (ps)                             +32.1           +34.6
hold at FF (ps)                              +6.2            +6.9
IR drop, VDD                                 1.34%           1.34%
IR drop, VSS                                 2.142%          1.652%
hold buffers in the ECO                      500             517
flat timing, hold at FF (ps)                 -0.29           +2.35
flat timing, setup at SS (ps)                +32.07          +34.61
standard-cell area (um2)                     10,862          10,864
===========================================  ==============  ==============


7. What is not done
===================

- The tile's views still hold its late derate of 1.05 in every arc. Writing
  them without the tile's derates would mend the cause, but it changes the
  views and so reruns the top from its floorplan; it was not done, and the
  ECO's derate stands in for it. The same derate in the views makes the
  top's setup checks into the tiles' inputs count the tiles' clock latency
  late; flat timing's setup passed at +34.61 ps.
- The tile's ECO was not run again on commit c30986b in this build folder;
  its two script changes since run 51 do nothing at the tile.
- The ECO still buffers every register clock pin over 60 ps at the slow
  corner (939 pins), against the typical corner's limit of 60 ps.
- The clock report still misses two budgets of the specification's section
  12.2: the tiles +17.6 ps from the boundary registers at SS (within ±10
  ps), and the register file clocks -71.4 to +3.0 ps from the mean (-50 ±
  20 ps).
- The nearest VDD and VSS bumps are 25 um apart in the new plan; no bump
  pitch rule of a package was checked.
- Flat hold at the tile outputs is +2.35 ps; no rebuild was made to see how
  it repeats.
- Neither level's release run (``signoff run --release``) nor ``make
  views`` ran on these databases.
