.. ===========================================================================
.. top_signoff_51.rst : the top's ECO and sign-off in runs 51 and 52
.. ===========================================================================

=========================================================
Run record: the top's ECO and sign-off in runs 51 and 52
=========================================================

1. What ran
===========

Run 51 is ``make signoff SIGNOFF_FLAGS=--record`` on commit a250354, in the
build folder of run 50, so that the top's stages up to its detailed route
were taken from run 50 by their content digests. The tile's ECO ran again,
since the legalizer's reach had changed in its script. The top's final
stage and ECO (run 51e) ran, and then the top's sign-off run, beside the
own checks.

That sign-off run failed electrical on two pins of the test_mode net. It
was stopped after 8 minutes, with its checks up to slack and corners
decided, so that the ECO could run again with the cause mended. The own
checks were stopped with it; scan-check had passed.

Run 52 is the top's ECO (``make top-eco``) on commit acb6b1d, on run 51's
base route, followed by the top's sign-off run, the own checks and flat
timing, run one after another as ``make signoff`` runs them. The tile's
sign-off run was repeated beside the ECO, with the locked limits beside the
checkout, so that its lock check compared them.


2. The tile
===========

With the legalizer's reach of 100 um, the tile's ECO wrote the same
abstract, Liberty views of all three corners and netlist, byte for byte, as
run 49's ECO; its GDS differs only in the cells' time stamps. The top's
floorplan digest, which holds the abstract and the Liberty views, was
therefore unchanged. Its sign-off run passed with the figures of run 49:

::

    figures: bench_window=16 bench_cycles_per_4096=576 synth_cells=41899 die_area_um2=10712 core_area_um2=10264 cell_area_um2=6138.3 wire_length_um=1.6807e+05 power_mw=22.327 period_ns=1.111 setup_slack_ns=0.071661 hold_slack_ns=0.013567 timed_endpoints=20998 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS selenge_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

In that run the checkout had no locked limits beside it, so lock was not
applicable. The repeated sign-off run of section 5 compared them.


3. The top's base and ECO (run 51e)
===================================

Run 50's detailed route ended with 0 violations after 8 passes in 50
minutes, peak 20.7 GB, and 623,515 um of wire. By the flow's routed timing
the base had:

::

    mode   corner check    worst_ps     total_ps  failing
    func   slow   setup        27.9          0.0        0
    func   fast   hold        -26.2      -1630.9      109
    electrical violations 68

63 of the 68 electrical violations were pins of one feeder stream,
u_feeder/g_stream[27], at up to 620 ps; the other five were the pins of the
test_mode net of section 4, at up to 409 ps. The ECO's first repair found 6 slew violations and
buffered 5 nets, repaired 8 setup endpoints by resizing and inserted 500
hold buffers; its second, on the new global route, buffered one more net.
It also gave 939 register clock pins a buffer of their own, each read over
the 60 ps limit at the slow corner (at most 112.4 ps, most 68 to 70 ps).
Its detailed route ended with 0 violations after 8 passes in 63 minutes,
peak 24.8 GB. By the flow's routed timing:

::

    mode   corner check    worst_ps     total_ps  failing
    func   slow   setup        32.8          0.0        0
    func   fast   hold          6.9          0.0        0
    shift  slow   hold         24.6          0.0        0
    electrical violations 2


4. The test_mode net
====================

The top's sign-off run on run 51e failed one check:

::

    FAIL  electrical   7 of 13 items passed, 471 s
            fail slew/func/SS: 2 pins over; worst u_reset_ring/_4_/B 0.3901 ns (at most 0.32), u_reset_ring/_5_/A2 0.39 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 474 s

The two pins are the reset bypass's inputs in the ring's reset pipeline.
Their net is the one that the scan step's port buffer of test_mode drives:
the port lies on the west mouth at x = 98.1 um, and the net runs to the
core's reset pipeline at x = 191 um and on to the ring's at x = 292 um, with
no buffer on the way. The flow holds test_mode at 0 by case analysis, and
the resizer's design repair passes over a net whose driver is constant, so
neither the global route's repair nor the ECO touched it; at run 50's global
route the same pins read 548 ps.

The ECO now lifts test_mode's case analysis around each design repair and
sets it back after (commit acb6b1d). Setup and hold repair still see the
flow's constraints. The tile has no test_mode port, and its ECO does not
change. In run 52 the first design repair found 7 slew violations, one more
than in run 51e, and buffered 6 nets.


5. Run 52
=========

The ECO's first design repair found 7 slew violations and buffered 6
nets, the test_mode net among them; the rest of the ECO did what it did in
run 51e: 939 register clock pin buffers, 8 setup endpoints repaired, 500
hold buffers, and 2 buffers in one net after the new global route. Its
detailed route ended with 0 violations after 8 passes in 57 minutes, peak
24.9 GB, and 624,839 um of wire. By the flow's routed timing:

::

    mode   corner check    worst_ps     total_ps  failing
    func   slow   setup        32.1          0.0        0
    func   fast   hold          6.0          0.0        0
    shift  slow   hold         24.0          0.0        0
    electrical violations 0

The top's sign-off run passed electrical, slack, lvs, drc, gatesim and 23
other checks, and failed one:

::

    FAIL  ir           1 of 2 items passed, 2114 s
            fail drop/VSS: 2.142 % (at most 2), 15 mV at u_feeder/_09320_ (12.177, 150.66)
    figures: bench_window=16 bench_cycles_per_4096=576 synth_cells=66866 die_area_um2=1.1891e+05 core_area_um2=1.1593e+05 cell_area_um2=10862 wire_length_um=6.2484e+05 power_mw=281.4 period_ns=1.111 setup_slack_ns=0.032073 hold_slack_ns=0.006172 timed_endpoints=53278 exceptions=9 excepted_endpoints=46 max_delays_ns=1.111 throughput_excess_cycles=0
    SIGNOFF FAIL selenge_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

VDD dropped 1.34%. The worst VSS point lies at the spine's west edge, in
the feeder, 34 um west of the nearest VSS feed point (46.7, 152.2 um). The
VSS bumps sit half a pitch east of the VDD bumps, so the first VSS column is
50 um from the core's west edge, and the feeder's cells fill the spine up to
that edge (the layout picture of run 52). The grid's own study found the same
corner the weakest, at 1.89% with the register file g_bank[0] there (Run
record: the top's IR grid); run 45e read 1.93%. The item stands in
``signoff/pending``. No bump plan, grid or placement change was tried.

The repeated tile sign-off run passed, lock included:

::

    SIGNOFF PASS selenge_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The own checks ran on run 52's databases beside the top's sign-off run.
scan-check passed (all 41 chains, 5,199 tile and 11,857 top flops) and
xprop-check passed. The targets passed on their inputs: tile utilization
60.2%, SLVT share 21.7% at the tile and 19.5% at the top, channels 9.936
um, stall bound 3 cycles, stalled power 8.3% (19.3 of 232.8 mW), and each
check failed on its damaged copy (the stalled power at 60.2% with the
tiles' clock gates held open).

Flat timing failed hold by 0.3 ps at FF, in both modes, on one path from
tile 2's LLR output register to the reorder buffer's capture register:

::

    func   fast      258.58         0.00     -0.29      -0.29     260.21      -0.29        0        0  FAIL
    Startpoint: u_tile_2/lo_llr[3]$_SDFF_PN0_
    Endpoint: u_llr_reorder/gen_tile[2].u_tile/capture_llr[3]$_DFF_P_

The top's sign-off run, which times the tile through its Liberty view, read
hold +6.2 ps at FF over every endpoint. Setup passed flat at +32.07 ps.


6. Figures
==========

The table compares the top's base route, run 51e and run 52 by the flow's
routed timing, and the sign-off verdicts.

===========================================  ==============  ==============  ==============
Figure                                       Base (run 50)   Run 51e         Run 52
===========================================  ==============  ==============  ==============
setup at SS (ps)                             +27.9           +32.8           +32.1
hold at FF (ps)                              -26.2           +6.9            +6.0
pins over the slew limit                     68              2               0
sign-off run                                 not run         electrical      ir failed
                                                             failed          (VSS 2.142%)
===========================================  ==============  ==============  ==============

The sign-off run of run 52 gave setup +32.1 ps and hold +6.2 ps; that of
run 51e was stopped before it wrote its figures.


7. What is not done
===================

- The top's sign-off run on run 51e was stopped after its slack and corners
  checks; drc, lvs, gatesim, ir and the other later checks did not run on
  that database, and neither did xprop-check, the targets or flat timing.
- The ECO buffers every register clock pin over 60 ps at the slow corner,
  while 60 ps is the typical corner's limit; in run 51e that gave 939
  pins a buffer of their own. No run without them was made.
- The clock report misses two budgets of the specification's section 12.2
  in run 52: the tiles lie +17.7 ps from the boundary registers' mean at SS
  (within ±10 ps), and the register file clock pins lie from -71.6 to +2.6
  ps from the mean (-50 ± 20 ps); run 51e read +17.1 ps and -71.4 to +2.2
  ps. Sign-off times the paths with their own arrivals, and its slack check
  passed.
- The top's VSS drop, 2.142% against 2.0%, is not mended.
- Flat timing's hold miss of 0.3 ps on tile 2's lo_llr[3] into the reorder
  buffer is not mended; the sign-off run through the tile's view does not
  show it.
- The tile's ECO in this build folder was not run again on commit acb6b1d;
  the change does nothing at the tile, which has no test_mode port.
- Neither level's release run (``signoff run --release``) nor ``make
  views`` ran on these databases.
