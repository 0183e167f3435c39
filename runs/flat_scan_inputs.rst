.. ===========================================================================
.. flat_scan_inputs.rst : flat timing of the scan inputs into tile 2
.. ===========================================================================

======================================================
Run record: flat timing of the scan inputs into tile 2
======================================================

1. What ran
===========

This record reads why flat timing of run 34's top with run 31's tile misses
func setup on the four scan inputs of tile 2, while the top's own sign-off
run passes them. No new database was made for it. Four analyses ran on
the databases of those runs:

- ``make flat-sta`` on runs 31 and 34 (its func reports at SS and FF);
- OpenSTA (``openroad -no_init``, one thread) on the top's sign-off
  database of run 34 with the sign-off run's SS parasitics, the sign-off
  libraries, the tile's slow view and both top SDCs in func mode:
  ``report_checks -through`` each tile 2 scan input, and the same for tiles
  0, 1 and 5; an odb query of the tile tree's buffer locations;
- global routing of run 32's tree database in a scratch folder (``make
  do-5_1_grt`` on 3 threads), once as committed and once with an explicit
  clock layer range, and a read of the tile tree nets' guides;
- OpenSTA on the tile's routed database of run 31 with its extracted
  parasitics at SS and the tile's SDC as the views are written (func mode,
  no port drivers, zero source latency): the path from scan_in[2] at five
  input slews set by ``set_input_transition``.


2. The misses
=============

The table gives the four paths at SS in func, each from a top scan input
to a chain-head SI pin in tile 2, once in flat timing and once in the top's
own timing with the tile's view. The top's figure stops at the tile pin,
where the view's setup check stands in for the tile's inside.

============  ================  ==============  ===============  ==========
Top port      Tile 2 pin        Flat timing     Top with view    Difference
============  ================  ==============  ===============  ==========
scan_in[8]    scan_in[0]        +0.3 ps         +42.3 ps         42.0 ps
scan_in[9]    scan_in[1]        -14.2 ps        +30.9 ps         45.1 ps
scan_in[10]   scan_in[2]        -21.3 ps        +27.3 ps         48.6 ps
scan_in[11]   scan_in[3]        -2.3 ps         +42.7 ps         45.0 ps
============  ================  ==============  ===============  ==========

The same ports into tile 4 have between 93.4 and 187.2 ps of slack in the
top's timing. Three causes add up, given in the next sections.


3. Cause: the east half of the tile tree is early
=================================================

Flat timing reports each tile's clock pin and its registers' mean clock
arrival against the top's registers. The four tiles of the east half (2, 3,
6, 7) are clocked 61.3 ps before the four of the west half at SS (mean of
the clock pins), and their registers 60.3 ps before the top's registers on
average. The table gives the figures of run 34 at SS; at FF the mean of the
east tiles' pins is 54.1 ps before the west ones', and single pins differ
by 44.5 to 66.7 ps.

======  ===============  ===============  =====================
Tile    Clock pin (SS)   Mean register    Against the top (SS)
======  ===============  ===============  =====================
0       309.9 ps         534.9 ps         -10.0 ps
1       322.1 ps         546.9 ps         +2.0 ps
4       311.8 ps         536.8 ps         -8.1 ps
5       330.8 ps         555.3 ps         +10.4 ps
2       255.9 ps         483.3 ps         -61.6 ps
3       256.8 ps         484.1 ps         -60.8 ps
6       257.5 ps         484.9 ps         -60.0 ps
7       258.9 ps         486.2 ps         -58.7 ps
======  ===============  ===============  =====================

The tree's buffers stand where cts_post.tcl places them: the tile root at x
194.0 um, the west half buffer at 95.1 um and the east one at 292.5 um, all
at y 153 um. The stage from the tile root's output to each half buffer's
output takes 107.2 ps to the west and 66.7 ps to the east. The routing is
not symmetric: the root net leaves the root upwards to y 181.9 um and runs
54.8 um west on M2 there, and the west half net has 42.6 fF of
capacitance against the east half net's 30.8 fF (SS extraction). The
M2 run is already in the global route's guide. The top's clock nets have
M4 as their lowest layer in global routing (the database holds M4 to M7 for
clock nets). Global routing of run 32's tree database again, in a scratch
folder on 3 threads, gave a guide file identical to run 32's; with an
explicit ``set_routing_layers -clock M4-M7`` before it, the guide of this
net was the same again. Why the router leaves this net on M2 was not found.
The tiles' registers therefore meet the
specification's ±10 ps against the top's registers (clocking section,
budgets) in the west half and miss it by about 50 ps in the east half.

