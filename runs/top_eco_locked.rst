.. ===========================================================================
.. top_eco_locked.rst : ECO legalization of new cells only
.. ===========================================================================

==================================================================
Run record: ECO with only new and resized cells legalized
==================================================================

1. Runs
=======

The table below lists the runs of this record.

=====  ============  ===========================================================
Run    Level         What ran
=====  ============  ===========================================================
33     both          ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone
                     of commit 8db627b with an empty build folder; stopped in
                     the top's clock tree step, after the tile's part had
                     finished
34     selenge_top   the ECO of this record on run 32's routed top, with the
                     tile of run 31, in a scratch folder; then the project's
                     routed timing and two complete sign-off runs
34     selenge_tile  the same ECO on run 31's routed tile, in a scratch folder
=====  ============  ===========================================================

Run 33 was started first on commit 6d4dc72 and stopped in the tile's
detailed route: a sign-off run of the timing group on run 32e
(``signoff run signoff/selenge_top.toml --only timing``) had shown that the
pending row of the top's clocks no longer failed, so the whole run would have
ended in SIGNOFF FAIL on that row. Commit 8db627b removed the row and runs
the own checks three at a time. Run 33 was stopped again once run 34's top
had met its routed timing, since its top would have repeated run 32e's ECO.


2. Run 33: the tile from an empty build folder
==============================================

The tile's part of run 33 took 2 hours 5 minutes from the start of synthesis
to its views, with other runs on the machine. Its sign-off run inside ``make
signoff`` gave SIGNOFF PASS:

::

    figures: bench_window=16 bench_cycles_per_4096=576 synth_cells=41899 die_area_um2=10712 core_area_um2=10264 cell_area_um2=6140.3 wire_length_um=1.6859e+05 power_mw=22.33 period_ns=1.111 setup_slack_ns=0.070523 hold_slack_ns=0.014256 timed_endpoints=20998 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS selenge_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The lock check reads not applicable in a clone outside the project's
folder. The synthesized netlist equals run 31's once the source attributes
are left out, but the netlists differ from the clock tree step on (tree net
names and leaf assignment), so run 33 did not repeat run 31's database:
setup +70.5 ps against +65.7 ps, hold +14.3 ps against +13.5 ps, cell area
6,140.3 against 6,139.4 um2.


3. Cause: where run 32e's misses came from
==========================================

Run 32e missed three ways by the project's routed timing: 26 pins over the
320 ps slew limit at SS (worst 345.8 ps at sign-off), setup -4.4 ps at SS
at one register file read address, and scan shift hold -58.0 ps at one
clock gate's test enable.

**Slew.** The 26 pins are the loads of four nets of the feeder's return
buses. Three of them kept their drivers and loads; the fourth got a new
driver in the first design repair. All four met the limit on run 32's
routed base. The ECO locked only the cells on clock nets while it
legalized, so the detailed placer took all 53,986 other cells (1,626.7 um
of displacement in all) to make room for 762 new ones. Every net of a
moved cell counts as changed and takes a new global route: 4,831 nets did.
These four nets came out 20 to 37% longer, with more of their wire on M3,
as the table below shows (routed length from the database, slew at the
worst load at SS).

========================================  ============  ============  ============  ============
Net                                       base length   run 32e       base slew     run 32e slew
========================================  ============  ============  ============  ============
u_feeder/g_bus[1].bus_register[15]        138.1 um      166.4 um      216 ps        326 ps
u_feeder/g_bus[0].bus_register[22]        120.4 um      165.4 um      209 ps        326 ps
u_feeder/g_bus[1].bus_register[59]        135.7 um      168.4 um      231 ps        325 ps
u_feeder/net7743 (net10756 in run 32e)    170.2 um      189.3 um      274 ps        349 ps
========================================  ============  ============  ============  ============

The second design repair, on the new global route's estimate, read these
nets below the limit. A 10% margin there did not change that: a first try
of this record's ECO with the old legalization found 11 nets over 288 ps,
against 10 over 320 ps in run 32e, and was stopped before its detailed
route.

