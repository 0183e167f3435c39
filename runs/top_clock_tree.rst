.. ===========================================================================
.. top_clock_tree.rst : the top's clock tree, return buses and ECO route
.. ===========================================================================

=====================================================================
Run record: the top's clock tree, return buses and incremental ECO
=====================================================================

1. Runs
=======

Runs 28a to 28c are trials of the tree step on run 27's placed database, in
a scratch build folder, with four threads. Run 28 rebuilds the top from
synthesis on the changed RTL, with the new tree, the chain order of
``flow/common/scan_stitch.tcl`` and the signed tile of run 20; run 28e is
its ECO (``make top-eco``). Run 29 repeats run 20's detailed route of the
tile from run 20's global-route database. Every stage of runs 28, 28e and
29 ran with twelve threads.

2. Cause: where the setup of run 27e went
=========================================

Run 27e's worst setup path (-75.5 ps at SS) launched at
u_feeder/return_bank[3] 666.8 ps after the clock port and captured at
buffer[30] of stream 22 at 610 ps after the next edge. The launch went
through 15 delay buffers of the register tree's root, the capture through
11 delay buffers in its clock gate's branch, and the two parted 53 ps after
the port. The tree builder had put the tiles' clock pins and the 490 clock
gates on one macro tree and balanced the tiles' 280 ps insertion delay with
delay buffers in each gate's branch. The project's clock report on run
27e's routed database (``flow/top/clock_report.tcl``) reads:

::

    Clock clk at slow, rising arrival in ps (count, mean, minimum, maximum, spread)
      ungated registers          3462     615.1     585.6     662.0      76.3
      gated registers            8527     625.8     564.4     690.0     125.6
      tile registers                8     627.5     600.9     656.0      55.1
      tile boundary registers     413     612.1     573.2     664.3      91.1
    Ten worst setup paths of clk at slow (ps): slack, launch and capture latency, common part, ...
        -75.5   628.6   651.7    52.9  u_feeder/return_bank[3]$_DFF_P_/CLK -> ...buffer[30]$_DFF_P_/D  at wire10765/Y
        -66.3   600.9   667.1    52.9  u_opgen/update_tag[0]$_DFF_P_/CLK -> ...target_register[8]$_DFF_P_/D  at wire10765/Y

The data path itself spent 430 ps in the return-bank select: an SDFHx1
drove 14 loads at 262.8 ps of slew, then an INVx2 29 and a BUFx5 36 bus
selects, and the selected bit went on to the AO222 of 32 streams over half
the spine.

3. Fixes
========

The table below gives the changes that run 28 carries.

========================  =================================================================
Change                    What it does
========================  =================================================================
tile clock tree           The tiles' clock pins leave the net before the tree builder runs
                          (``flow/top/cts_pre.tcl``). A spine root buffer at the centre of
                          the pins drives an H-tree to them and the builder's roots, and
                          the delay that matches the tiles' registers to the top's boundary
                          registers goes in one trunk (``flow/top/cts_post.tcl``).
return buses              Each bus selects its bank's read data from the macros into a bus
                          register, and the streams load from that flop (``rtl/top/feeder.sv``).
hold repair               Hold repair after the tree and in the ECO keeps 20 ps of setup
                          slack at each cell it adds.
chain order               Each scan chain follows its clock branches and ends on the ungated
                          flops nearest its ports (``flow/common/scan_stitch.tcl``).
ECO route                 The top routes the changed nets alone and repairs a second round on
                          their extraction (``flow/common/eco_repair.tcl``, shared with the
                          tile, which keeps its full route).
========================  =================================================================

The chain order was measured on run 27's placement in a scratch folder,
with the old and the new stitcher after the same global placement. The
table below gives the figures of the top's five chains.

==============================================  =============  =============
Figure                                          old order      new order
==============================================  =============  =============
places where neighbours change clock net        4,081          499
groups split across chains                      21             1
chain wire, flop to flop                        18.2 mm        27.2 mm
last flop to scan_out[35]                       411.2 um       106.5 um
==============================================  =============  =============

The one group split across chains is the top's 3,462 ungated clk flops,
more than a chain holds. On the tile the changes of clock net fell from
1,290 to 77.

