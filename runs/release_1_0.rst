.. ===========================================================================
.. release_1_0.rst : clean build and sign-off runs of release 1.0
.. ===========================================================================

=========================================
Run record: release 1.0 (run 35)
=========================================

1. What ran
===========

Run 35 is the release run of commit 70ea96a. It is a fresh clone of that
commit beside the project's folder, with an empty build folder, and it ran
these commands one after another:

::

    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/selenge_tile.toml --release --out build/signoff/selenge_tile.release
    signoff run signoff/selenge_top.toml --release --out build/signoff/selenge_top.release
    make views

The tile's release run started once the tile's sign-off run inside ``make
signoff`` had ended, while the top was still being built. No other flow ran
on the machine during run 35; five single-thread timing analyses and two
global routes on 3 threads, for the flat timing record and for section 4,
ran beside it.

The top was built on the tile's routed views of the same run, through its
ECO, as ``make top-eco`` does. Run 35 is thus both levels' run 35, and the
top's ECO is run 35e.


2. Times
========

The table gives the wall time of each part of run 35, from the logs' time
stamps.

=====================================  ========  ========  ==========
Part                                   Start     End       Wall time
=====================================  ========  ========  ==========
tile, synthesis to views               06:21     08:24     2 h 03 min
tile, detailed route of the base       06:34     07:29     55 min
tile, ECO                              07:32     08:19     47 min
tile, sign-off run                     08:24     08:43     19 min
tile, release run                      08:57     09:15     18 min
top, synthesis to the base GDS         08:25     10:00     1 h 35 min
top, detailed route of the base        08:56     09:49     53 min
top, ECO to its GDS                    10:00     11:09     1 h 09 min
top, sign-off run                      11:09     11:40     31 min
flat timing                            11:40     11:48     8 min
own checks, three at a time            11:09     12:19     1 h 10 min
``make signoff``, whole                06:21     12:19     5 h 58 min
top, release run                       12:01     12:28     27 min
``make views``                         12:21     12:28     7 min
=====================================  ========  ========  ==========

The own checks' time is mostly the stalled power, whose negative test ran
beside the top's release run.


3. The tile
===========

The tile's part took 2 hours 3 minutes from synthesis to its views. Its
routed timing after the ECO, from the flow's report:

::

    mode   corner check    worst_ps     total_ps  failing
    func   slow   setup        71.9          0.0        0
    func   slow   hold         39.2          0.0        0
    func   fast   setup       319.8          0.0        0
    func   fast   hold         14.3          0.0        0
    electrical violations 0

The sign-off run inside ``make signoff`` (with ``--record``) and the release
run after it gave the same figures:

::

    figures: bench_window=16 bench_cycles_per_4096=576 synth_cells=41899 die_area_um2=10712 core_area_um2=10264 cell_area_um2=6139.9 wire_length_um=1.681e+05 power_mw=22.33 period_ns=1.111 setup_slack_ns=0.070271 hold_slack_ns=0.014325 timed_endpoints=20998 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS selenge_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS selenge_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The first line is the run with ``--record``, whose record check writes the
figures and compares none; the release run compares them and passes it.
The release run took 18 minutes. The tile did not repeat run 33's database
(setup +70.3 ps against +70.5 ps), since the ECO changed between the two
commits.

4. The top
==========

The top's base route, before its ECO, from the flow's routed timing:

::

    mode   corner check    worst_ps     total_ps  failing
    func   slow   setup       -48.4       -916.0       56
    func   fast   hold         -6.5        -35.3       17
    electrical violations 158

The ECO (run 35e), from its log:

::

    worst slack max -48.45
    worst slack min -6.54
    [INFO RSZ-0038] Inserted 154 buffers in 147 nets.
    [INFO RSZ-0032] Inserted 751 hold buffers.
    worst slack max 20.11
    worst slack min 10.00
    ECO: 1872 nets changed and get new guides.
    [INFO RSZ-0038] Inserted 17 buffers in 14 nets.
    ECO: 1903 nets changed in both repairs.
    ECO: 68199 nets keep the base route's guides.
    ECO: detailed route, 0 markers.

