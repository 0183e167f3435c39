.. ===========================================================================
.. top_eco_route.rst : the top's new grid and its routed ECO
.. ===========================================================================

=====================================================================
Run record: the top's new power grid and an ECO that routes
=====================================================================

1. Runs
=======

Run 26e is an ECO on run 26's routed database, in a copy of its build
folder; it was stopped in its detailed route. Run 27 rebuilds the top from
the floorplan on the grid of ``runs/top_ir_grid.rst``, on the frozen RTL and
the signed tile of run 20, and run 27e is its ECO (``make top-eco``). Every
stage ran with twelve threads. Runs 26e and 27 shared the machine during
their detailed routes.

2. Where the ECO route stalled (run 26e)
========================================

Run 26e ran the ECO script of runs 23 and 24 with one change: the clock
nets lost their wires too. Its repair met both margins on the extracted
parasitics:

::

    [INFO RSZ-0038] Inserted 306 buffers in 347 nets.
    [INFO RSZ-0032] Inserted 2165 hold buffers.
    worst slack max 9.83
    worst slack min 10.01
    ECO: 14697 nets changed and get new guides.

Its detailed route followed run 24's, so the kept clock wires were not the
cause. The router now wrote its markers after every pass. After the third
pass, 1,826 of its 2,815 markers lay in one 25 um square at (125, 125) um,
most of them within 10 um below register file g_bank[4] of the feeder, where
the feeder's stream queues meet the bank outputs; the routed top without an
ECO had none there after its fifth pass. The 12 um box (130 to 142 um, 126
to 138 um) where they sat had guides of 1,095 nets, against 966 in the base
route, while the strip below the file held only 73 more cells (1,323
against 1,250). The ECO's guides came from an incremental global route,
which printed no congestion report; the flow's full global route had needed
33 and 35 extra congestion iterations to clear its overflow in runs 25 and
26.

A full global route of run 26e's repaired database, with the flow's layer
capacities and 100 congestion iterations, ended with no overflow after 32
extra iterations. Its detailed route was stopped in its first pass to free
the machine for run 27, so that replay shows only the global route.

The ECO script now destroys every signal wire, global-routes the whole top
again with the settings of ``flow/top/grt_pre.tcl``, and then runs the full
detailed route (``flow/top/eco_repair.tcl``).

3. The new grid (run 27)
========================

Run 27 took the grid of ``runs/top_ir_grid.rst`` into ``flow/top/pdn.tcl``
and was rebuilt from the floorplan. Without the core's M6 straps, M6 gave
global routing 11.0% more capacity than in run 26 (788,509 against 710,644
in the router's resource count). Run 27's
global route ended with no overflow, its detailed route with no violation
after 12 passes in 71 minutes. A ``signoff run --only ir,drc -D
top_variant=base`` on its routed database read:

::

    Percentage drop  : 1.46 %        (VDD)
    Percentage drop  : 1.91 %        (VSS)
    PASS  drc          3 of 3 items passed, 4482 s
            note: the deck ran on 242 of the die's 1209 windows; --seed draws others

Its ir check failed only on the pending row that held the old grid's miss,
which is removed.

4. The ECO on run 27 (run 27e)
==============================

The repair on run 27's extracted parasitics took more hold cells than runs
24 and 26e, since run 27 missed hold by more (-69.4 ps at FF on 961
endpoints):

::

    [INFO RSZ-0038] Inserted 232 buffers in 249 nets.
    [INFO RSZ-0046] Found 3551 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2381 hold buffers.
    worst slack max 2.20
    worst slack min 10.01
    ECO: 58433 nets are routed again.

The global route cleared its overflow after 16 extra iterations. The
detailed route ended with no violation after 13 passes in 55 minutes; the
whole stage took 72 minutes. The table gives the violations after each pass.

======  ================  ================  ================
Pass    run 26e, ECO      run 27, base      run 27e, ECO
======  ================  ================  ================
0       42,645            35,462            36,948
1       10,518            7,217             7,392
2       8,914             6,040             6,758
3       2,815             546               819
4       stopped           123               239
5                         52                72
6                         22                37
7                         18                36
8                         18                33
9                         1                 30
10                        1                 8
11                        0                 8
12                                          0
======  ================  ================  ================

The flow's routed timing of both databases (``make top-final`` and ``make
top-eco``, func mode):

====================================  ================  ================
Figure                                run 27, base      run 27e, ECO
====================================  ================  ================
setup slack at SS                     -44.0 ps, 42      -75.5 ps, 78
hold slack at SS                      -82.6 ps, 273     +16.9 ps
hold slack at FF                      -69.4 ps, 961     -5.7 ps, 7
slew misses                           239 pins          201 pins
mean clk arrival at SS                622.6 ps          622.8 ps
====================================  ================  ================

