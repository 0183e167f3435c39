.. ===========================================================================
.. stall_and_power.rst : traffic, stalls and windows of the stall figures
.. ===========================================================================

=============================================================
Run record: stall bound and standard-cell power while stalled
=============================================================

1. Measurements
===============

Two of the specification's targets are measured by the project's own
checks on the bench's stall run (test=stalls), with stalls inserted into a
sustained stream. The stall bound (``make targets-stall``, in continuous
integration) runs the bench's three stall runs, seeds 1 to 3, on the RTL
and watches the clock gates of every tile. The stalled power (``make
targets-power``, among the own checks of ``make signoff``) runs seed 1 on
the final netlists of both levels and times its windows in OpenSTA. Both
take their runs from the bench list of the top's design description, so
neither runs the workload run (test=workload).

The latest figures are given in the table below. The stall bound depends
on the RTL and the bench only. Both were measured in release 1.0 (run 35),
the stall bound on its RTL and the stalled power on its final databases of
both levels.

=================================  ======================  ======================================  ================================
Figure                             Specification           Latest                                  Run
=================================  ======================  ======================================  ================================
stall bound                        within 3 cycles         3 cycles worst, 65 stalls on each of    run 35 and continuous
                                                           the eight tiles                         integration, seeds 1 to 3
standard-cell power while stalled  at most 18% of full     8.1% (18.760 of 231.789 mW)             run 35, both levels, seed 1
=================================  ======================  ======================================  ================================


2. Traffic of the stall run and of the workload run
===================================================

The two runs read different case files, which the reference model writes
(``make cases``). The table below compares them.

=====================  ==========================================  ==============================================
Item                   test=workload                               test=stalls
=====================  ==========================================  ==============================================
case                   tests/cases/workload, model seed 101        tests/cases/stalls, model seed 102
stream                 96 segments, 3,072 beats                    64 segments, 2,048 beats
operand sets           one, the nominal point (h0 28, h1 14,       19 updates, a new set every three or four
                       scale 84, shaping 6)                        segments among the four operating points
input                  a beat offered in every cycle               gaps from the stall patterns below
llr_ready              always high                                 lows from the stall patterns below
restart                core reset after 581 beats, and the case    core reset after 32·(16 + 2·seed) + 11·seed
                       starts over                                 beats (587, 662, 737), and the case starts over
CONTROL.PAUSE          never written                               never written
length                 5,483 cycles                                6,682, 7,881 and 7,283 cycles (seeds 1 to 3)
=====================  ==========================================  ==============================================

The case files hold no stall. Their events were counted by kind with a
short script over each ``events.hex``. The workload's case holds one
operand update and one flush, and the stall case 19 operand updates and one
flush. Neither holds a pause or a reset event. Every stall of the two runs
therefore comes from the bench itself: from the start of a stream, and in
the stall run from its patterns.

The stall run changes its pattern every 600 cycles, in the fixed rotation
of the table below, starting with pattern seed mod 7. A pattern counter p
starts at the seed and advances with each pattern, and it sets the phase
and some lengths of the periodic patterns. A burst starts with the given
chance in each cycle and lasts up to the given number of cycles.

=======  ================================================  ===================================================
Pattern  Input                                             llr_ready
=======  ================================================  ===================================================
0        a gap in 35% of the cycles, at random             always high
1        a beat offered in every cycle                     low in 45% of the cycles, at random
2        1 + p mod 3 gap cycles in every 7                 low 2 + p mod 4 cycles in every 9
3        gap bursts, 2% a cycle, up to 60 cycles           low bursts, 2% a cycle, up to 40 cycles
4        5 gap cycles in every 13                          low 1 + p mod 5 cycles in every 11
5        stops for 100 cycles before beat 1 of every       always high
         segment, for 2,400 cycles
6        a gap in 25% of the cycles, and bursts of 0.5%    low in 25% of the cycles, and bursts of 0.5% a
         a cycle up to 30 cycles                           cycle up to 30 cycles
=======  ================================================  ===================================================


3. Stalls by cause
==================

