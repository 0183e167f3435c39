.. ===========================================================================
.. top_clock_gates.rst : clock-gate enables and the tile tree's halves
.. ===========================================================================

==================================================================
Run record: clock-gate enables and the tile tree's halves (run 38)
==================================================================

1. What ran
===========

Run 38 repeats the top's tree step and global route (``make top-grt``) on
run 35's placed database, copied into its own build folder so that the
earlier stages were not run again, with twelve threads. It carries the
changes of section 4. Its figures come from the tree step's log, the clock
report (``flow/top/clock_report.tcl``, func mode) on the global route's
database with global-route parasitics, and a timing session on that
database in func mode at both corners on the same parasitics, written like
the final timing but outside the flow. No detailed route ran.

Three trials ran in a scratch folder beside it, none of which is a flow run:

- T1: the tree step of section 4 on run 35's placement without its repair,
  six threads;
- E2: global route of run 35's tree database, three threads, with a rule of
  the default width and spacing on the tile tree's three nets after
  ``flow/top/grt_pre.tcl`` had released every other rule;
- the clock report on run 35's base route (6_final.odb with its SPEF) and
  on run 35's global-route database, with the listing of section 2.


2. Cause: clock-gate enables
============================

The tree builder puts the 487 clock gates on one tree and the 3,453 ungated
registers on a second tree behind a chain of delay buffers, and balances
both by the arrival at the registers. Every gate had a subtree of its own,
two buffers for as few as 8 registers. Its clock therefore arrived the
gate's delay and that subtree's ahead of its registers, and so ahead of the
ungated registers that launch its enable. In run 35 the two trees part at
the trunk buffer (134 ps at SS), and the register tree's nine delay buffers
(190 ps) are shared with no gate, so the derate takes 5% of both unshared
parts as well.

The clock report lists 70 enable paths with less than 50 ps of setup slack
at SS on run 35's base route. All are launched by the LLR reorder's ungated
control registers (store_count, closed) and end on the reorder's small
gates:

::

    Clock-gate enable paths with less than 50.0 ps of setup slack at slow: 70
      u_llr_reorder/gen_tile[*].u_tile/gen_gather[*].gen_position[*].u_pair_gate/u_icg   58 paths, worst   -28.6
      u_llr_reorder/gen_tile[*].u_tile/gen_gather[*].u_word_gate/u_icg           12 paths, worst    -6.9

The gate's clock arrives 30.7 to 112.1 ps before its launch register's on
these paths (mean arrivals, SS).


3. Cause: the tile tree's halves
================================

The west half of the tile tree runs across the feeder's half of the spine,
the east half across the LLR reorder's. In run 35's global route every
M6 row between y 150 and 183 um had a gcell edge at or above the layer's
8 tracks somewhere between x 96 and 192 um, while the east side had rows
with at most 5. The table gives three rows of the guide usage (largest and
mean guides per gcell edge on M6).

==========  ================  ================
Row (um)    West (96-192 um)  East (196-292 um)
==========  ================  ================
153.3       9, 5.5            7, 2.4
167.0       9, 4.5            6, 3.6
181.8       8, 6.6            6, 3.9
==========  ================  ================

Three properties of the global route then decide the layers:

- It orders nets by their rule first and then by length per pin, so the
  tile tree's legs, about 66 um per pin, come last; ``flow/top/grt_pre.tcl``
  releases every rule before the route, and the tile tree's nets never had
  one.
- Its clock layer range applies (the nets are CLOCK and drive no register
  clock pin, and M4 to M7 is stored for clock nets), but where no layer of
  the range has room it places a clock net below it. Of run 35's 1,277
  clock nets that drive only buffers and gates, three have runs longer than
  one gcell on M2 or M3; the tile root net is one, with 22.2 um on M2 at
  y 182 um.
- It assigns each leg its own layers. E2 gave the tile nets priority with a
  default-width rule: the M2 run and the detour to the spine's upper edge
  were gone, but the west leg went on M4 (100.3 um) and the east on M6
  (101.5 um), and the east tiles' clock pins still came 27 to 48 ps before
  the west ones (305.6 to 308.8 ps against 336.2 to 353.6 ps).

The root buffer's own pin access is not the cause: both legs leave it on
the same M5 track to y 167 um. The imbalance is not inherent either, since
the east leg shows the tree's delay with a straight M6 route. Matching by
construction needs both halves on the same layers with priority, which only
the global-route stage can set (section 6).


4. Fixes in run 38
==================

The table gives the changes.

=====================  ==========================================================
Change                 What it does
=====================  ==========================================================
direct clock gates     A gate with at most 20 registers drives them itself: its
                       net is left out of the tree builder, and its ICGx1 is
                       resized to ICGx3 (up to 10) or ICGx4 (up to 20), cells of
                       the same function and pins (``flow/top/cts_pre.tcl``).
                       433 of the 487 gates; the larger 54 keep their subtrees.
tile tree              The spine root (now BUFx16f) drives the two half buffers
                       itself, without the tile root buffer between them
                       (``flow/top/cts_post.tcl``).
clock report           States the four budgets at each corner and lists the
                       enable paths under 50 ps by gate kind; takes global-route
                       parasitics on a globally routed database.
=====================  ==========================================================

On run 35's placement (T1), the pair gate of run 35's worst path was clocked
at 421.9 ps and its ten registers at 496.0 to 498.0 ps, so the ICGx3's own
delay of about 74 ps at SS is what remains between a gate and its
registers. The tree builder now balances these gates with delay buffers
ahead of them, and behind them where one register lies far from the gate
(174 delay buffers against 88).


5. Results
==========

The tree step of run 38 reported:

::

    [INFO FLW-0030] 433 clock gates drive their registers directly.
    [INFO CTS-0036]  inserted 174 delay buffers
    [INFO FLW-0024] Trunk delay: 2 buffers, tiles' registers -5.8 ps from the boundary registers at slow
    [INFO RSZ-0094] Found 4 endpoints with setup violations.     (worst -27.1 ps; run 35: 5, -43.3 ps)
    [INFO RSZ-0032] Inserted 550 hold buffers.                    (run 35: 237)
    worst slack max 3.1
    worst slack min 4.8

The table gives the clock report's budget figures at SS. Run 35's base and
ECO figures are on extracted parasitics, run 38's on the global route's;
the columns at global route are the like-for-like comparison.

=========================================  ==========  ==========  ==========  ==========  ==========
Figure (SS)                                Budget      Run 35      Run 35e     Run 35      Run 38
                                                       base route  ECO route   global      global
                                                                               route       route
=========================================  ==========  ==========  ==========  ==========  ==========
latency less the spine root output         420 ps      467.5       467.9       480.3       480.6
tiles against the boundary registers       ±10 ps      +17.0       +18.8       +10.1       +4.4
spread of the top registers                110 ps      92.1        92.9        91.8        117.3
register file clocks against the mean      −70 to −30  −55.9 to    −56.0 to    −54.8 to    −68.4 to
                                                       −22.4       −24.1       −32.3       −40.3
tile registers, fastest to slowest                     61.4        65.9        41.9        70.1
clock-gate enable paths under 50 ps                    70          not run     96          63
worst of them                                          −28.6       −11.9       −60.2       −48.3
=========================================  ==========  ==========  ==========  ==========  ==========

At global route run 35 lists 80 pair gates (worst −60.2 ps), 15 word gates
(−36.0 ps) and the output port gate (+33.2 ps); run 38 lists 52 pair gates
(−48.3 ps) and 11 word gates (−34.2 ps), all launched by the same control
registers. At FF run 38 gives 311.5 ps of latency (budget 280 ps), +6.5 ps for the
tiles and 102.7 ps of spread.

The table gives the timing at global route (func mode, global-route
parasitics, no repair at that stage in either run).

=============================  ====================  ====================
Figure                         Run 35                Run 38
=============================  ====================  ====================
setup at SS                    −79.1 ps, 104         −48.3 ps, 34
                               endpoints             endpoints
hold at SS                     +10.6 ps              −1.3 ps, 1 endpoint
hold at FF                     −10.9 ps, 3           −26.3 ps, 75
                               endpoints             endpoints
electrical violations          54                    36
=============================  ====================  ====================

The tree step's trunk loop put one delay buffer ahead of the half buffers
and then one ahead of the register roots, since the gap changed sign after
the first; both trees carry one buffer that the other cancels, about 25 ps
of latency. The tile tree's root leg, now on the spine net behind that
delay buffer (net clock_tile10026), again has 58.7 um of M2 in its guide,
and the tile registers spread over 70.1 ps against 41.9 ps for run 35 at
the same stage.


6. Not fixed, failed or unchecked
=================================

- The tile tree's halves are not matched at global route. The fix that
  matches them by construction belongs to the global-route stage, which run
  38 did not change: keep a default-width rule on the tile tree's nets
  through ``flow/top/grt_pre.tcl`` so that they are routed first (E2), and
  route them on M6 and M7 alone, for example in a first pass of their own
  with ``set_nets_to_route`` and ``set_routing_layers -clock M6-M7``.
- Latency and spread miss their budgets at global route (480.6 ps, 117.3
  ps). The deepest branch is the feeder's stream gate (510 registers behind
  an ICGx1 and a subtree of four levels), which sets the target that every
  other branch is padded to; its subtree was not changed.
- The trunk loop of ``flow/top/cts_post.tcl`` should keep the side that it
  chose first and stop when the gap changes sign; that change was not run.
- Clock-gate enables improved by 12 ps at global route (−48.3 ps against
  −60.2 ps, 63 paths against 96), not out of the list: the gate still
  arrives 38.9 to 90.5 ps before its launch register, the ICG's own delay
  and the derate on the two trees' unshared parts.
- The spread of the top's registers grew from 91.8 to 117.3 ps at global
  route, over its budget; the directly driven gates' registers were not
  separated in the report.
- The clock report was not run on run 38's tree database; the tree step's
  own figures above stand for it.
- No detailed route, extraction, sign-off run or own check ran on run 38.
- The slew of the directly driven gates' clock nets was not checked
  against the clock slew limit.


7. Replacement text for the specification's section 12.1
=========================================================

Section 12.1 of the Selenge-MAP Specification no longer describes the tree
of run 38 in two rows of its table and in the sentence on the tile tree's
delay. The derivation is that of sections 2 and 4: a gate's clock arrives
its subtree's delay ahead of its registers, and a gate that drives its
registers itself keeps only the ICG's own delay, about 74 ps at SS. The
replacement rows and sentence follow.

::

    tile clock pins        8              H-tree: the spine root at the     boundary registers' mean
                                          centre of the pins, one buffer    less the tile's insertion
                                          for each half of the spine, and   delay
                                          a leaf buffer 3 um inside the
                                          spine from each pin
    clock gates            487 (433       tree builder's gate tree, delay   gated registers near the
                           ICGx3 or       buffers in the branches of gates  mean
                           ICGx4, 54      with short subtrees
                           ICGx1)
    gated registers        about 8,400    driven by their gate where it     near the mean
                                          has at most 20 registers, else
                                          one tree below the gate

    When the boundary registers are later, the delay buffers go ahead of
    the two half buffers of the tile tree, where every tile shares them.