Every path that ends in an east tile loses that time, and every path that
starts there gains it. The scan input paths have the least setup margin of
those that end there.


4. Cause: the tile view's checks are taken at an ideal input slew
=================================================================

The tile's views are written without port drivers, so each input check in
them is a scalar taken at a zero input slew. In the top the slew at tile
2's scan_in[2] pin is 136.3 ps: the net from a BUFx3 (17.6 fF) runs 39.4 ps
to the pin. Inside the tile the first cell on the path, a hold buffer,
takes 55.9 ps at that slew in flat timing.

The table gives the slack of the tile's own path from scan_in[2] to its
chain head (run 31, SS, the views' constraints) at five input slews.

==========  =========  ================
Slew        Slack      Loss against 0
==========  =========  ================
0 ps        389.9 ps   0
40 ps       375.0 ps   14.9 ps
60 ps       368.8 ps   21.1 ps
80 ps       362.6 ps   27.3 ps
136 ps      351.1 ps   38.8 ps
==========  =========  ================

Of the 48.6 ps between flat timing and the top's timing on that path, 38.8
ps are the input slew. The other 9.8 ps were not separated; they lie in the
clock pin's slew (28.9 ps in the top against an ideal edge in the view) and
in the derates inside the tile. The view's 320 ps input slew limit, which
write_views.tcl adds, lets the top's repair leave such slews in place.


5. Cause: the top's part of the path
====================================

The func budget of the scan inputs is 555 ps at the port. The top then
takes 100.4 ps in the port's modelled driver (BUFx2 into the 25.7 fF of wire
to the first buffer) and 127.5 ps of buffers and wire to the tile pin, so
the data reaches tile 2's pin 783 ps after the reference register's clock.
The tile's own constraints assume 500 ps there. The tile absorbs the
difference with its own slack (351.1 ps at that slew), until the early clock
of section 3 and the slew of section 4 take the rest.


6. Fix for the next rebuild
===========================

Each of the three causes has a fix that eases no limit or budget. The view
slew and the port buffers have since been built, and the tile tree is now
matched in the tree step and routed first at the global route instead of by
delay cells in the ECO (Run record: input slew of the tile's views; Run
record: the top rebuilt with the repair at global route (run 37); Run
record: clock-gate enables, tree depth and the tile tree). Flat timing has
not run on any of them.

- Tile tree balance: the ECO measures the arrival at the eight tile clock
  pins on the routed extraction and puts the difference between the halves
  as delay cells ahead of the early half buffer, so that both halves match.
  By the top's own timing of run 34 (``report_checks -from`` and ``-to``
  each tile instance), that delay spends the hold margin into the east
  tiles, 92.7 to 111.1 ps at FF against an imbalance of 54.1 ps there,
  and the setup margin from them, 146.8 to 284.4 ps at SS. The hold margin
  from the east tiles (26.3 to 49.5 ps at FF) and the setup margin into them
  grow by the same delay.
- View slew: write the views with ``set_input_transition -max`` at a slew
  that the top must meet and ``-min`` at zero, and give each tile input that
  slew as its ``max_transition``, so that the top's repair buffers the wire
  to the pin and the view's checks hold for what the top delivers.
- Port buffers: place each scan input's first buffer at its port, which
  takes most of the 100.4 ps of the modelled driver off the path.


7. Run 35
=========

Release 1.0 (run 35, Run record: release 1.0 (run 35)) rebuilt both levels
from an empty build folder on the same flow. Its flat timing shows the same
class: scan_in[10] and scan_in[11] miss by 7.7 ps and 6.5 ps into tile 2,
and the four east tiles' registers are clocked 50.2 to 52.7 ps before the
top's registers, the west ones within -3.6 and +14.3 ps. None of the fixes
of section 6 was in that run.


8. What was not run
===================

No flow run beyond the two global routes of section 3, no sign-off run
and no own check was made for this record. The figures are from runs 31 and 34; ``make signoff`` from an empty build folder
rebuilds both levels, and its flat timing is given in its own record. The
9.8 ps rest of section 4 is not divided between its parts.
