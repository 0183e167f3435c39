.. ===========================================================================
.. top_eco.rst : routed top from its ECO to the signed database
.. ===========================================================================

==============================================================
Run record: top ECO, closure fixes, sign-off and flat timing
==============================================================

1. Runs
=======

Run 16 is the ECO on the routed top of run 15 (``make -f flow/top/top.mk
TOP_TILE_VIEWS=build/selenge_tile/views top-eco``, script
``flow/common/eco_repair.tcl``, six threads and twelve for the detailed
route). It reads the extracted parasitics of its input at both corners and
the flow's constraints, in which scan_en is free, so that shift paths get
hold repair. Its database is the signed top: the complete ``signoff run``
and the project's own checks ran on it. Run 17 tried the last fixes on that
database and stopped in detailed routing; it left no database.

2. ECO: repair and full reroute
===============================

Run 15 had skipped the global-route stage's repair, so after detailed
routing the top missed setup by 137.0 ps at SS on the feeder's arbiter and
hold paths, hold by 51.2 ps at FF, and had 220 slew misses. The ECO runs
``repair_design``, then ``repair_timing`` for setup with a margin of 10 ps
and for hold with a margin of 5 ps, on the extracted parasitics:

::

    [INFO RSZ-0038] Inserted 51 buffers in 90 nets.
    [INFO RSZ-0094] Found 54 endpoints with setup violations.
    [INFO RSZ-0046] Found 1112 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1125 hold buffers.
    worst slack max 15.11
    worst slack min 5.00
    ECO: 3154 nets changed and get new guides.

The first attempt rerouted only the 3,154 changed nets. Its detailed route
stopped in the third pass with DRT-1231 on the scan-enable pin of an
unchanged flop, ``u_feeder/g_stream[5].u_stream/buffer[41]``, beside a new
hold buffer. The ECO now destroys every guided signal wire (68,791 nets)
after the incremental global route and routes the whole top again on 12
threads: 52 minutes, and no violation after 15 passes (37,137, 7,114,
6,098, 626, 207, 159, 129, 109, 107, 80, 66, 25, 1, 1, 0).

The routed result, from the flow's timing on its extracted parasitics:

::

    FINAL func   slow   setup         5.2          0.0        0
    FINAL func   slow   hold         14.8          0.0        0
    FINAL func   fast   hold        -18.5        -28.7        5
    FINAL shift  fast   hold       -114.0      -1234.0       23
    FINAL func electrical violations 46

The five hold misses are inputs of one SRAM of the feeder (g_bank[2]
ren_in and raddr_in) and one scan input, whose nets the reroute changed.
The 46 slew misses lie on nine nets, mostly buffers from placement that
drive 15 to 17 loads in the feeder streams; their slew is nearly the same
at every corner (0.411 ns at SS, 0.396 ns at FF), so the wire's
resistance, not its driver, sets it, and ``repair_design`` could not see
it without estimates for the new nets (EST-0027). The shift-mode misses at
the feeder streams' clock-gate SE pins come from the flow's shift report,
which releases scan_en so that OpenSTA passes the clock through the
gates; sign-off's shift mode holds scan_en at 1 and does not time them.

Flat timing on this database (``make flat-sta``) added one setup miss of
-27.0 ps at SS, a func-mode path from ``scan_in[10]`` into tile 2's chain
whose long wire gave the tile's pin a slew of 344 ps, which the tile's
Liberty view, with no slew limit on its inputs, does not report at the top.

3. Closure fixes
================

Run 17 took run 16's database with its parasitics and put one buffer on
each group of about four loads of the nine nets over the slew limit, and
one buffer halfway along the wire to each tile input over 320 ps (88 nets,
scan_in[10] among them), then repaired hold with a margin of 2 ps:

::

    ECO: 381 slew buffers on 97 nets.
    [INFO RSZ-0032] Inserted 9 hold buffers.
    worst slack max 5.20
    worst slack min 3.81
    ECO: 496 nets changed and 1872 nets of neighbouring cells are routed again.

Only new cells were legalized; every other cell was locked. The nets of
each cell beside a new one were rerouted with the changed nets, against
the DRT-1231 stop of run 16's first attempt. Detailed routing left 21,263
and then 1,870 markers, and stopped in its third pass with DRT-1231 on the
scan input of ``u_llr_reorder/gen_tile[3].u_tile/gen_gather[0].
gen_position[4].pair[9]``, a flop that had neither changed nor a new
neighbour. An incremental detailed route on this top is therefore not
usable: the next run of these fixes routes the whole top again, as run 16
does (about an hour on twelve threads). The fixes were not kept in the
flow, so ``make signoff`` ends at run 16's database.

4. Sign-off and own checks
==========================

