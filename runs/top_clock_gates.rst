.. ===========================================================================
.. top_clock_gates.rst : clock-gate enables, tree depth and the tile tree
.. ===========================================================================

============================================================================
Run record: clock-gate enables, tree depth and the tile tree (runs 38 to 42)
============================================================================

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


8. Second round: what ran
=========================

The second round changes the tree step and the global route's clock
settings and judges each change after the tree step and at the global route,
in variant folders of run 35's build beside base, from run 35's global
placement with the merged input port step (``do-3_4_place_resized`` to
``do-3_place.sdc`` once, then ``do-4_1_cts do-4_cts`` and ``do-5_1_grt``),
with eight threads. Runs 39 and 40 took the global route without the stage's
repair hook (``POST_GLOBAL_ROUTE_TCL`` empty), run 41 with it; run 42 was
stopped after its tree step. The figures come from the tree step's log, the
clock report on the tree database (placement estimate) and on the global
route's database (global-route parasitics), and a timing session on the
global route's database in func mode at both corners, written like the
final timing but outside the flow.

The table gives the runs.

======  =======================================================================
Run     Changes (each run carries those before it)
======  =======================================================================
39      trunk loop keeps its first side; feeder's stream gate cloned into
        eight gates; tile tree routed first on M6 and M7
40      a buffer for each tile column in place of the leaf buffers; spine root
        BUFx24; trunk buffers beside the spine root; design repair after the
        cloning; register file reach doubled where the near tree misses
41      skew trim after the tree step; global route with the stage's repair
42      a third register file pass, taken out again (tree step only)
======  =======================================================================

Two trials ran outside the flow. R39o is the global route of run 39's tree
database with run 38's ``flow/top/grt_pre.tcl``. The trim trial ran the skew
trim of section 10 on run 39's tree database with the placement estimate.


9. Second round: causes
=======================

9.1 Trunk loop
--------------

The loop chose its side by the sign of each new gap, so a buffer that
overshot was answered by one on the other side. In run 38 the tile trunk and
the register trunk each carried one BUFx8, and the register one (32.6 ps at
global route) added to every top register's latency.

9.2 Depth of the tree
---------------------

The tree builder pads every branch to its deepest one. In run 38 that was
the feeder's stream gate: one ICGx1 for 510 registers spread over 276 by
57 um, with a subtree of four levels that put its registers 200 to 260 ps
below the gate (clock 378.8 ps, registers 581.1 to 641.5 ps at global
route), against about 80 ps below a gate of 64 registers. The gate tree's
east half carried five delay buffers (108 ps) to match it. A stronger gate
cell would take only part of the gate's own 36.8 ps; the subtree's depth comes
from the registers' spread, which only more gates at the registers remove.
Cloning keeps the gate's function: each clone has the gate's enable, scan
enable and clock, and the sign-off's equivalence check proves clock gates as
enables and handles cloned registers, so it should accept the clones. That
check did not run.

The clones put the enable and scan-enable nets across the spine. At run 39's
global route their slew reached 821 ps and the enable path of the stream gate
had −90.3 ps; 146 pins broke the slew limit.

9.3 Spread
----------

In run 38 the spread of 117.3 ps ran from a direct gate clocked early
(524.2 ps) to the stream gate's subtree (641.5 ps). With the gate cloned
(run 39) the late end moved to direct pair gates behind up to seven of the
tree builder's delay buffers (600.8 ps) and the early end to a buffer gate of
the feeder (486.3 ps). Both tails are thin: 43 registers lie within 10 ps of
each end. The global route lengthened the tails more than the placement
estimate did (99.5 ps after the tree step, 114.5 ps at global route), most
where a path has many delay buffers.

9.4 Tile tree
-------------

R39o shows the effect of the global-route settings on one tree: with run 38's
settings the tiles' registers spread over 55.4 ps (the west tiles' pins 286.1
to 297.3 ps, the east 241.9 to 245.0 ps), with 32.5 um of M2 on the spine
net; with the tile nets first and the clock layers at M6 and M7 (run 39) over
18.6 ps, with no M2 or M3 run. In run 39 the two half nets still took
different Steiner trees, a bar along the top edge in the west and one along
the middle in the east, so the west tiles came 11 to 15 ps later. The half
buffers' inputs had 108 and 118 ps of slew, on a spine net that also carried
the register trunk's first buffer 35 um away, which took 52 ps.

In run 40 every net of the tile tree leaves the spine's centre row: the
guides have M6 at y 153 um only in the buffers' own gcells, and both halves
climb to between 167 and 181 um and come back on M7, the west higher and
with more steps than the east. What takes the centre row's M6 capacity was
not found; the core grid's M5 to M8 via stacks are one candidate.

9.5 Register file clocks
------------------------

The register file step picks the tree net whose arrival comes nearest the
wanted one within 60 um. With the shallower tree two feeder files found only
nets 19 ps later than wanted, and came 27.7 ps before the mean at run 40's
global route, outside their 50 ± 20 ps.