The ECO repaired the base route's misses, and the new full route then made
others. Its setup and slew misses lie on feeder nets whose routes came out
longer than the base route's, on which the repair was timed; the worst slew
is 444.6 ps at place8603/A. A second repair round on run 27e's own
extraction, with an incremental route of only the nets that it touches, is
the next step; it is not in the flow.

5. Sign-off and own checks on run 27e
=====================================

A complete ``signoff run signoff/selenge_top.toml --record`` judged run
27e's ECO database. Its first run gave SIGNOFF FAIL with 25 checks passed:
clocks failed only on its pending row, since the clock slew miss of the
g_bank[5] bank registers is gone in run 27's route, and size, slack and
electrical were open. The row was removed and the run repeated. The first
repeat was killed by the kernel's out-of-memory killer beside the flat
timing and stalled power checks; the second gave SIGNOFF OPEN with 26 checks passed and size, slack and electrical open on
their rows. The main figures, beside run 26 before its ECO:

====================================  ================  ================
Figure                                run 26            run 27e, ECO
====================================  ================  ================
setup slack at SS, internal           -71.7 ps          -75.5 ps, 78
output setup slack at SS              -413.1 ps         -1.9 ps, 1
hold slack at FF                      -53.1 ps, 627     -5.7 ps, 7
slew misses at SS, TT, FF             440, 199, 179     201, 68, 62
clock slew at TT                      122.8 ps          40.6 ps
clock latency, skew, port skew, SS    613.9, 147.0,     622.8, 125.6,
                                      43.6 ps           46.7 ps
static IR drop, VDD and VSS           5.39%, 7.03%      1.46%, 1.91%
drc markers in judged rules           0                 0
standard-cell area                    10,606 um2        10,934 um2
power on the workload, TT             283.2 mW          283.1 mW
equivalence, rtl, gate-level items    pass, pass, 22    pass, pass, 22
====================================  ================  ================

The sign-off run's worst paths:

::

    fail setup/func/SS: -0.075512 ns (at least 0), u_feeder/return_bank[3]$_DFF_P_/QN
      to u_feeder/g_stream[22].u_stream/buffer[30]$_DFF_P_/D; 78 of 26896 endpoints miss
    fail output_setup/func/SS: -0.001914 ns (at least 0),
      u_llr_reorder/gen_tile[7].u_tile/capture_llr[5]$_DFF_P_/QN to scan_out[35]
    fail hold/func/FF: -0.005708 ns (at least 0), u_feeder/g_bank[5].bank_register[21]$_DFF_P_/QN
      to u_feeder/stage_valid[4]$_SDFF_PN0_/SI; 7 of 26893 endpoints miss
    fail slew/func/SS: 201 pins over; worst place8603/A 0.4446 ns (at most 0.32)

The own checks ran on run 27e with the tile of run 20, each with its
negative test:

============================  ==================================================
Check                         Result
============================  ==================================================
``make scan-check``           pass: 5 top chains, 4 tile chains alone and 32
                              through the top's ports, 12,051 and 5,199 flops;
                              both negative tests fail (264 s)
``make xprop-check``          pass at both levels; 4 negative tests fail (23 s)
``make flat-sta``             fail: setup -75.5 ps at SS and hold -22.5 ps at
                              FF in func, hold -5.7 ps at FF in shift,
                              tile-to-top setup -11.1 ps (652 s)
flat timing, negative cases   3 of 3 damaged cases fail
                              (``tests/flat_sta/negative.sh final``)
``make targets``              utilization 61.0%, SLVT 21.1% and 19.3%,
                              channels 9.936 um, stall bound 3 cycles, stalled
                              power 8.7% (20.4 of 234.8 mW): all pass; the
                              negative tests fail
============================  ==================================================

``make flat-sta`` stopped at its failing timing run, so its negative cases
ran by hand afterwards. Its func hold miss lies on the smp_data inputs into
the feeder's port registers, which the top's own sign-off run meets: in flat
timing the SDC's port budgets count from the clock tree's mean arrival over
every register, the tiles' included (the chosen pin is inside u_tile_0),
and not over the top's own.

6. Not run
==========

- Run 26e's detailed route and the replay's were stopped, so neither left a
  routed database.
- The second repair round of section 4 was tried outside the flow only as
  far as its repair: on run 27e's extraction, 142 buffers and 226 hold cells
  met +10.25 ps of setup and +10.00 ps of hold, and 1,354 cells were new,
  resized or moved. It was stopped before its route to free memory for the
  sign-off run.
- The flat timing check's negative cases ran by hand, after ``make
  flat-sta`` had stopped at its failing timing run.
