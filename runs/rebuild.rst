.. ===========================================================================
.. rebuild.rst : both levels rebuilt on the frozen RTL
.. ===========================================================================

==================================================================
Run record: both levels rebuilt from an empty build folder
==================================================================

1. Runs
=======

Runs 18 to 23 rebuild both levels from an empty build folder, with twelve
threads for every stage. Runs 18 to 20 are the tile (``make tile-views``),
runs 21 to 23 the top on run 20's views, built by ``make signoff
SIGNOFF_FLAGS=--record``. The tile's stages up to its views ran before
``make signoff`` was started, in the same build folder, which ``make
signoff`` then found up to date; it ran the tile's sign-off beside the
top's build. Run 21 was stopped for an RTL change (section 3.1), and run 23,
the top's ECO, was stopped in detailed routing (section 3.6), so the top's
sign-off run and the own checks did not run. Runs 20, 22 and 23 are on the
RTL of commit e92c3fc (README, section 5).

The RTL changes against run 16 keep register names through synthesis at
both levels and arm each ring handshake receiver only after a low request
since its reset. The flow changes limit the slew at every tile input in the
tile's views, repair both levels again on the ECO's new guides, and take
the tile's ECO from a drive swap to the top's buffering repair.

2. Tile
=======

2.1 Fanout limit at global routing (run 18)
-------------------------------------------

Run 18 repaired the tile after global routing with 10% slew and
capacitance margins and a fanout limit of 48, to split the scan enable
branch of 75 SE pins that had read 1% to 3% over its limit in earlier
rebuilds. The limit split 41 scan enable and reset nets with BUFx2
buffers, and once routed their SE pins read up to 387 ps; the drive swap
stopped on a driver with no faster flavour:

::

    u_llr/pair_correction_q[2][1]$_DFF_P_/SE  320.00  387.21  -67.21 (VIOLATED)
    [ERROR FLW-0942] Driver fanout5404 (BUFx2_ASAP7_75t_SL) has no faster flavour in its footprint.

The fanout limit was taken out and the margins kept.

2.2 Drive swap (run 19)
-----------------------

Run 19 routed with no violation, and the scan enable branch of the alpha
buffer again read over its limit. The drive swap took its BUFx10 to the
SLVT cell and left 21 SE pins over:

::

    ECO: place2095 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL
    u_alpha/g_lane[0].g_entry[6].entry_q[23]$_DFF_P_/SE  320.00  338.20  -18.20 (VIOLATED)
    [ERROR FLW-0944] 1 drivers still leave pins over their limits: place2095

The margin at global routing does not reach this net: its global-route
estimate is more than 10% below its extracted slew, by a different amount
in each rebuild.

2.3 Buffering ECO (run 20)
--------------------------

The tile's ECO now runs the top's repair script: design repair with a 20%
slew margin, setup repair and hold repair with a 15 ps margin on the
extracted parasitics, the same again on the new global route, then a full
detailed route of every signal net. On run 19's database it put one buffer
on the scan enable branch and 197 hold buffers:

::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0032] Inserted 192 hold buffers.
    ECO: 1463 nets changed and get new guides.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    ECO: 42711 signal nets are routed again.

The full route ended with no violation. The routed timing of run 20 on its
extracted parasitics is in the table below, which the flow's final report
gives.

::

    FINAL func   slow   setup        56.2          0.0        0
    FINAL func   fast   hold         13.5          0.0        0
    FINAL shift  fast   hold         10.5          0.0        0
    FINAL func electrical violations 0

The picture below shows the routed tile of run 20, coloured by unit.

.. figure:: selenge_tile_routed.png
   :width: 240

   Routed tile of run 20 (``make tile-eco``): forward recursion orange,
   warm-up recursion yellow, backward recursion blue, alpha buffer green,
   sample store red, LLR unit teal, control and operand registers grey.

3. Top
======

3.1 Ring reset into the core (run 21)
-------------------------------------

Gate-level simulation of the top had failed from the all-ones start on
three runs. The ring registers take their reset two ring_clk edges after
the core leaves its own in those runs, and a ring source that powered up
with its request high and FLUSH held was taken by the core's control sink.
Synthesis encodes the source's state one-hot, and the netlist's all-ones
start is an illegal code that holds the request; the RTL's all-ones start
is a state that drops it. Each handshake sink now arms only once it has
seen the request low since its reset, and the core's control sink stays
unarmed while the ring node's reset, synchronized into clk, is low.

Run 21 first took that hold from the raw ring_rst_n port. Its clock-tree
stage read -1,640.2 ps at the synchronizer: the port carries the ring
interface's 2,500 ps input delay into a crossing bounded by one core
period. A bound of the input delay plus one core period met with +845 ps
but broke the specification's crossing limit of 1.111 ns:

::

    fail limits/func: set_max_delay: 3.611 (at most 1.111)

Run 21 was stopped in detailed routing, and the hold now comes from the
ring node's reset register, a ring_clk register like every other crossing
source. Gate-level runs of the rebuilt top's synthesized netlist then pass
from all ones and from three random starts.

3.2 Register names
------------------