The table compares the routed top before its ECO (run 15) with the signed
database (run 16), from the flow's routed timing on extracted parasitics.

============================  ====================  ====================
Figure                        Run 15                Run 16
============================  ====================  ====================
setup at SS, func             -137.0 ps, 53 ends    +5.2 ps
hold at SS, func              -44.3 ps, 106 ends    +14.8 ps
hold at FF, func              -51.2 ps, 522 ends    -18.5 ps, 5 ends
hold at FF, shift (flow)      -135.7 ps, 542 ends   -114.0 ps, 23 ends
slew misses                   220 pins              46 pins
router violations             0                     0
============================  ====================  ====================

The complete ``signoff run signoff/selenge_top.toml --record`` on run 16's
database took 27 minutes on 14 cores; drc finished last. It passed
lock, placement, grid, design, structure, equiv, parasitics, corners,
bench, crossings, macros, exceptions, constrained, sdc, coverage,
routing, power, lvs, mutants and goals, and failed or left open:

::

    FAIL  electrical   slew/func/SS: 46 pins over; worst u_feeder/g_stream[20].u_stream/_1232_/A2 0.4109 ns (at most 0.32)
    FAIL  slack        hold/func/FF: -0.018487 ns, u_feeder/address_bank[2]$_DFF_P_/QN to u_feeder/g_bank[2].u_ram/u_macro/ren_in; 5 of 26894 endpoints miss
    FAIL  clocks       slew/func/TT: 90.48 ps (at most 60), u_feeder/g_bank[5].bank_register[44]$_DFF_P_/CLK; 15 of 12050 pins over
    FAIL  gatesim      synth/test=operands,seed=3: fails from ones: BENCH FAIL llr: cycle 656 (and two more runs, on both netlists)
    FAIL  ir           drop/VDD: 9.6389 % (at most 2), 67.5 mV at clkbuf_leaf_411_clk_regs (195.426, 24.57)
    FAIL  drc          rule/M6.W.2: 211 markers; rule/M7.W.2: 249 markers
    OPEN  size         cells: 60350 cells (at most 48000), buffers and ties aside; 32000 planned
    OPEN  rtl          639 of 12104 registers' next states differ from the RTL
    OPEN  levels       selenge_tile: build/signoff/selenge_tile/report.json says OPEN

The IR drop's worst cells are clock buffers in the channels between tiles
(x 195.4 um and 291.6 um); why the channels drop most was not analysed
further. The flow's own report after the ECO reads 13.0% on VDD at SS. The drc
markers lie at the crossings of the M8 straps with the
M5 straps (y 129.66 um and every 10 um) and of the M9 straps with the
tiles' M6 rails: each via stack leaves an M6 or M7 landing pad as wide as
the 1.6 um strap above it. Both need a new grid and a rerun from the
floorplan. Gate-level simulation fails only from the all-ones start, on
the netlists after synthesis and after layout alike; the RTL from all
ones and from 12 random starts, and the netlists from zeros and three
random starts, pass the same runs. Each miss stands in
``signoff/pending`` with its figure; the run repeated with them listed
gave SIGNOFF OPEN.

The project's own checks on the final databases of runs 10 and 16:

=================  =========================================================
Check              Result
=================  =========================================================
scan-check         all 41 chains exact; 12,050 top and 5,199 tile flops
                   on chains; both negative cases fail as meant (242 s)
flat-sta           FAIL: func SS setup -26.97 ps, func FF hold -18.49 ps,
                   shift FF hold -18.49 ps, tile-to-top hold -6.03 ps at
                   FF; shift SS passes (537 s for four sessions); its
                   three negative cases fail as they should
targets            tile utilization 61.0%, SLVT 20.0% (tile) and 19.6%
                   (top), widest channel 9.936 um, stalled power 8.7%
                   (20.277 of 231.932 mW at TT, test=stalls seed 1,
                   both levels' SPEF): pass; each fails on its damaged
                   input
=================  =========================================================

The flat setup miss starts at ``scan_in[10]``, whose input transition of
211 ps and a 113 ps wire bring a 344 ps slew to tile 2's pin; inside the
tile the first hold buffer then takes 85 ps. The tile's view has no slew
limit on that pin, so the top's own timing passes that path.

5. Open
=======

- The top's grid (IR drop and the M6.W.2 and M7.W.2 markers) needs a
  rerun from the floorplan.
- The slew, hold and flat-timing misses need the closure fixes of run 17
  with a full detailed route.
- The register behind the all-ones gate-level failure is not found.
- The rtl check needs register names kept through synthesis at both
  levels.
- The flat check's short-clock negative case cannot tell a cut clock from
  the real design's own setup miss while that miss stands.
- The shift-mode hold misses at clock-gate SE pins in the flow's own
  report are an artefact of its released scan_en; they were not checked
  further.
