.. ===========================================================================
.. top_closure.rst : top hold, ECO route and register file clocks
.. ===========================================================================

======================================================================
Run record: the top's hold, its ECO route and the register file clocks
======================================================================

1. Runs
=======

Runs 24 to 26 follow run 22, the top routed on the frozen RTL (``runs/
rebuild.rst``). Run 24 is an ECO on run 22's routed database with a new
script for the top, stopped in detailed routing. Run 25 rebuilds run 22 from
synthesis in a second build folder and stops after global routing. Run 26
reruns run 25 from the clock tree with the register file clock fix of
section 5. A complete ``signoff run`` judged run 22's routed database
before any ECO (``-D top_variant=base``). Every stage ran with twelve
threads; run 24's route and run 25's detailed route were stopped by hand.

2. Hold before the ECO
======================

Run 22's clock-tree stage met hold with +4.3 ps on placement estimates, and
its routed database missed hold by 88.6 ps at FF on 987 endpoints, 927 of
them in the feeder. The worst path has a data path of 36 ps (a scan flop's
QN straight into the next flop's SI); its capture clock arrives 114 ps after
its launch clock at FF, against 21 ps on the estimates:

::

    launch  clkbuf_leaf_214_clk_regs          360.9 ps  (366.7 estimated)
    capture clkbuf_leaf_36_u_feeder/stream_clock
                                              474.7 ps  (388.0 estimated)

The capture branch lies behind the feeder's stream clock gate, whose tree
starts at a leaf of the main tree. Its nets in the spine came out of global
routing up to three times longer than their pins' bounding box; the gate's
root net, 73 um between its pins, has 219 um of wire on M4 to M7, and the
stage from its driver to the next buffer's output took 57.4 ps against
22.9 ps estimated. Over all feeder registers the routed clock arrives at FF
26.2 ps later on average than estimated, and up to 87.4 ps later; the
reorder, operand generator and ring node move by less than 9 ps. Global routing detours the clock nets in the spine beside the
register files like any other net, and the tree was balanced on wires that
the route does not keep. The same detours give the clock slew miss of the
feeder's bank registers: the leaf net of g_bank[5] has 24.9 fF of wire for
a bounding box of about 34 um and reads 119.6 ps at TT.

3. ECO on run 22 (run 24)
=========================

The top's ECO now has a script of its own (``flow/top/eco_repair.tcl``);
the tile keeps the shared one, with which its signed run 20 was made. The
changes against run 23's:

- hold repair takes the platform's delay cells, which the don't-use list
  otherwise bars, as the clock-tree stage already does;
- the hold margin is 10 ps instead of 15;
- every cell on a clock net stays in place while the others are legalized,
  and the clock nets keep their routed wires, so that the skew that the
  repair was timed on stays;
- setup and hold are no longer repaired again on global-route estimates:
  in run 23 that estimate read hold 66 ps worse than the extraction after
  the repair, and its repair put global routing over capacity.

The repair on the extracted parasitics needed a sixth of run 23's cells
and met both margins:

::

    [INFO RSZ-0038] Inserted 298 buffers in 334 nets.
    [INFO RSZ-0046] Found 3631 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1423 hold buffers.
    worst slack max 10.77
    worst slack min 10.00
    ECO: 15829 nets changed and get new guides.
    ECO: 55556 signal nets are routed again, 3330 clock nets keep their wires.

Global routing ended without congestion this time, but the full detailed
route again stalled. The table gives its violations after each pass beside
run 22's base route.

======  ===============  ==================
Pass    run 22, base     run 24, ECO
======  ===============  ==================
0       37,033           44,103
1       7,274            7,723
2       5,927            5,244
3       818              1,886
4       180              1,431
5       106              1,381
6       92               1,321
7                        1,265
8                        1,255
9                        1,175
======  ===============  ==================

After pass 9 the markers were shorts and end-of-line keep-outs on M2 and M4
(249 and 125 shorts, 204 and 136 keep-outs). The route was stopped after
110 minutes; it left no database. Run 23, with six times the new cells and
no wires kept, stalled at the same count, so the number of new cells is not
the cause; the markers' places were not written, since the script asked for
no report between passes. The script now writes the repaired database before
its route.

4. Global routing of a rebuild (run 25)
=======================================

Run 25 rebuilt run 22 from the same committed files. It matched run 22
through the clock tree (2,870 hold buffers, +9.8 ps setup and +4.3 ps hold
on estimates), but global routing kept 9 overflows in five gcells beside a
register file's pin edge after the flow's default 30 congestion iterations,
where run 22 had ended with none. Kept, they stop the stage's later
incremental routes (GRT-0116). With 100 iterations the same database ended
with no overflow after 33 extra iterations. Its detailed route was stopped
to free memory for the runs below.

5. Register file clocks (run 22 sign-off)
=========================================

The sign-off run on run 22's routed database failed equivalence, rtl and
every gate-level run of the final netlist:

::

    fail macros: 4 of 2792 macro inputs differ from the synthesised netlist:
      u_feeder.g_bank[5].u_ram.u_macro/rclk, u_feeder.g_bank[5].u_ram.u_macro/wclk,
      u_feeder.g_bank[4].u_ram.u_macro/rclk, u_feeder.g_bank[4].u_ram.u_macro/wclk
    fail final/test=stalls,seed=1: ... BENCH FAIL llr: cycle 686: line 9

The clock-tree stage takes the register files off the tree and hangs each on
the tree net whose arrival suits it. It chose among every clock net, and for
the feeder's banks 4 and 5 it chose nets of the stream clock gate's tree, so
those files were clocked only while a stream was enabled. The choice is now
limited to the nets below the file's own root net through buffers only
(``flow/top/cts_post.tcl``). In run 26 the two files moved to the clk tree,
22 and 23 ps ahead of the register mean at SS (55 and 56 ps before), and
the other ten kept their nets.

6. Sign-off of runs 22 and 26 before an ECO
===========================================

Run 26's route took 67 minutes, beside a CI run, and ended with no
violation after 15 passes; global routing ended with no overflow after 35
extra iterations. Complete ``signoff run`` passes judged both routed
databases before any ECO. Run 22's gave SIGNOFF FAIL: 20 checks passed,
gatesim, equiv, rtl, drc and record failed, and size, ir, slack, clocks and
electrical were open on their pending rows. Its drc check found no marker in
the judged rules on 242 of the die's 1,209 windows, so the grid change made
before run 22 cleared the M6.W.2 and M7.W.2 markers; it failed only because
its pending row had nothing left to hold, and the row is removed. Its
record check failed because ``runs/signoff.csv`` held run 16's figures.
Run 26's, with ``--record``, gave SIGNOFF FAIL with 23 checks passed: drc
failed the same way, on the row that this change removes, and size, ir,
slack, clocks and electrical were open. Equivalence, rtl and all 22
gate-level items passed. The main figures:

====================================  ================  ================  ================
Figure                                run 16, ECO       run 22            run 26
====================================  ================  ================  ================
setup slack at SS, internal           +5.2 ps           -95.5 ps          -71.7 ps
output setup slack at SS              met               -10.8 ps          -413.1 ps
hold slack, worst                     -18.5 ps at FF    -100.2 ps at SS   -53.1 ps at FF
hold misses at FF                     5                 987               627
slew misses at SS                     46 pins           440 pins          440 pins
clock slew at TT                      90.5 ps           119.6 ps          122.8 ps
static IR drop, VDD and VSS           9.64%, 6.91%      5.38%, 7.04%      5.39%, 7.03%
drc markers in judged rules           460               0                 0
logic cells                           60,350            60,836            60,836
equivalence                           see top_eco.rst   fail, 4 pins      pass
gate-level items passed               all-ones fail     12 of 22          22 of 22
====================================  ================  ================  ================

Run 26's output setup miss is tile 1's scan_out[1] driving a 78 fF wire
through a BUFx3 into a BUFx16f at the far end, whose input reads 1,403 ps
of slew at SS; the ECO's design repair is the fix. Its internal setup miss
runs from the g_bank[5] bank registers into the stream buffers; why it is
worse than run 22's was not analysed.

::

    fail output_setup/func/SS: -0.41309 ns (at least 0), u_tile_1/scan_out[1] to scan_out[5]
    fail setup/func/SS: -0.07167 ns (at least 0), u_feeder/g_bank[5].bank_register[54]$_DFF_P_/QN
      to u_feeder/g_stream[7].u_stream/buffer[54]$_DFF_P_/D; 68 of 26896 endpoints miss
    fail hold/func/FF: -0.053051 ns (at least 0), u_feeder/g_stream[10].u_stream/read_index[0]$_SDFFE_PN0P_/QN
      to u_feeder/fd_first[5]$_SDFF_PN0_/SI; 627 of 26893 endpoints miss

7. Not run
==========

The items below stood when this record was written; runs 26e to 27e
(``runs/top_eco_route.rst``) took them up.

- Runs 23 and 24's routes were stopped, so no ECO database of the frozen
  RTL exists; the stalled route's marker places are unknown.
- Run 26 had no ECO, so its hold, slew and setup misses stand as routed.
- The own checks (scan shift, flat timing, targets) did not run on runs 22
  or 26.
- The grid of ``runs/top_ir_grid.rst`` has not been built.