The sign-off rtl check had failed on 639 of the top's registers. Synthesis
made one vector of each unpacked register array, the front end turned the
feeder's case tables into ROMs that absorbed the registers feeding them,
and equal registers merged. Each array element is now a register of its
own, the case tables are mapped to logic before the memory pass
(``flow/top/synth_canonicalize.tcl``), each bank pair of the reorder's read
has one enable register, and a forward stream's last byte, always 7, is a
constant. The check passed on a floorplanned top in 586 s with 32 of 39,153
compare points resting on random cycles; the tile's passed in 40 s after
the same change in its bmu units.

3.3 Power grid
--------------

The grid's via stacks had left M6 and M7 pads as wide as the 1.6 um straps
above them (M6.W.2, M7.W.2). The M5-to-M8 stacks now keep five cut rows
(a 510 nm M6 pad) and the tile stacks three V6 columns (a 516 nm M7 pad).
The tiles' grid took a 2 um halo, which cut the core's M8 straps out of
both tile rows, channels included, so the channel cells drew their current
through the channel's 120 nm M5 straps from the spine, up to 120 um away.
The tiles now take no halo in the grid; the rows keep their own 2 um halo.
On the grid alone, the kit's deck counted no M6.W.2 or M7.W.2 marker
(3,416 before) and no new rule class, and an analysis of the placed top
with the same power gave 7.5% on VDD against 18.6% before.

3.4 Slew at tile inputs and the ECO
-----------------------------------

The tile's timing view gave its inputs scalar checks and no slew limit, so
the top had timed a 344 ps slew at a tile pin as if it were ideal, and flat
timing missed setup through it. Each input of the view but the clock now
carries the kit's 320 ps limit. The ECO repairs on the extracted parasitics
as before and then again on the new guides: design repair on placement
estimates (on global-route estimates it stops with RSZ-0074) and setup and
hold repair on the new global route, with a 20% slew and a 15 ps hold
margin.

3.5 Route (run 22)
------------------

Run 22 is the top on the frozen RTL and run 20's views. The clock-tree
stage's repair put in 2,870 hold buffers (1,573 in run 21) and ended at
+9.8 ps setup and +4.3 ps hold on placement estimates. Global routing
ended with no overflow after its extra iterations, and detailed routing
with no violation after its last pass. The routed timing on the extracted
parasitics, before the ECO, came from the flow's final report:

::

    FINAL func   slow   setup       -95.5      -2773.3       77
    FINAL func   slow   hold       -100.2      -5569.5      181
    FINAL func   fast   hold        -88.6     -17987.3      987
    FINAL func electrical violations 440

The worst hold path runs from a feeder stream's pending register to the
first stage of a feeder synchronizer. The shift-mode report of the same
run showed the ring reset port reaching the core's ring reset synchronizer
through the reset bypass at -4,350 ps; the shift mode now holds both reset
ports inactive, which the functional mode and the flow do not see.

3.6 ECO stopped in detailed routing (run 23)
--------------------------------------------

Run 23 is the ECO on run 22. With the 15 ps hold margin its repair on the
extracted parasitics put in 8,705 hold buffers (1,125 in run 16 with 5 ps),
and the second pass on the new guides left hold at -27.0 ps on an arbiter
scan input and global routing over capacity:

::

    [INFO RSZ-0032] Inserted 8705 hold buffers.
    ECO: 20556 nets changed and get new guides.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [WARNING GRT-0115] Global routing finished with congestion.
    ECO: 57126 signal nets are routed again.

The full detailed route went from 45,920 violations to 1,383 in eight
passes (12,000, 10,550, 3,012, 2,185, 1,666, 1,501), about 150 fewer a
pass at the end, and was stopped after an hour. Run 23 left no database.
The number of hold buffers, and the congestion that they make beside the
feeder's SRAMs, are the cause; the base route's hold is far worse than
run 15's (-88.6 ps at FF on 987 endpoints against -51.2 ps on 522), and
why is not analysed.

4. Results
==========

The table compares run 20 with run 10 for the tile and run 22 with run 15
for the top, each on its extracted parasitics; the top has no ECO result.

============================  ====================  ====================
Figure                        before                after
============================  ====================  ====================
tile setup at SS              +63.4 ps (run 10)     +56.0 ps (run 20)
tile hold at FF               +11.0 ps              +13.5 ps
tile slew misses              0 after the swap      0
tile sign-off                 OPEN, rtl open        PASS, 26 checks
top setup at SS, before ECO   -137.0 ps (run 15)    -95.5 ps (run 22)
top hold at FF, before ECO    -51.2 ps, 522 ends    -88.6 ps, 987 ends
top slew misses, before ECO   220 pins              440 pins
top gatesim, synthesized      3 runs fail           all runs pass
============================  ====================  ====================

The tile's complete ``signoff run signoff/selenge_tile.toml --record``
ran twice on run 20's database, inside ``make signoff``, and gave SIGNOFF
PASS with 26 checks passed each time (about 16 minutes). Gate-level runs of
the top's synthesized netlist (``signoff run --only gatesim``) passed 11 of
12 items; the twelfth, the final netlist, did not exist.

5. Not run
==========

- The top has no routed ECO database, so its complete sign-off run, flat
  timing, the scan shift check, the target checks and the stalled power
  were not run on the new RTL. The last figures of those are run 16's.
- ``make signoff`` built the tile's views and the top through run 22 from
  an empty build folder, and was stopped in the top's ECO.
- The constraints gained the shift mode's reset holds after run 22's
  synthesis; the flow's mode, which every stage reads, is unchanged by it.
- The pdn change was checked on the grid alone; no routed top with it has
  had a drc or ir sign-off.
