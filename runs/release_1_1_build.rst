.. ===========================================================================
.. release_1_1_build.rst : clean build and sign-off runs of run 45
.. ===========================================================================

================================================
Run record: clean build for release 1.1 (run 45)
================================================

1. What ran
===========

Run 45 is ``make signoff SIGNOFF_FLAGS=--record`` on commit efb840b, in a
fresh clone beside the project's folder, with an empty build folder and an
empty HOME. The tile's ``signoff run --release`` followed once the tile's
sign-off run inside ``make signoff`` had ended, beside the top's build. No
other flow ran on the machine; the analyses of the run records of the
tile's scan-input hold buffers and of the ECO's clock pins ran beside it
on one to three threads, and CI ran on a clean clone of a155086 beside the
top's ECO.

Commit efb840b differs from release 1.0 in the changes that the README's
table "Since release 1.0" lists. The top was built on the tile's routed
views of the same run, through its ECO, as ``make top-eco`` does; run 45e
is the top's ECO.


2. Times
========

The table gives the wall time of each part of run 45, from the logs' time
stamps.

=====================================  ========  ========  ==========
Part                                   Start     End       Wall time
=====================================  ========  ========  ==========
tile, synthesis to views               00:26     02:29     2 h 03 min
tile, detailed route of the base       00:40     01:30     50 min
tile, ECO                              01:33     02:23     50 min
tile, sign-off run                     02:29     02:44     15 min
tile, release run                      03:01     03:19     18 min
top, synthesis to the base GDS         02:30     04:35     2 h 05 min
top, global route with its repair      02:59     03:29     30 min
top, detailed route of the base        03:29     04:23     54 min
top, ECO to its GDS                    04:36     05:53     1 h 17 min
top, sign-off run                      05:53     06:30     37 min
flat timing                            06:30     06:42     12 min
own checks, three at a time            05:53     07:19     1 h 25 min
``make signoff``, whole                00:26     07:19     6 h 52 min
=====================================  ========  ========  ==========


3. The tile
===========

The tile's routed timing after its ECO, from the flow's report:

::

    mode   corner check    worst_ps     total_ps  failing
    func   slow   setup        66.6          0.0        0
    func   slow   hold         39.5          0.0        0
    func   fast   setup       316.0          0.0        0
    func   fast   hold         13.5          0.0        0
    electrical violations 0

The ECO inserted one buffer for slew and 155 hold buffers, changed 307
nets, and its detailed route ended with no marker. The sign-off run inside
``make signoff`` (with ``--record``) and the release run gave:

::

    figures: bench_window=16 bench_cycles_per_4096=576 synth_cells=41899 die_area_um2=10712 core_area_um2=10264 cell_area_um2=6139.1 wire_length_um=1.6811e+05 power_mw=22.329 period_ns=1.111 setup_slack_ns=0.064463 hold_slack_ns=0.013501 timed_endpoints=20998 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS selenge_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS selenge_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Against release 1.0's tile (setup +70.3 ps, hold +14.3 ps), setup is 5.8 ps
lower and hold 0.8 ps lower; the tile's scan stitching and its ECO changed
between the two commits.


4. The top's base route
=======================

