.. ===========================================================================
.. top_route_47.rst : the top's global route in run 47
.. ===========================================================================

==============================================
Run record: the top's global route in run 47
==============================================

1. What ran
===========

Run 47 is ``make signoff`` from an empty build folder with the mended RTL
and constraints (Run record: flush, stream and operand defects at the top's
ports). Its tile passed sign-off. Its top stopped twice at the global route
stage: first when the legalizer failed after the stage's repair, and then,
after a fix of that, with a setup miss that the ECO cannot close. The run
was stopped in the top's detailed route. The analyses were:

- the stage's logs and congestion reports of both attempts;
- OpenSTA on the stage's database (``5_1_grt.odb``) of the second attempt,
  with global-route parasitics, the flow's constraints and the slow corner:
  the worst setup paths and the clock net behind them;
- run 48: the top from synthesis through its global route on run 47's tile
  views, with the RTL of 3631b2f and the flow of 0c3bd93, in a scratch
  folder, to see whether the RTL change moved the route (section 5);
- the register clock pins of every clock net on the tree databases of runs
  47 and 48, read with OpenDB: the span of each net's pins.


2. The legalizer after the repair
=================================

The repair at the global route inserted 3,620 buffers in 2,453 nets, and
the legalizer then left 33 of them unplaced:

::

    [INFO RSZ-0038] Inserted 3620 buffers in 2453 nets.
    [INFO DPL-0034] Detailed placement failed on the following 33 instances:
    [ERROR DPL-0036] Detailed placement failed.

The failed stage wrote no database, so the 33 were not located. With a
reach of 100 um in both directions the same repair legalized, with a
largest move of 49.7 um, beyond the default reach:

::

    [INFO DPL-0005] Max displacement: +/- 1851 sites horizontally, +/- 370 rows vertically.
    max displacement           49.7 u


3. The setup miss after the repair
==================================

The global route needed 40 extra iterations to clear its overflow, all of
it horizontal congestion in the feeder's half of the spine (x 104 to 145
um, y 126 to 180 um), where the bank outputs, the return buses and the lane
streams meet. Before the repair the worst setup was -778.2 ps. After it,
seven endpoints still failed:

::

    GRT repair: after
    worst slack max -361.0
    worst slack min -654.4
    tns max -649.9
    u_feeder/stage_forward[46]$_SDFF_PN0_/CLK  320.00 1884.42 -1564.42 (VIOLATED)

Every failing path starts at a register of one clock leaf,
``clknet_3_5__leaf_u_feeder/stream_clock_clone1``, whose clock arrives
1,200 ps after the edge against about 230 to 500 ps elsewhere. The leaf
buffer (BUFx8) at (130, 154) um drives nine registers in two groups, six at
y = 126 um and three at y = 180 um. The global route took that net through
the congested area on M2 to M5, with 590 um of guides and 83.5 fF of wire,
and its registers' clock pins see a slew of 1,884 ps. The design repair does
not touch clock nets, so nothing repaired it. The worst path, into tile 1:

::

    1191.7   clock network delay (propagated)
    1857.7    0.0 1191.7 ^ u_feeder/fd_fwd[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...      eight wire buffers along the route to the tile
    1716.3   v u_tile_1/fd_fwd[7] (selenge_tile)
    -361.0   slack (VIOLATED)

The other slew violations after the repair are five: the ring reset
pipeline's two gates (516 ps), one entry clock gate of lane stream 11 (492
ps) and two clock buffers (462 and 444 ps).


4. Cause and next step
======================

At the tree stage, a reading of every clock net's register clock pins on
run 47's tree database (``4_cts.odb``) finds 1,461 nets with two or more
such pins; 100 span more than 20 um (width plus height of their pins' box)
and 12 more than 50 um. Two of the 12 are leaves of the stream clock's
clone, with 9 and 5 registers on both sides of the spine, 55 um apart; the
others are chains of two to four registers along the spine and the tile
clock columns.

The clock tree stage clustered registers 54 um apart under one leaf, and
the global route, short of horizontal tracks in the feeder's half of the
spine, detoured that leaf's net. The flow neither limits a leaf's span nor
checks clock-net slew between the clock tree stage and the ECO. The next
run needs one of: a bound on the clock tree's cluster diameter, so that no
leaf spans the spine's two register rows; the clock nets routed before the
congested data nets on the upper layers; or a check of clock slew on the
global route's parasitics that stops the stage. None of them was tried.


5. Run 48: the same flow on the RTL of 3631b2f
==============================================

Run 48 repeated the top's stages through the global route with the RTL of
3631b2f and run 47's flow and tile views. Its synthesis has 66,481 cells
against run 47's 66,886; the mapping differs across the whole netlist, not
only in the feeder's changed logic, for example 4,601 NAND2x1 cells of the
regular threshold voltage against 4,367. At the tree stage it has as many
long clock nets as run 47 (99 over 20 um, 8 over 50 um, one leaf of the
stream clock's clone 96.8 um wide). Its global route cleared its overflow
after 10 extra iterations, against run 47's 40, and before the repair it
had:

::

    GRT repair: before
    worst slack max -1.7
    worst slack min -18.2
    tns max -1.7

After the stage's repair it had:

::

    GRT repair: after
    worst slack max 25.9
    worst slack min -18.2
    tns max 0.0

and two data pins of the ring reset over the slew limit (508 ps against
320 ps), which the stage's repair left; run 48 stopped there. The same flow therefore routes the
earlier netlist without the detour. The
difference between the two netlists is small and spread out, and the
change in congestion follows from the placement that it led to; one sample
of each does not show whether the mended RTL always places this way.


6. What is not done
===================

- The top with the mended RTL has no routed database and no sign-off run.
- Why the mended netlist places into a more congested feeder than the
  earlier one (run 48) is not known; no second placement of either netlist
  was run.