10. Second round: fixes
=======================

The table gives the changes and the files that carry them.

=====================  ==========================================================
Change                 What it does
=====================  ==========================================================
trunk loop             keeps the side of the first gap and stops when the gap
                       changes sign, taking out the last buffer where the gap
                       before it was smaller (``flow/top/cts_post.tcl``)
gate cloning           a gate with more than 128 registers becomes one gate for
                       each group of at most 64, split in halves by location,
                       each placed at its group's centre; design repair runs
                       again after it (``flow/top/cts_pre.tcl``)
tile tree routing      the tile tree's nets keep a rule of the default width so
                       that they are routed first, and the clock layers are M6
                       and M7 for every net that drives no register
                       (``flow/top/grt_pre.tcl``)
tile columns           one BUFx8 for each column of tiles on the spine's centre
                       line drives the column's two pins, in place of a leaf
                       buffer at each pin; the spine root is a BUFx24; both
                       trunks start beside the spine root
skew trim              up to 12 passes: above the latest register the delay
                       buffer nearest the root that can go without pushing its
                       registers 35 ps before the mean is taken out, above the
                       earliest one a BUFx8 goes ahead of the highest gate or
                       buffer whose registers stay within 35 ps after it
register file clocks   the reach doubles to 120 um where no net within 60 um
                       comes within 10 ps of the arrival wanted
clock report           each tile's clock pin at both corners and each tile tree
                       net's guide length by layer
=====================  ==========================================================

The gates with at most 20 registers still drive them directly. Their
registers sit in both tails of the spread, but the trim shortens those tails
without giving the gates subtrees again.


11. Second round: results
=========================

The tree step of run 41 reported:

::

    [INFO FLW-0031] u_feeder/u_stream_gate/u_icg: 510 registers in 8 groups, 7 clones.
    [INFO RSZ-0038] Inserted 13 buffers in 10 nets.
    [INFO FLW-0030] 433 clock gates drive their registers directly.
    [INFO CTS-0036]  inserted 154 delay buffers
    [INFO FLW-0032] Skew trim: 2 delay buffers out, 2 in, registers -33.8 to 34.5 ps around a mean of 470.5 ps at slow
    [INFO FLW-0024] Trunk delay: 2 buffers ahead of the register roots, tiles' registers -7.4 ps from the boundary registers at slow

On run 39's tree the trim trial took the spread after the tree step from
99.5 to 63.9 ps at SS and from 64.2 to 59.3 ps at FF, in 56 s.

The table gives the clock report's budget figures at SS. Run 35's base and
ECO figures are on extracted parasitics, the others on the global route's;
run 41's come after the stage's repair, which leaves clock nets alone.

=========================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure (SS)                                Budget      Run 35      Run 35e     Run 35      Run 38      Run 41
                                                       base route  ECO route   global      global      global
                                                                               route       route       route
=========================================  ==========  ==========  ==========  ==========  ==========  ==========
latency less the spine root output         420 ps      467.5       467.9       480.3       480.6       420.7
tiles against the boundary registers       ±10 ps      +17.0       +18.8       +10.1       +4.4        −0.2
spread of the top registers                110 ps      92.1        92.9        91.8        117.3       79.8
register file clocks against the mean      −70 to −30  −55.9 to    −56.0 to    −54.8 to    −68.4 to    −51.5 to
                                                       −22.4       −24.1       −32.3       −40.3       −26.1
tile registers, fastest to slowest                     61.4        65.9        41.9        70.1        26.2
clock-gate enable paths under 50 ps                    70          not run     96          63          17
worst of them                                          −28.6       −11.9       −60.2       −48.3       +20.3
=========================================  ==========  ==========  ==========  ==========  ==========  ==========

At FF run 41 gives 270.1 ps of latency (budget 280 ps, run 38 311.5 ps),
+3.9 ps for the tiles, 65.0 ps of spread and register file clocks from −36.6
to −21.9 ps. The 17 enable paths under 50 ps are 13 pair gates (worst
+20.3 ps) and 4 word gates (+34.0 ps) of the LLR reorder, launched by its
control registers (closed); the gates' clocks arrive 15.0 to 68.8 ps before
their launch registers'.

The table gives the steps between at global route, before the stage's repair
in runs 39 and 40.

=========================================  ==========  ==========  ==========
Figure (SS)                                Run 39      Run 40      Run 41
=========================================  ==========  ==========  ==========
latency less the spine root output         440.1       423.5       420.7
tiles against the boundary registers       −8.7        +3.4        −0.2
spread of the top registers                114.5       105.8       79.8
register file clocks against the mean      −55.3 to    −52.3 to    −51.5 to
                                           −2.6        −27.7       −26.1
