.. ===========================================================================
.. throughput_bank_collisions.rst : workload throughput below the target
.. ===========================================================================

==========================================
Run record: workload throughput, W = 20
==========================================

1. Cause
========

The first whole-top runs of the bench's workload case measured 622 to 638
cycles per 4,096 symbols against the target of 2(256 + 2W) = 592 cycles. At
full input rate the first sixteen runs started 32 cycles apart, and lanes
that run back to back keep that spacing for ever. A segment occupies 32 words
of the sample buffer, and 32 is 2 modulo 6, so with contiguous segment slots
every lane asked the same bank for its next word in the same cycle. The
arbiter serves one stream a bank each cycle, so streams fell below their
sample reserve and the feeder held the tiles.

2. Fix
======

The feeder now starts its 22 segment slots at irregular word addresses, so
that lanes in lock step spread over the banks (in a lock-step model over run
spacings of 32 to 128 cycles the most lanes on one bank at once fell from 16
to 5). Consecutive run starts are at least (2W + 256) / 8 - 1 enabled cycles
apart, and a read already granted counts as a sample ahead in the hold
condition. None of this changes an output value.

3. Results
==========

The table gives the workload's figure before and after, from the bench run
test=workload (the second row through ``signoff run --only
lock,design,bench`` at the commit that carries the fix).

=====================  ============================  =======
RTL                    cycles_per_4096 (W = 20)      target
=====================  ============================  =======
contiguous slots       622 to 638                    592
staggered slots        592                           592
=====================  ============================  =======

After WINDOW was set to 16 the same run gives 576 cycles, the target
2(256 + 32). The feeder's unit bench measured same-lane run spacing of
exactly 2(256 + 2W) enabled cycles at W = 16, 17, 20 and 24 with no hold.

4. Not checked
==============

The slot layout was checked by simulation at W = 16, 17, 20 and 24 only.
There is no proof that no input pattern makes the banks collide, and gaps in
the input that realign the lanes were exercised only by the random runs of
the feeder's unit bench and by test=stalls.