4. Tree trials on run 27's placement (runs 28a to 28c)
======================================================

The table below gives the tree step's figures on run 27's placed database
with placement parasitics. Run 28a only took the tiles off the builder's
net; run 28b added the spine root and split setup and hold repair; run 28c
matched the tiles to the boundary registers.

==========================  ========  ========  ========  ========
Figure                      run 27    run 28a   run 28b   run 28c
==========================  ========  ========  ========  ========
mean register arrival, SS   608.2     573.6     524.4     not kept
tiles against the boundary  not kept  not kept  +26.2     -7.3
hold cells, tree step       3,078     2,249     880       960
setup after repair (ps)     +4.1      +2.0      +3.5      +2.4
==========================  ========  ========  ========  ========

5. Run 28
=========

Run 28 passed through every stage of ``make top-eco`` up to its ECO. The
table below gives its stage figures beside run 27's, in the flow mode with
scan_en free. The routed figures come from the extraction that the ECO
made before its repair (section 6).

========================  ====================  ====================
Figure                    run 27                run 28
========================  ====================  ====================
hold cells, tree step     3,078                 380
setup after the tree      +4.1 ps               +1.5 ps
global-route overflow     0 after 32 extra      0 after 12 extra
                          iterations            iterations
setup at global route     not kept              -36.0 ps, 16 endpoints
hold at global route, FF  not kept              -12.1 ps, 17 endpoints
detailed route            0 markers, 12 passes  0 markers, 9 passes,
                          71 min                49 min
routed setup at SS        -44.0 ps              -52.7 ps
routed hold               -69.4 ps at FF        -13.6 ps
========================  ====================  ====================

The worst routed setup paths of run 28 run inside the feeder, from stream
registers into feeder_hold and the arbiter's grant registers; they share the
clock down to the register tree's first or second level (343 to 411 ps).
The return-bus paths of run 27e are gone from the list.

The routed database's own extraction read 70.4 ps of setup and 50.3 ps of
hold at first, on scan_in paths into the tiles and on tile 1's LLR capture.
Its SPEF had lost the wire of the tile tree's root and half nets:

::

    [WARNING STA-1652] .../base/6_final.spef line 1288911, pin clock_tile_root:24 not found.

cts_post.tcl names those nets after their buffers, and the SPEF reader took
the nets' nodes for the buffers' pins, so the tiles' registers read 88 ps
early (454.1 ps against 542.5 ps for the boundary registers). The ECO now
renames every net that bears an instance's name and extracts the block
again before its repair. The tree step itself still names the nets so; it
changes at the next rebuild from the clock tree.

6. ECO (run 28e)
================

The ECO first tried the incremental route that run 27e's record proposed: repair on the routed extraction, a detailed route of only the changed
nets, and a second repair round on that route's own extraction. Its repair
met both margins (142 buffers, 597 hold cells, +10.6 ps setup and +10.0 ps
hold). With the repair's neighbours free to move, 4,049 nets changed, and
the first pass of the incremental route still had 2.16 million markers 80%
of the way through. With every unchanged cell locked, 1,511 nets changed,
and the first pass ended with 2.73 million markers; the router then
reported segments that it read as reversed and a broken connection, and
crashed:

::

    Completing 100% with 2730465 violations.
    Error2: bp.y() >= ep.y()( 245853 128637 ) ( 245853 128637 )
    Error: checkConnectivity break, net scan_in[19]
    make[1]: *** [flow/common/orfs_extra.mk:101: do-eco] Error 139

The detailed router of this installation does not route a change on a
routed database; run 17 had stopped with DRT-1231, and an earlier trial outside the
flow, with the nets near the changed cells, had 39,427 markers after its
first pass. The ECO therefore routes in full again at both levels, after
the rename, the extraction and the repair (``flow/common/eco_repair.tcl``).

The full route ran on the ECO's repair, which the rename and the new
extraction had judged on whole parasitics:

::

    ECO: 3 nets renamed apart from instances.
    worst slack max -52.71                      (extraction before the repair)
    worst slack min -13.59
    [INFO RSZ-0038] Inserted 142 buffers in 136 nets.
    [INFO RSZ-0032] Inserted 597 hold buffers.
    worst slack max 10.59
    worst slack min 10.00
    ECO: 66004 nets are routed again in full.
    ECO: full route, 0 markers.

Its global route cleared overflow after 12 extra iterations and its detailed
route ended with no marker after 9 passes (40 min; the stage took 54 min).
The table below gives the flow's final timing of the routed ECO database
(``make top-eco``, both modes, extracted parasitics) beside run 27e's.

=================================  ====================  ====================
Figure                             run 27e               run 28e
=================================  ====================  ====================
setup at SS, func                  -75.5 ps, 78          -52.2 ps, 44
                                   endpoints             endpoints
hold at FF                         -5.7 ps, 7 endpoints  -21.2 ps, 54
                                                         endpoints
slew misses (flow, func)           not kept              72 pins, worst
                                                         426.7 ps
hold cells in the database         5,900                 1,472
hold cells on paths with less      71                    1
than 50 ps of setup slack
=================================  ====================  ====================

The full route moved the timing that the repair had met, as in run 27e, by
less: the repair's +10.6 ps of setup became -52.2 ps. The worst setup paths
run from stream 28's request bank into the arbiter's grant registers,
sharing the clock down to the register tree's second level (410.9 ps of a
577 ps launch). The worst hold misses (-21.2 ps at FF) sit on the LLR
reorder's head registers of tiles 2 and 7, and the slew misses on the
feeder's stream inputs, where the route's detours lengthened nets that the
repair had judged on the base route.

The clock report of run 28e reads:

::

    Clock clk at slow, rising arrival in ps (count, mean, minimum, maximum, spread)
      top registers             11788     554.8     506.6     600.5      93.8
      register file clocks         12     508.6     494.2     521.5      27.3
      tile registers                8     571.9     553.0     600.8      47.8
      tile boundary registers     413     548.1     509.5     588.4      79.0
      spine root output                    82.9
    Clock clk at fast ...
      top registers             11788     361.2     325.0     406.5      81.5
      tile registers                8     376.2     359.5     401.9      42.4
      tile boundary registers     413     359.5     328.2     403.6      75.4
      spine root output                    54.8

The tiles' registers lie 23.8 ps after the boundary registers at SS and
16.7 ps at FF, against the ±10 ps of the specification's clocking budget,
and they spread over 47.8 ps among themselves: the full route gave the tile
tree's wires detours that the tree step's estimates did not have. The
latency below the spine root is 471.9 ps at SS against the budget's
420 ps and 306.4 ps at FF against 280 ps. The spread of the top's own
registers (93.8 ps at SS, 81.5 ps at FF) meets its budget of 110 ps.

7. Repeated route (run 29)
==========================

Run 29 ran the tile's detailed route again from run 20's global-route
database, with the committed settings and twelve threads, in a scratch
build folder beside run 28's route. It gave the same database as run 20,
byte for byte by ORFS's digest, the same marker counts in every pass and
the same wire length:

::

    run 20   5_2_route   2115 s   16895 MB   d391fc716efcd56c70e2
    run 29   5_2_route   2249 s   16595 MB   d391fc716efcd56c70e2

    [INFO DRT-0199]   Number of violations = 11346.   (first pass, both runs)
    Total wire length = 163620 um.                    (both runs)

Global placement also repeated: with the old chain order, the global
placement of the top and of the tile in scratch folders repeated run 27's
and the tile build's chain figures exactly (section 3). The README's note that the
routers do not repeat their results came from builds on different thread
counts; every stage now has a fixed count.

8. Sign-off (run 28e)
=====================

``signoff run signoff/selenge_top.toml --record`` on run 28e's ECO database,
run alone after two tries beside flat timing were killed for lack of
memory, ended:

::

    FAIL  clocks       14 of 16 items passed, 690 s
            fail slew/func/TT: 105.27 ps (at most 60), u_opgen/port_data[29]$_DFF_P_/CLK; 2 of 11850 pins over
    OPEN  slack        29 of 36 items passed, 390 s
            fail setup/func/SS: -0.052242 ns (at least 0), u_feeder/g_stream[28].u_stream/request_bank[0]$_SDFF_PP1_/QN
              to u_feeder/u_arbiter/granted[21]$_SDFF_PN0_/D; 44 of 26491 endpoints miss, by 1.07 ns in all
            fail hold/func/FF: -0.021204 ns (at least 0), u_llr_reorder/gen_tile[7].u_tile/gen_entry[8].stored[1]$_DFF_P_/QN
              to u_llr_reorder/gen_tile[7].u_tile/head[0]$_DFFE_PP_/D; 54 of 26488 endpoints miss, by 0.4274 ns in all
    OPEN  electrical   7 of 13 items passed, 348 s
            fail slew/func/SS: 72 pins over; worst u_feeder/g_stream[28].u_stream/_1032_/B1 0.4267 ns (at most 0.32)
    PASS  size         2 of 2 items passed, 44 s
    PASS  drc          3 of 3 items passed, 1630 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL selenge_top (not signed off): 26 passed; failed: clocks; open: slack, electrical

The size check now passes against the planned 66,000 cells, and its pending
row is gone. Output setup on scan_out[35] no longer misses: each chain ends
by its port. Hold at SS (-1.9 ps) and TT (-6.0 ps) misses on one scan input
in stream 29. clocks failed on two clock pins of the operand port
registers, which sit in the channel below the spine; the tree's level-5
buffer clkbuf_5_16_0_clk_regs drives them directly over about 70 um of the
channel. That miss had no pending row, so the run gave SIGNOFF FAIL; the
row is listed now, and the next run will read OPEN while it stands. The
table below gives the main figures beside run 27e's.

=========================  =====================  =====================
Figure                     run 27e                run 28e
=========================  =====================  =====================
verdict                    OPEN, 26 passed        FAIL, 26 passed
setup at SS                -75.5 ps, 78           -52.2 ps, 44
                           endpoints              endpoints
output setup               -1.9 ps, scan_out[35]  met
hold at FF                 -5.7 ps, 7 endpoints   -21.2 ps, 54 endpoints
slew misses, SS/TT/FF      201/68/62 pins         72/13/6 pins
clock slew at TT           40.6 ps                105.3 ps on 2 pins
synthesized cells          66,214                 66,461
standard-cell area         10,933.7 um2           10,344.2 um2
power, TT                  283.1 mW               281.2 mW
=========================  =====================  =====================

9. Own checks (run 28e with tile run 20)
========================================

The table below gives the project's own checks on run 28e's ECO database
with the tile of run 20. Each also ran its bad input, which failed as it
should.

=================  ==========================================================
Check              Result
=================  ==========================================================
scan-check         SCAN SHIFT PASS: 5 top chains, 4 tile chains alone and 32
                   through the top's ports, 11,850 + 5,199 flops (305 s)
flat-sta           FLAT TIMING FAIL: setup -52.24 ps at SS and hold -21.20 ps
                   at FF in func, hold -1.86 ps at SS, -21.20 ps at FF in
                   shift, -9.95 ps of setup across the tile boundary; the
                   port budgets count from the top's own registers, and 4 of
                   4 negative cases fail as they should
targets-slvt       tile 21.1%, top 20.0% (at most 32%), PASS
targets-channels   9.936 um widest (at most 10 um), PASS
targets-utiliz.    tile 61.0% (run 20), PASS
targets-stall      passed in continuous integration on this RTL (the bound
                   does not depend on the layout)
=================  ==========================================================

10. Not run or failed
=====================

- Stalled power was not measured again on run 28e; its last figure (8.7%)
  is run 27e's.
- The tile was not rebuilt with the new chain order or the shared ECO
  script; its signed database is run 20's, and its chain file in the build
  folder was traced again from that database after a placement run of the
  new stitcher had overwritten it.
- ``make signoff`` did not run whole from a clean checkout.
- The tree step of the committed flow still names the tile tree's root and
  half nets after their buffers; the ECO renames them (section 5).
- Two sign-off runs of run 28e were stopped by the kernel's out-of-memory
  killer, with flat timing and its negative cases beside them, and the run
  was repeated alone.