The top's global route had no overflow, and the stage's repair (3,078
buffers for slew and wire length, 155 cells resized for setup) left setup
at -36.3 ps on the global route's estimate, all four misses on tile 2's
scan inputs (Run record: hold buffers on the tile's scan inputs). The
detailed route ended clean after eight passes. The base route's timing on
its extraction, from the flow's routed timing:

::

    mode   corner check    worst_ps     total_ps  failing
    func   slow   setup        -3.6         -3.6        1
    func   slow   hold          3.1          0.0        0
    func   fast   setup       174.6          0.0        0
    func   fast   hold        -11.0        -50.1        9
    electrical violations 0

The one setup miss is tile 2's scan_in[1]; its scan_in[2] and [3] have
+12.5 and +13.9 ps, and the feeder's arbiter grants +13.9 ps and more. The
table compares the base route with those of runs 35 and 37.

===================================  ===============  ===============  ===============
Figure, base route                   Run 35           Run 37           Run 45
===================================  ===============  ===============  ===============
setup at SS                          -48.4 ps, 56     -22.8 ps, 5      -3.6 ps, 1
hold at FF                           -6.5 ps, 17      -17.9 ps, 26     -11.0 ps, 9
electrical violations                158              0                0
===================================  ===============  ===============  ===============

The clock report on the base route, against the budgets of specification
section 12.2:

::

    latency less the spine root output           405.0    (SS; 257.4 at FF)
    tiles against the boundary registers          +8.7    (SS; +11.7 at FF)
    spread of the top registers                   71.0    (SS; 56.0 at FF)
    register file clocks against the mean        -64.5     -25.7   (SS; -45.0 and -23.5 at FF)
    Clock-gate enable paths with less than 50.0 ps of setup slack at slow: 1

Latency (420 ps), tiles (±10 ps at SS) and spread (110 ps) are met. The
register files miss their band of -70 to -30 ps by 4.3 ps at SS: the latest
one is clocked 25.7 ps before the mean. The one clock-gate enable under 50
ps has +47.8 ps.


5. The top's ECO (run 45e)
==========================

The ECO's repair, from its log:

::

    worst slack max -3.55
    worst slack min -11.03
    [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
    [INFO RSZ-0094] Found 23 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 3 buffers.
    [INFO RSZ-0051] Resized 8 instances: 2 up, 4 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 482 hold buffers.
    worst slack max -2.77
    worst slack min 10.00
    ECO: 2005 nets changed in both repairs.
    ECO: 70910 nets keep the base route's guides.
    ECO: detailed route, 0 markers.

Before that repair, the ECO gave 962 register clock pins a buffer of their
own, each over 60 ps of slew (section 7). The setup repair could not lift
tile 2's scan_in[1] past -2.77 ps: the path from its port is already
buffered with BUFx12f cells along its whole length. The detailed route
ended clean after nine passes. The routed ECO database, from the flow's
routed timing:

::

    mode   corner check    worst_ps     total_ps  failing
    func   slow   setup        -7.6        -10.8        2
    func   slow   hold         12.9          0.0        0
    func   fast   setup       171.5          0.0        0
    func   fast   hold          7.9          0.0        0
    electrical violations 0

The two misses are tile 2's scan_in[1] (-7.6 ps) and scan_in[2] (-3.2 ps).
Its scan_in[3] has +2.9 ps and scan_in[0] +19.5 ps; every other endpoint
has +26.1 ps or more, the feeder's arbiter grants first. Hold and the
electrical checks are met in both modes. The clock report after the ECO:

::

    latency less the spine root output           408.1
    tiles against the boundary registers          +8.0
    spread of the top registers                   97.4
    register file clocks against the mean        -67.7     -28.7
    Hold cells: 1091, of which on paths with less setup slack at SS than
         0 ps       0


6. Sign-off runs, flat timing and own checks
============================================

The top's sign-off run inside ``make signoff`` ran from 05:53 to 06:30 on
run 45e and failed one check, slack, on tile 2's scan inputs:

::

    FAIL  slack        35 of 36 items passed, 467 s
            fail setup/func/SS: -0.00683 ns (at least 0), scan_in[9] to u_tile_2/scan_in[1]; 2 of 26498 endpoints miss, by 0.009249 ns in all
    PASS  electrical   13 of 13 items passed, 440 s
    PASS  equiv        6 of 6 items passed, 215 s
            note: compared only with scan_en = 0, test_mode = 0
    PASS  clocks       16 of 16 items passed, 1021 s
    PASS  drc          3 of 3 items passed, 2170 s
    figures: bench_window=16 bench_cycles_per_4096=576 synth_cells=66461 die_area_um2=1.1891e+05 core_area_um2=1.1593e+05 cell_area_um2=10784 wire_length_um=6.1632e+05 power_mw=281.64 period_ns=1.111 setup_slack_ns=-0.00683 hold_slack_ns=0.006807 timed_endpoints=53241 exceptions=10 excepted_endpoints=46
    SIGNOFF FAIL selenge_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off reads the scan_in[1] path 0.8 ps better than the flow's routed
timing (-7.6 ps), and the same path has +108.4 ps at TT. Its equiv check
proved all 11,850 registers' next states, clocks and resets of the final
netlist, with the tree step's cloned and resized clock gates, equal to the
synthesized netlist's, with scan_en and test_mode at 0. Its clocks check
read at most 43.5 ps of slew at TT on any register clock pin, and the port
registers within 39.6 ps of the mean at SS.

Flat timing of the top with its eight tiles passed in both modes at both
corners, and its four negative cases failed as they should:

::

    mode   corner   setup ps    setup TNS   hold ps   hold TNS   cross su   cross hd   uncons  unannot  status
    func   slow        9.35         0.00     12.94       0.00       9.35      55.11        0        0  PASS
    func   fast      183.26         0.00      6.81       0.00     183.26       7.64        0        0  PASS
    shift  slow      886.81         0.00     12.94       0.00    4453.34      55.11        0        0  PASS
    shift  fast      997.80         0.00      6.81       0.00    4627.26       7.64        0        0  PASS
    FLAT TIMING PASS
    negative flat timing: 4 of 4 cases fail as they should

Its worst setup, +9.35 ps in func at SS, is on the paths from the scan
ports into tile 2 ("cross su"), where the top with the tile's view reads
-6.8 ps. The view takes each scan input's setup check at the 80 ps slew
that it sets as the limit, while the top delivers less at those pins, so
the view is the more pessimistic of the two by about 16 ps on these paths.
The tile-to-reorder hold paths are among those flat timing reads, within
its hold of +6.81 ps at FF.

``make signoff`` exited 2, since the top's sign-off run failed. The own
checks ran three at a time beside the top's sign-off run; the stalled
power, with its negative run, took most of their time. Their
verdicts from the log of ``make signoff``, each after its negative tests
had failed as they must:

::

    SCAN SHIFT PASS: 5 top chains, 4 tile chains alone and 32 through the top ports, 11850 + 5199 flops, both negative tests fail (6_final.odb and 6_final.odb, 318 s)
    XPROP CHECK PASS: no unknown control output after the minimum resets at either level, 4 negative tests fail as meant (28 s)
    tile utilization (cells and taps)    62% +- 2 points        60.2% (59.8% without taps, core 10264 um2)           PASS
    SLVT share, selenge_tile             at most 32%            21.7% (9672 of 44646 cells)                          PASS
    SLVT share, selenge_top              at most 32%            19.0% (13813 of 72625 cells)                         PASS
    channels between tiles               at most 10 um          9.936 um widest (u_tile_6 to u_tile_7), 6 channels   PASS
    stall bound                          within 3 cycles        3 cycles worst, 65 stalls x 8 tiles, 520 at worst    PASS
    standard-cell power while stalled    at most 18% of full    8.3% (19.304 mW stalled, 233.040 mW full)            PASS


7. The ECO's clock pins
=======================

The ECO buffers every register clock pin whose slew exceeds 60 ps, the
sign-off clocks check's limit. That check reads the slew at the typical
corner, while the ECO's session holds the slow and the fast corner, and the
pin's slew property gives the worse of the two. The ECO therefore judged
the pins at SS. Two OpenSTA sessions of one corner each, on run 45's base
route with its extraction and the func constraints, counted the pins over
the limit:

::

    CLKSLEW TT pins over 60 ps: 36, over 50 ps: 42, worst 80.3 ps
    CLKSLEW SS pins over 60 ps: 986, over 50 ps: 1220, worst 109.9 ps

So about 926 of the ECO's 962 clock pin buffers were not needed. Each adds
its delay to its register's clock: the spread of the top registers rose
from 71.0 ps on the base route to 97.4 ps after the ECO, and the latest
gated register from 529.4 to 555.7 ps at SS. The spread still meets its 110
ps budget. The fix is to take the pin list from a session at the typical
corner; it is not built, and this record is its reason.


8. Verdict and what stays open
==============================

The table gives the verdicts of run 45.

==================================  =====================================================
Part                                Verdict
==================================  =====================================================
selenge_tile, sign-off              SIGNOFF PASS (27 checks; 28 in the release run)
selenge_top, sign-off               SIGNOFF FAIL: slack (-6.8 ps on 2 endpoints)
flat timing                         FLAT TIMING PASS, both modes at both corners
own checks                          scan-check, xprop-check and the targets pass
==================================  =====================================================

The table compares run 45 with release 1.0 (run 35).

==============================  ====================================  ====================================
Figure                          Run 35                                Run 45
==============================  ====================================  ====================================
top setup at SS, sign-off       -11.9 ps, clock-gate enable           -6.8 ps, tile 2's scan inputs
top setup, other endpoints      not given                             +26.1 ps or more (flow's timing)
top hold at FF, sign-off        +1.4 ps                               +6.8 ps
top pins over a slew limit      2                                     0
flat timing, setup at SS        -11.9 ps                              +9.35 ps
flat timing, hold at FF         +1.3 ps                               +6.81 ps
latency less the spine root     467.9 ps                              408.1 ps
tiles against the boundary      +18.8 ps                              +8.0 ps
spread of the top registers     92.9 ps                               97.4 ps
register files against mean     -40.1 ps (latest)                     -67.7 to -28.7 ps
==============================  ====================================  ====================================

What stays open after run 45, with its figures:

- Top setup: -6.8 ps and -2.4 ps at SS on tile 2's scan_in[1] and [2], by
  the top's sign-off run with the tile's views. Flat timing reads the same
  paths at +9.3 ps. The tile's 60 ps scan input minimum, committed after
  run 45, removes the tile's hold buffers from these paths; it was judged
  only at the tile's tree stage (Run record: hold buffers on the tile's
  scan inputs), and neither level has been built with it.
- The register files' band of specification section 12.2: the latest
  register file clock is 28.7 ps before the mean at SS after the ECO
  (25.7 ps on the base route), against at least 30 ps.
- The tile tree's halves: flat timing puts the east tiles' registers 42.2
  to 47.2 ps before the top's registers and the west ones 13.1 to 20.9 ps
  before, so the halves still differ by about 28 ps. The clock report's
  figure, the tiles' mean against the boundary registers (+8.0 ps), meets
  its budget.
- The ECO's clock pin buffers are judged at SS instead of TT (section 7).
- llr_ready: its port paths pass sign-off in run 45, and its clock offset
  was not read again.
- Review findings C9 to C12 and C14 of the design review stay open.
- Only one complete build of efb840b ran, so the spread between builds of
  one commit is not measured on this flow.