tile registers, fastest to slowest         18.6        15.6        26.2
clock-gate enable paths under 50 ps        44          38          17
worst of them                              −90.3       −31.6       +20.3
latency at FF (280 ps)                     286.6       271.9       270.1
=========================================  ==========  ==========  ==========

The table gives the timing at global route (func mode, global-route
parasitics). Runs 35, 38 and 40 had no repair at that stage, run 41 the
stage's repair of slew, capacitance and setup.

=============================  ===============  ===============  ===============  ===============
Figure                         Run 35           Run 38           Run 40           Run 41
=============================  ===============  ===============  ===============  ===============
setup at SS                    −79.1 ps, 104    −48.3 ps, 34     −37.6 ps, 16     +20.3 ps
                               endpoints        endpoints        endpoints
hold at SS                     +10.6 ps         −1.3 ps, 1       −11.7 ps, 2      −6.6 ps, 2
hold at FF                     −10.9 ps, 3      −26.3 ps, 75     −7.7 ps, 9       −5.8 ps, 9
electrical violations          54               36               24               6
=============================  ===============  ===============  ===============  ===============

Run 41's six electrical violations are the slew at two pins of the ring's
reset synchronizer (605 ps), three of the core's (343 ps) and the test_mode
port (343 ps), all on the same pins in runs 35 and 38. Hold is left to the
ECO on the extracted parasitics. Run 41's tree step inserted 281 hold
buffers, run 38's 550 and run 35's 237.


12. Second round: not fixed, failed or unchecked
================================================

- Latency misses its budget by 0.7 ps at SS (420.7 ps). It is set by the
  tile path, 407.6 ps below the spine root's output (279.9 ps of the tile's
  insertion delay and 127.7 ps of the tile tree at global route), and the
  top registers' mean, 12.9 ps after the boundary registers'. The trunk's
  step of about 27 ps leaves no finer match.
- One register file clock comes 26.1 ps before the mean at SS (21.9 ps at
  FF), outside 50 ± 20 ps; at the tree step the two latest files were 30.0
  and 30.3 ps before it. A third pass that moved late files up their branch
  (run 42, tree step only) put the files between −64.7 and −23.8 ps, worse,
  and was taken out; run 42 was stopped before its global route.
- The tile tree's halves have the same layers but not the same length: the
  router takes each half off the spine's centre row to a different row
  (section 9.4). The west tiles' pins come 13.6 to 26.2 ps after the east
  ones in run 41 (the tiles' registers 15.6 ps apart in run 40). The column
  nets drive the tiles' clock pins, which count as register clock pins, so
  the clock layer range does not hold them: two are on M3 and two on M5,
  the same in both halves.
- The clones were not put through the equivalence check; section 9.2 gives
  the reason to expect that it accepts them.
- The skew trim was judged on the runs' figures only; its delay buffers
  were not checked one by one, and it runs on the placement estimate. The
  trunk loop's branch that takes a buffer out again did not run in runs 39
  to 41, which stopped inside the step.
- No detailed route, extraction, ECO, sign-off run or own check ran on runs
  39 to 42. Hold at global route was not repaired (the stage leaves it to
  the ECO).
- The clock layer range of M6 and M7 holds all 299 clock nets that drive no
  register; the global route had no overflow, but its effect on the
  detailed route's runtime and DRC was not checked.
- The slew of the clock nets against the clock slew limit was not checked;
  run 39's half buffers had 108 and 118 ps of input slew before the column
  change, which was not measured again.


13. Replacement text for the specification's section 12.1 (second round)
=========================================================================

This text replaces that of section 7. Section 12.1 of the Selenge-MAP
Specification no longer describes the tree of run 41 in three rows of its
table and in the two sentences on the trunk delay. The derivation is that of
sections 9 and 10. The replacement rows and sentences follow.

::

    tile clock pins        8              H-tree: the spine root (BUFx24)   boundary registers' mean
                                          at the centre of the pins, one    less the tile's insertion
                                          buffer for each half of the       delay
                                          spine, and one buffer for each
                                          column of tiles on the spine's
                                          centre line, driving the
                                          column's two pins
    clock gates            494 (433       tree builder's gate tree, delay   gated registers near the
                           ICGx3 or       buffers in the branches of gates  mean
                           ICGx4, 61      with short subtrees, trimmed to
                           ICGx1)         35 ps of the mean at SS after
                                          the tree step
    gated registers        about 8,400    driven by their gate where it     near the mean
                                          has at most 20 registers, else
                                          one tree below the gate; a gate
                                          of more than 128 registers is
                                          one gate for each group of at
                                          most 64

    When the tiles' registers are later, delay buffers go in one trunk
    beside the spine root, ahead of the tree builder's roots, where every
    path between two top registers shares them. When the boundary registers
    are later, the delay buffers go ahead of the two half buffers of the
    tile tree, where every tile shares them. The trunk takes its buffers on
    the side of the first gap only and stops when the gap changes sign.