**Setup.** The read address path from u_feeder/g_resolve[0].slot_register[3]
to u_feeder/g_bank[2] raddr_in[4] met the repair's 10 ps margin on the
estimates and lost 14.4 ps to the route.

**Shift hold.** The project's shift-mode timing frees scan_en so that the
clock gates pass the clock, and then timed scan_en itself: its ring_clk
input budget launched at ring_clk's mean arrival (149 ps at SS) and was
captured at a clk clock gate (481 ps), since both clocks run at 10 ns in
the shift mode. Sign-off holds scan_en at 1 in the shift mode and times
no path from it, and the specification's mode table does the same.


4. Fix
======

Each change is in flow/common/eco_repair.tcl, flow/common/final_timing.tcl
and the two levels' ECO settings:

- Legalization locks every cell that the repair did not add or resize,
  and every cell on a clock net, and moves only the new and resized ones
  (proc legalize_new_cells). Unchanged nets keep their pins, so they keep
  the base route's guides.
- The first repair's setup margin is 20 ps at the top (10 ps at the tile,
  as before).
- The second design repair keeps a 10% slew margin at the top (none at the
  tile, as before).
- The clock pin repair finds each register's database instance from its
  timing object. The database search by name had missed every register
  whose name holds brackets, which is most of them; on run 32 the repaired
  search found no clock pin over 60 ps.
- The project's shift-mode timing sets a false path from scan_en after
  freeing it, so that it times the shift as sign-off does.


5. Run 34: the top
==================

The repair and the route, from the log:

::

    worst slack max -78.50
    worst slack min -19.55
    [INFO RSZ-0034] Found 133 slew violations.
    [INFO RSZ-0032] Inserted 608 hold buffers.
    worst slack max 20.59
    worst slack min 10.00
    ECO: 68910 cells are locked while new and resized cells are legalized.
    ECO: 1697 nets changed and get new guides.
    [INFO RSZ-0034] Found 17 slew violations.
    [INFO RSZ-0038] Inserted 20 buffers in 17 nets.
    ECO: 1734 nets changed in both repairs.
    ECO: 68230 nets keep the base route's guides.
    ECO: detailed route, 0 markers.

The legalizer moved 847 cells, 1,300.6 um in all and 44.8 um at most.
The detailed route converged to 0 markers. The ECO took 80 minutes on 8
threads beside other runs. The four nets of section 3 came back to their
base lengths (137.9, 120.8 and 136.4 um; net7743 was split by a repair
buffer). The project's routed timing reads:

::

    func   slow   setup         9.3          0.0        0
    func   slow   hold         20.9          0.0        0
    func   fast   hold          4.1          0.0        0
    func   electrical violations 0
    shift  slow   hold         20.9          0.0        0
    shift  fast   hold          3.5          0.0        0

The clock report gives 1,334 hold cells, of which 3 sit on paths with less
than 50 ps of setup slack at SS and none on paths with less than 25 ps.

The first complete sign-off run on run 34 (``signoff run
signoff/selenge_top.toml -D top_variant=eco34``) read every check's items
as met. It ended in SIGNOFF FAIL on three lines: slack and electrical each
on its pending row of run 32e, under which nothing failed any more, and
record against the figures of run 28e in ``runs/signoff.csv``:

