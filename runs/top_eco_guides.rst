.. ===========================================================================
.. top_eco_guides.rst : ECO route on the base route's guides
.. ===========================================================================

==============================================================
Run record: ECO route on the base guides, and both rebuilds
==============================================================

1. Runs
=======

Run 30 is the ECO of ``flow/common/eco_repair.tcl`` as changed here, run on
run 28's routed top (the database that run 28e started from) with the tile
views of run 20, in a scratch build folder, on twelve threads. Its ECO had
one design repair; the second one below came after it. Run 31 rebuilds the
tile from placement with the chain order of ``flow/common/scan_stitch.tcl``
and the new ECO (``make tile-views``). Run 32 rebuilds the top from
synthesis on run 31's views, with the tile tree's nets named apart from their
buffers, and run 32e is its ECO (``make top-eco``). Runs 30 and 31 shared the
machine's cores for most of their detailed routes.


2. Cause: where run 28e's repair went
=====================================

Run 28e's ECO met +10.6 ps of setup and +10.0 ps of hold on its own
estimate and read -52.2 ps and -21.2 ps at sign-off after its route. Two
steps of the ECO moved the timing.

- The repair timed every net that it made with no wire at all. Its log
  reads ``[WARNING EST-0027] no estimated parasitics. Using wire load
  models.`` before design repair, which then inserted 142 buffers. The
  feeder's stream inputs on those nets came back at up to 426.7 ps of slew
  after the route, and the setup paths through them at -52.2 ps.
- The ECO destroyed every wire and ran a new global route for all 66,004
  nets, so that every net, the clock tree's included, followed a new guide.
  The tile tree's wires took detours, and the tiles' clock pins fell 48 ps
  apart.


3. Fix
======

The ECO now keeps the extraction where it still holds and the base route
where nothing changed:

- Parasitics: every net is estimated from placement and the extraction is
  then read over the estimate at each corner. A net that the repair leaves
  alone keeps its extraction; a net that it makes or changes gets an
  estimate.
- Guides: the global-route guides of every net are saved before the repair.
  After the repair, a new global route gives the changed nets their guides,
  and every other net gets back the guide that the base route followed.
  The detailed route then routes every net on those guides.
- Second design repair: before the detailed route, design repair runs again
  with every net estimated from its global route, without margin.
- Clock pins: a register clock pin over 60 ps of slew gets a buffer of its
  own beside it. Run 30 found none before its route.

Three tool limits shaped the script, each met in this work:

- The resizer stops with ``[ERROR EST-0104] inconsistent parasitics state``
  when the database changes between the estimate and its first command. The
  removal of the fillers, the renaming of nets and an extraction in the same
  session each caused it, so the fillers and the renaming come first and the
  ECO no longer extracts.
- An incremental global route that starts on a database read from disk gives
  no guide to a net made before it starts, and inside one, setup repair
  stopped with ``[ERROR GRT-0703] No segment was found in the routing that
  connects to the pin position`` on a tile pin's net
  (u_tile_2/scan_in[2]). The ECO therefore runs a complete global route and
  puts the saved guides back.
- The detailed route of only the changed nets is still not used (section 7
  of ``runs/top_clock_tree.rst``).


4. Run 30: the new ECO on run 28's routed top
=============================================

The repair before the route, from the ECO's log:

::

    ECO: 3 nets renamed apart from instances.
    [INFO RSZ-0038] Inserted 142 buffers in 136 nets.
    [INFO RSZ-0094] Found 67 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 565 hold buffers.
    worst slack max -82.79
    worst slack min 10.00
    ECO: 5049 nets changed and get new guides.
    ECO: 65140 nets keep the base route's guides.
    ECO: route on the base guides, 0 markers.

The setup figure before the route is low because the three renamed nets of
the tile tree had no extraction and read their placement estimate. The
detailed route converged as the base route had (violations after each pass
34,864, 6,267, 5,189, 333, 20, 3, 1, 1, 0) in 57 minutes with the cores
shared. The project's routed timing (``flow/common/final_timing.tcl``) on
run 30's extraction reads:

::

    func   slow   setup         2.2          0.0        0
    func   fast   hold         -2.5         -2.5        1
    shift  fast   hold        -11.5        -11.5        1
    electrical violations 30

The table compares run 30 with run 28e, both on run 28's routed top. Run
28e's figures are from its complete sign-off run, run 30's from the
project's routed timing at the flow's slow and fast corners.

=====================================  ===============  ===============
Figure                                 run 28e          run 30
=====================================  ===============  ===============
setup, worst at SS                     -52.2 ps (44)    +2.2 ps
hold, worst at FF, func                -21.2 ps (54)    -2.5 ps (1)
hold, worst at FF, shift               -21.2 ps         -11.5 ps (1)
pins over the slew limit at SS         72               30
worst slew at SS                       426.7 ps         395.5 ps
=====================================  ===============  ===============

The remaining slew misses are return-bus nets of the feeder
(u_feeder/g_bus[2].bus_register[54]: an INVx3 driving nine AO222 inputs
over 90 um, 38.3 fF of wire). Their loads moved in the legalization, so they
took new guides, which detoured past what the placement estimate had seen.
The second design repair on the global-route estimate was added for them
after run 30. The func hold miss is the input port register
u_opgen/port_tag[6], the shift one the scan-enable input of a feeder clock
gate (g_stream[26].g_entry[4].u_entry_gate).