A stall is counted once for each rise of stall_q, as the stall-bound check
counts it, and only the stalls that the check judges are given a cause.
Its cause is the set of hold inputs of stall_ctrl (feeder_hold,
reorder_hold and pause) that were set in the cycle before stall_q rose.
The stall-bound harness reads the three hold inputs at every falling clk
edge. The check (``scripts/stall_bound.py``) gives a cause line after each
run's line and one for all runs together. Each counts the stalls with
feeder_hold only, reorder_hold only, both, pause (alone or with a hold) and
none, and the cycles with stall_q set. The check exits as unmeasured when
a run's causes do not add up to its stalls judged, and when a stall had no
hold set, because stall_q rises only from a hold.

The figures come from the stall-bound check on the RTL of commit 6d4dc72,
in Verilator 5.046. Its RTL is that of run 28. The table below gives the
count of each cause, and the cycles with stall_q set out of the run's
cycles.

=============  ================  =================  ====  =====  ====  =====  ====================
Run            feeder_hold only  reorder_hold only  both  pause  none  total  cycles with stall_q
                                                                              set
=============  ================  =================  ====  =====  ====  =====  ====================
stalls seed 1  19                0                  0     0      0     19     730 of 6,683
stalls seed 2  19                0                  0     0      0     19     733 of 7,882
stalls seed 3  19                8                  0     0      0     27     855 of 7,284
seeds 1 to 3   57                8                  0     0      0     65     2,318 of 21,849
=============  ================  =================  ====  =====  ====  =====  ====================

The check's report on the three runs reads:

::

    test=stalls,seed=1      19 stalls judged, 0 excluded by a reset, 0 open at the end, worst 3 cycles
      by cause              19 feeder_hold only, 0 reorder_hold only, 0 both, 0 pause, 0 none, 730 of 6683 cycles with stall_q set
    test=stalls,seed=2      19 stalls judged, 0 excluded by a reset, 0 open at the end, worst 3 cycles
      by cause              19 feeder_hold only, 0 reorder_hold only, 0 both, 0 pause, 0 none, 733 of 7882 cycles with stall_q set
    test=stalls,seed=3      27 stalls judged, 0 excluded by a reset, 0 open at the end, worst 3 cycles
      by cause              19 feeder_hold only, 8 reorder_hold only, 0 both, 0 pause, 0 none, 855 of 7284 cycles with stall_q set
    all 3 runs              65 stalls judged, 0 excluded by a reset, 0 open at the end, worst 3 cycles
      by cause              57 feeder_hold only, 8 reorder_hold only, 0 both, 0 pause, 0 none, 2318 of 21849 cycles with stall_q set

Both cause checks were run once on a copy of the harness with a wrong
cause count. With the reorder_hold stalls left uncounted, the check
stopped at seed 3 with ``not measured: causes read for 19 stalls, 27
judged`` and exit 2. With feeder_hold read as always low, it stopped at
seed 1 with ``not measured: 19 stalls with no hold set before stall_q
rose, cause not read`` and exit 2.

The 19 feeder_hold stalls of each run fall into two groups. One comes 89
edges after the bench starts, while the first stream is starting and
before the restart, and lasts 8 to 10 cycles. The other 18 come in pattern
5 and last 40 to 42 cycles each. The eight reorder_hold stalls of seed 3
last 9 to 27 cycles: two fall in pattern 1 and six in pattern 2. No stall
had both holds set while it lasted. The input gaps of patterns 0, 2, 3, 4
and 6 set feeder_hold in no seed, and the llr_ready lows set reorder_hold
only in seed 3. The workload run has one stall, by feeder_hold at stream
start, of 8 cycles. These edges, lengths and the workload's stall come from
an earlier probe on the RTL of run 28 (commit e5bd453), whose counts by
cause equal the check's. The check does not report them.


4. Stall bound
==============

The check builds the bench in Verilator with a probe bound to every clock
gate, and judges each stall at its end from the last edge that each tile's
gates passed. Its report in continuous integration, on the RTL of run 28,
reads as below, without the cause lines of section 3:

::

    test=stalls,seed=1      19 stalls judged, 0 excluded by a reset, 0 open at the end, worst 3 cycles
    test=stalls,seed=2      19 stalls judged, 0 excluded by a reset, 0 open at the end, worst 3 cycles
    test=stalls,seed=3      27 stalls judged, 0 excluded by a reset, 0 open at the end, worst 3 cycles
    stall bound          within 3 cycles   3 cycles worst, 65 stalls x 8 tiles, 520 at worst   PASS
    negative test, monitor threshold of 2 cycles: worst 3 cycles over 19 stalls, monitor FAIL
    negative test, tile enable delayed by one register: worst 4 cycles over 8 stalls, monitor FAIL

In every one of the 65 stalls each tile's gates last passed the second
edge after stall_q was set, so every tile was frozen at exactly the bound.
Section 3 gives their causes.


5. Stalled power
================

The activity comes from a simulation of seed 1 on the final netlists of
both levels, the top's ECO netlist with the tile's final netlist in its
eight instances, in Verilator with cell models of no delay. The harness
keeps four windows of each kind from it. A stalled window holds the edges at which all eight
tiles' run_en is low, at least 16 of them. A full-load window holds 64 to
128 edges at which no tile is held, each within 32 edges of an accepted
sample beat and more than 1,200 edges after the last reset. OpenSTA reads
each window's VCD with the final parasitics of both levels at the typical
corner, and the standard-cell power is the total less the macros and pads.

In the measurements on runs 27e, 34 and 35 the four full-load windows lay at
edges 1,901 to
2,416, in pattern 4 (5 gap cycles in every 13, llr_ready low 5 cycles in
every 11). The four stalled windows, of 40 edges each, began at edges
2,575, 2,707, 2,839 and 2,972, three edges after the pattern-5 stalls that
the earlier probe of section 3 found at edges 2,572, 2,704, 2,836 and 2,969
on the RTL of run 28. All four were therefore held by feeder_hold. The
check's report in run 35 reads:

::

    stalled     18.760 mW (internal 11.737, switching 5.353, leakage 1.671) over 4 windows, 160 cycles
    full load  231.789 mW (internal 141.863, switching 88.770, leakage 1.156) over 4 windows, 512 cycles
    standard-cell power while stalled    at most 18% of full    8.1% (18.760 mW stalled, 231.789 mW full)            PASS

Its negative test, with the tile clock gates held open, failed as it must:

::

    standard-cell power while stalled    at most 18% of full    60.2% (155.137 mW stalled, 257.531 mW full)          FAIL
    negative test: tile clock gates held open fail as they must

On run 34 with the tile of run 31 the check read 8.0% (18.619 of
231.640 mW), with 60.2% in its negative test, and on run 27e with the tile
of run 20 8.7% (20.384 of 234.790 mW).

The full load of this figure is the stall run's own, not the workload
run's. The power of the sign-off run (280.5 mW at TT in run 35) comes
from test=workload and counts each tile with its own run and each SRAM
macro at the assumed 1.5 mW, so it is an estimate and is not compared here.


6. Not run or unchecked
=======================

- Both figures come from the stall run, whose case is not the workload's.
  The stalls are inserted into a 64-segment stream with changing operand
  sets, and not into the workload's 96-segment stream on one set.
- Every stalled window of the power figure is held by feeder_hold. Seed 1
  has no reorder_hold stall, and the check runs seed 1 only.
- No stall of the stall run comes from pause, which the run never sets.
  The runs that set PAUSE (test=ring, test=operands, test=backpressure) are
  not among the stall-bound check's runs.
- The activity has no cell delays, so glitch power is left out of both
  kinds of window.
- The stall-bound check counts each stall's cause from the holds in the
  cycle before stall_q rose, and not while the stall lasts. The stall
  edges and lengths of sections 3 and 5, and the workload run's stall,
  rest on an earlier probe that is not in the repository. The check does
  not run the workload run.
- The negative test of ``make targets-stall`` damages the monitor and the
  tile enable, not the cause count. The two cause checks were shown to
  fail once, on copies of the harness (section 3).