The detailed route ended clean after eight passes. The top's sign-off run
inside ``make signoff`` then gave:

::

    FAIL  electrical   11 of 13 items passed, 398 s
            fail slew/func/SS: 2 pins over; worst u_feeder/g_stream[5].u_stream/_1219_/B1 0.3321 ns (at most 0.32), u_feeder/g_stream[29].u_stream/_1192_/B1 0.3313 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 408 s
            fail setup/func/SS: -0.011902 ns (at least 0), u_llr_reorder/gen_tile[7].u_tile/gen_control[0].closed$_SDFFE_PN0P_/QN to u_llr_reorder/gen_tile[4].u_tile/gen_gather[1].gen_position[5].u_pair_gate/u_icg/ENA; 1 of 26491 endpoints miss, by 0.0119 ns in all
    figures: bench_window=16 bench_cycles_per_4096=576 synth_cells=66461 die_area_um2=1.1891e+05 core_area_um2=1.1593e+05 cell_area_um2=10365 wire_length_um=6.0957e+05 power_mw=280.49 period_ns=1.111 setup_slack_ns=-0.011902 hold_slack_ns=0.001353 timed_endpoints=53227 exceptions=10 excepted_endpoints=46 max_delays_ns=1.111 throughput_excess_cycles=0
    SIGNOFF FAIL selenge_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, drc, lvs, equiv, clocks, ir and gatesim among
them. Both misses are of the kind that run 32e had and run 34 did not: the
ECO meets its margins on the base route's extraction and the global
route's estimate, and its full detailed route then moves a few nets past
them.

**Setup.** The one endpoint is the enable of a clock gate in the LLR
reorder buffer. The gate sits high in the register tree, so its clock
arrives at 440.8 ps at SS, 168.7 ps before the launching register's
(609.5 ps); the 67.4 ps setup time of the gate comes on top. The base route
had the path at -28.6 ps, the ECO's repair met its 20 ps margin on it
(+20.1 ps worst over all paths), and the routed ECO read -11.9 ps, so the
route took about 32 ps from it. Run 34, the same ECO on run 32's base, met
+9.3 ps, and this path was not among its worst.

**Slew.** The two pins are the far loads of u_feeder/net7889, a return-bus
select that place7890 (BUFx5 at x 66 um) drives over 34.0 fF of wire to
nine AO222 loads between x 109 and 169 um. Their paths have 589.4 ps of
setup slack. The second design repair, on the new global route's estimate
with a 10% margin, did not find them; the detailed route made the wire
longer than the estimate.

The top's clock report on the ECO database:

::

    Clock clk at slow, rising arrival in ps (count, mean, minimum, maximum, spread)
      top registers             11788     563.4     519.0     611.9      92.9
      register file clocks         12     523.3     507.4     539.3      31.9
      tile registers                8     574.3     546.0     611.9      65.9
      tile boundary registers     413     555.5     540.8     590.7      49.9
      spine root output                    95.5
    Hold cells: 1483, of which on paths with less setup slack at SS than
         0 ps       0
        25 ps       0
        50 ps       1
       100 ps       3


5. Own checks and flat timing
=============================

The own checks ran three at a time beside the top's sign-off run, and all
passed. Each also ran on its damaged inputs, which failed as they must. The
lines below are their verdicts from the log of ``make signoff``:

::

    SCAN SHIFT PASS: 5 top chains, 4 tile chains alone and 32 through the top ports, 11850 + 5199 flops, both negative tests fail (6_final.odb and 6_final.odb, 299 s)
    XPROP CHECK PASS: no unknown control output after the minimum resets at either level, 4 negative tests fail as meant (23 s)
    tile utilization (cells and taps)    62% +- 2 points        60.3% (59.8% without taps, core 10264 um2)           PASS
    SLVT share, selenge_tile             at most 32%            21.7% (9672 of 44654 cells)                          PASS
    SLVT share, selenge_top              at most 32%            20.0% (14002 of 69930 cells)                         PASS
    channels between tiles               at most 10 um          9.936 um widest (u_tile_6 to u_tile_7), 6 channels   PASS
    stall bound                          within 3 cycles        3 cycles worst, 65 stalls x 8 tiles, 520 at worst    PASS
    standard-cell power while stalled    at most 18% of full    8.1% (18.760 mW stalled, 231.789 mW full)            PASS