5. Run 31: the tile rebuilt
===========================

The tile was rebuilt from placement with the chain order of run 28 and the
ECO of run 30 (one design repair). Its ECO inserted 3 buffers and 156 hold
cells and kept the base guides on 42,914 of its 44,434 nets, and its
detailed route converged in 7 passes (12,147, 1,366, 934, 25, 10, 4, 0).
The routed timing moved by less than 2 ps from the ECO's estimate for hold:

::

    ECO before repair:  worst slack max 55.97, min 8.28
    ECO after repair:   worst slack max 55.97, min 15.00
    routed, func:       setup +65.9 ps at slow, hold +13.5 ps at fast
    routed, shift:      hold +11.6 ps at fast

The tile's complete sign-off run on run 31 (``signoff run
signoff/selenge_tile.toml``, without --record) gave SIGNOFF PASS with 28
checks: setup +65.7 ps, hold +13.5 ps, cell area 6,139.4 um², power
22.3 mW. The second design repair, added after run 31's ECO, repaired
nothing when the ECO ran again on run 31's routed base in a scratch folder:
no net was over the limit on the global-route estimate. That run was
stopped before its detailed route, so it was not shown that the committed
ECO gives run 31's database again.


6. Run 32: the top rebuilt on run 31
====================================

The top was rebuilt from synthesis on run 31's views (``make top-eco``).
The tree step now names the tile tree's nets apart from their buffers, and
the final report read the base extraction with no STA-1652 warning. Global
routing cleared its overflow in 11 extra iterations, and the detailed route
converged in 9 passes (34,388, 5,612, 5,146, 371, 11, 3, 2, 2, 0) in 48
minutes. Before the ECO, the routed timing reads:

::

    func   slow   setup       -78.5      -1483.9       83
    func   fast   hold        -19.6       -643.9      177
    func   electrical violations 90
    shift  slow   hold        -58.8        -86.8       12
    shift  fast   hold        -53.0       -638.1      167
    shift  electrical violations 90

The worst setup path ends at an SRAM data input of the LLR reorder
(gen_bank[0] wdata_in[59], -78.5 ps, an estimate), through an INVx1 that
drives five loads at 284 ps of slew and a BUFx3 that drives 65; the next
are the enables of the reorder's clock gates (-52.3 ps) and the feeder's
arbiter (-38.5 ps). At the same stage run 28 read -52.7 ps and -13.6 ps.


7. Run 32e: the ECO of run 32
=============================

Run 32e is the committed ECO, both design repairs included, on run 32
(``make top-eco``). The repair and the route, from its log:

::

    worst slack max -78.50
    worst slack min -19.55
    [INFO RSZ-0038] Inserted 138 buffers in 132 nets.
    [INFO RSZ-0032] Inserted 620 hold buffers.
    worst slack max 10.43
    worst slack min 10.00
    ECO: 4831 nets changed and get new guides.
    [INFO RSZ-0038] Inserted 10 buffers in 10 nets.
    ECO: 64977 nets keep the base route's guides.
    ECO: detailed route, 0 markers.

The detailed route converged in 9 passes (34,290, 5,935, 5,088, 437, 49,
24, 14, 14, 0) in 46 minutes. The project's routed timing on run 32e's
extraction reads:

::

    func   slow   setup        -4.4         -4.4        1
    func   slow   hold         20.4          0.0        0
    func   fast   hold          1.4          0.0        0
    func   electrical violations 26
    shift  slow   hold        -58.0        -58.0        1
    shift  fast   hold        -55.5        -62.9        2

The table compares the two ECOs of the top. Run 28e's figures are from its
complete sign-off run, run 32e's from the project's routed timing at the
flow's slow and fast corners; run 32e has had no sign-off run.

=====================================  ===============  ===============
Figure                                 run 28e          run 32e
=====================================  ===============  ===============
setup, worst at SS, func               -52.2 ps (44)    -4.4 ps (1)
hold, worst at FF, func                -21.2 ps (54)    +1.4 ps
hold, worst, shift                     -21.2 ps         -58.0 ps (2)
pins over the slew limit at SS         72               26
worst slew at SS                       426.7 ps         348.7 ps
=====================================  ===============  ===============

What is left:

- The one setup miss ends at an SRAM read address (u_feeder/g_bank[2]
  raddr_in[4]) and is an estimate, since the macro has a typical view only.
- The shift hold misses are the scan-enable inputs of two feeder clock
  gates (u_feeder/g_stream[11].g_entry[6] and g_entry[2]); run 30 had one of
  the same kind (-11.5 ps). The ECO repairs hold in the flow's mode, in which
  scan_en is free; these paths appear only when the shift mode holds the
  scan flops' SE pins, so the repair does not see them.
- 26 pins of the feeder's stream inputs read up to 348.7 ps against 320 ps.
  The second design repair found 10 pins over the limit on the global-route
  estimate; these read below it there and above it once routed.
- No sign-off run, flat timing or own check ran on run 32e in this work.
