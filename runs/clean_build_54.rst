.. ===========================================================================
.. clean_build_54.rst : the signed design built from an empty folder
.. ===========================================================================

=================================================================
Run record: the signed design built from an empty folder (run 54)
=================================================================

1. What ran
===========

Run 54 is ``make signoff SIGNOFF_FLAGS=--record`` on commit efba97b, in a
fresh checkout with an empty build folder, on a new machine of the build
machine's kind (15 cores, 47 GB). Runs 51 to 53, whose databases carry the
design's sign-off, were built in a folder that took earlier runs' stages by
their content digests; run 54 asks whether the committed files alone give
the same layout. For its first 45 minutes, ``.ci/run`` on a clean clone of
the same commit ran beside it and passed all ten steps in 45m05s.

The tile's views were written 1 h 54 min after the start, and the tile's
sign-off run took the next 39 minutes beside the top's build. The top's
detailed route ended 3 h 38 min after the start, and its ECO followed.
The ECO ended 4 h 52 min after the start. The top's sign-off run, the own
checks and flat timing then started. The run was stopped 40 minutes into
the top's sign-off run, when 25 of its checks had passed (lock, slack,
electrical, lvs, equiv, clocks, gatesim, power and ir among them) and none
had failed, and drc and mutants had not ended; so run 54 has no sign-off
verdict of the top.


2. The tile
===========

The tile's sign-off run passed, with the locked limits compared, and gave
the figures of runs 49 and 51 digit for digit; ``--record`` rewrote
``runs/signoff.csv`` with no change:

::

    figures: bench_window=16 bench_cycles_per_4096=576 synth_cells=41899 die_area_um2=10712 core_area_um2=10264 cell_area_um2=6138.3 wire_length_um=1.6807e+05 power_mw=22.327 period_ns=1.111 setup_slack_ns=0.071661 hold_slack_ns=0.013567 timed_endpoints=20998 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS selenge_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile's ECO found 175 hold endpoints and inserted 159 hold buffers, and
its detailed route ended clean.


3. The top's base
=================

The top's global route cleared its overflow in 13 extra iterations, as in
run 50, and its repair left the figures of run 50:

::

    worst slack max 20.8
    worst slack min -34.6

The detailed route ended with 0 violations after 8 passes in 50 min 45 s,
peak 20.4 GB, and 623,515 um of wire, run 50's length. The flow's routed
timing of the base equals run 50's line for line:

::

    mode   corner check    worst_ps     total_ps  failing
    func   slow   setup        27.9          0.0        0
    func   slow   hold        -10.1        -15.6        6
    func   fast   setup       250.7          0.0        0
    func   fast   hold        -26.2      -1630.9      109
    electrical violations 68

The ECO (run 54e) made the moves of run 53: 6 buffers in 6 nets in its first
design repair, a buffer of their own for the same 939 register clock pins,
517 hold buffers on 672 endpoints, and 2 buffers in 1 net in its second
design repair. Its detailed route ended with 0 violations after 10 passes
in 47 minutes, peak 25.1 GB, and 624,874 um of wire, run 53's length. By
the flow's routed timing:

::

    mode   corner check    worst_ps     total_ps  failing
    func   slow   setup        34.6          0.0        0
    func   fast   hold          6.9          0.0        0
    shift  slow   hold         23.5          0.0        0
    electrical violations 0


4. Figures
==========

The table compares run 54 with the runs whose databases carry the sign-off:
run 51 for the tile, run 50 for the top's base and run 53 for its ECO.

===========================================  ==============  ==============
Figure                                       Earlier run     Run 54
===========================================  ==============  ==============
tile: setup at SS, sign-off (ps)             +71.7 (51)      +71.7
tile: hold at FF, sign-off (ps)              +13.6 (51)      +13.6
tile: wire length (um)                       1.6807e5 (51)   1.6807e5
top base: setup after global route (ps)      +20.8 (50)      +20.8
top base: routed setup at SS (ps)            +27.9 (50)      +27.9
top base: routed hold at FF (ps)             -26.2 (50)      -26.2
top base: wire length (um)                   623,515 (50)    623,515
top ECO: hold buffers                        517 (53)        517
top ECO: routed setup at SS (ps)             +34.6 (53)      +34.6
top ECO: routed hold at FF (ps)              +6.9 (53)       +6.9
top ECO: wire length (um)                    624,874 (53)    624,874
===========================================  ==============  ==============


5. What is not done
===================

- The top's sign-off run, the own checks and flat timing did not finish
  on run 54's databases. Its routed ECO has the figures of run 53, whose
  sign-off run passed, but no check was made that the two databases are
  the same byte for byte; run 53's database is not kept.
- Neither level's release run (``signoff run --release``) nor ``make
  views`` ran on run 54.
- The repeat is of one commit on two machines of one kind; the spread
  between builds of the earlier flow, in the README's paragraph on what
  repeats, is not measured again.