::

    FAIL  electrical   13 of 14 items passed, 1571 s
            fail pending/*: nothing fails under the pending row selenge_top:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 1577 s
            fail pending/*: nothing fails under the pending row selenge_top:slack: remove the row
    PASS  drc          3 of 3 items passed, 4584 s
    FAIL  record       16 of 18 items passed, 0 s
            fail hold_slack_ns: 0.005778, recorded as -0.021204 (within 0.0222)
            fail setup_slack_ns: 0.009314, recorded as -0.052242 (within 0.0222)
    figures: bench_window=16 bench_cycles_per_4096=576 synth_cells=66461 die_area_um2=1.1891e+05 core_area_um2=1.1593e+05 cell_area_um2=10346 wire_length_um=6.0781e+05 power_mw=280.34 period_ns=1.111 setup_slack_ns=0.009314 hold_slack_ns=0.005778 timed_endpoints=53227 exceptions=10 excepted_endpoints=46 max_delays_ns=1.111 throughput_excess_cycles=0
    SIGNOFF FAIL selenge_top (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Both rows were removed from ``signoff/pending``, and a second complete run
on the same database renewed the record (``signoff run
signoff/selenge_top.toml --record``):

::

    figures: bench_window=16 bench_cycles_per_4096=576 synth_cells=66461 die_area_um2=1.1891e+05 core_area_um2=1.1593e+05 cell_area_um2=10346 wire_length_um=6.0781e+05 power_mw=280.34 period_ns=1.111 setup_slack_ns=0.009314 hold_slack_ns=0.005778 timed_endpoints=53227 exceptions=10 excepted_endpoints=46 max_delays_ns=1.111 throughput_excess_cycles=0
    SIGNOFF PASS selenge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This is the first SIGNOFF PASS of the top. It judges run 34's database,
built in a scratch folder on run 32's base, and not a ``make signoff`` run.

The worst setup path runs from u_llr_reorder/gen_tile[0] store_count[2] to
a register file's write data pin (u_llr_reorder/gen_bank[0] wdata_in[35]),
an estimate, and the worst hold at FF from the input opd_data[20] to
u_opgen/port_data[20].


6. Run 34: the tile
===================

The same ECO on run 31's routed tile (the tile's ECO settings: 10 ps of
setup margin and no slew margin on the second repair) changed 312 nets,
against 1,568 in the tile's part of run 33 with the old legalization, and
its detailed route reached 0 markers in 7 passes. The project's routed
timing reads:

::

    func   slow   setup        66.3          0.0        0
    func   slow   hold         39.5          0.0        0
    func   fast   hold         14.4          0.0        0
    func   electrical violations 0
    shift  fast   hold         10.9          0.0        0

Run 31's ECO read +65.9 ps and +13.5 ps on the same report. No sign-off
run has judged this tile: the top of run 34 is built on run 31's tile
views, and the next ``make signoff`` builds the tile again.


7. Before and after
===================

The table compares run 32e with run 34 at the top. Run 32e's slack and
slew come from its sign-off timing group, run 34's from its second
complete sign-off run (SIGNOFF PASS).

=====================================  ===============  ===============
Figure                                 run 32e          run 34
=====================================  ===============  ===============
nets with new guides                   4,831            1,734
setup, worst at SS, func               -4.4 ps (1)      +9.3 ps
hold, worst at FF, func                +1.4 ps          +5.8 ps
pins over the slew limit at SS         26               0
worst slew at SS                       345.8 ps         within 320 ps
shift hold, project's timing           -58.0 ps         +3.5 ps
flat timing, func setup at SS          not run          -21.3 ps
clock pins over 60 ps                  none             none
=====================================  ===============  ===============


8. Not run or unchecked
=======================

- Flat timing (``make flat-sta``, run 34 with the tile of run 31) fails in
  func at SS: setup -21.3 ps, -14.2 ps and -2.3 ps from scan_in[10], [9] and
  [11] to the SI pins of tile 2's chain heads. OpenSTA times those SI pins
  with scan_en held at 0. The worst runs at the top through a port net of
  25.7 fF and a BUFx3 that drives 17.6 fF into the tile, and inside the
  tile through three hold cells of 125 ps in all. The top's own sign-off
  times the tile by its Liberty view and passes these paths. Every other
  path meets (setup +9.3 ps, hold +5.8 ps at FF), and scan shift passes
  by 4.4 ns. This stays open in ``signoff/pending``.
- Both parts of run 34 ran in scratch folders beside other runs, and
  ``make signoff`` has not built them.
- The tile of run 34 has had no sign-off run.
- The 10% slew margin of the second design repair was not judged apart
  from the new legalization: with the old legalization it found one net
  more than none did.
- Run 33 did not repeat run 31's tile from the clock tree step on, on the
  same synthesized netlist; the cause was not found.