The stall bound counts 57 stalls by feeder_hold and 8 by reorder_hold over
seeds 1 to 3, as before. The run record of the stall bound and stalled
power gives the windows and the negative tests' figures.

Flat timing of the top with its eight tiles:

::

    mode   corner   setup ps    setup TNS   hold ps   hold TNS   cross su   cross hd   uncons  unannot  status
    func   slow      -11.90       -26.05     16.74       0.00      -7.69      53.03        0        0  FAIL
    func   fast      189.50         0.00      1.29       0.00     189.50       1.29        0        0  PASS
    shift  slow      886.43         0.00     16.74       0.00    4436.31      53.03        0        0  PASS
    shift  fast     1001.60         0.00      1.29       0.00    4633.50       1.29        0        0  PASS
    FLAT TIMING FAIL

Its worst setup is the top's clock gate enable of section 4. The crossing
misses are scan_in[10] (-7.7 ps) and scan_in[11] (-6.5 ps) into tile 2's
chain heads, the class that the flat timing record reads on runs 31 and 34
(Run record: flat timing of the scan inputs into tile 2). The four east
tiles are clocked 50.2 to 52.7 ps before the top's registers again, and
the four west ones within -3.6 and +14.3 ps. Its four negative cases
failed as they should (``negative flat timing: 4 of 4 cases fail as they
should``).

6. Release runs
===============

Each level's ``signoff run --release`` ran on the databases of run 35 in a
folder of its own. The tile's:

::

    SIGNOFF PASS selenge_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's first start, at 11:45 beside flat timing and the own checks, was
stopped after its bench check by the kernel's out-of-memory killer while
the stalled power's harness compiled; it had been started as the first
process to be killed, so that ``make signoff`` went on. It was started
again at 12:01, once ``make signoff`` had reached its last check, and gave:

::

    FAIL  electrical   11 of 13 items passed, 351 s
    FAIL  slack        35 of 36 items passed, 362 s
    SIGNOFF FAIL selenge_top (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

Its two misses are those of section 4, with the same figures. Its record
check compared the figures that ``--record`` had written and passed.


7. Views
========

``make views`` ran on the final databases of run 35 and ended with ``VIEWS
PASS``: every view was read back and checked, and each damaged copy failed
as it must. The Selenge-MAP Integration Note, section 2, lists the views
with their sizes from this run.


8. Verdict and what stays open
==============================

The table gives the verdicts of run 35.

==================================  =====================================================
Part                                Verdict
==================================  =====================================================
selenge_tile, sign-off              SIGNOFF PASS (27 checks; 28 in the release run)
selenge_top, sign-off               SIGNOFF FAIL: slack (-11.9 ps), electrical (2 pins)
own checks                          all pass
flat timing                         FAIL: -11.9 ps, and -7.7 and -6.5 ps on two scan
                                    inputs into tile 2
``make signoff``                    fails (exit 2 from make, on the top and flat timing)
``make views``                      VIEWS PASS
==================================  =====================================================

The table below sets run 35 beside run 34, the last top that passed its
sign-off run (an ECO of run 32 in a scratch folder, with the tile of run
31).

===================================  ================  ==================
Figure                               run 34            run 35e
===================================  ================  ==================
top setup at SS                      +9.3 ps           -11.9 ps
top hold at FF                       +5.8 ps           +1.4 ps
top pins over the slew limit         0                 2
flat timing, worst setup             -21.3 ps          -11.9 ps
flat timing, scan inputs to tile 2   -21.3 ps          -7.7 ps
tile setup at SS                     +65.7 ps (31)     +70.3 ps
===================================  ================  ==================

Each open item has a row in ``signoff/pending`` with its figure:
selenge_top:slack, selenge_top:electrical and flat-timing. No check was
skipped or waived in run 35. The tile's release run and the top's second
start ran beside other work of run 35, as section 2 gives; the top's first
start has no result.
