.. ===========================================================================
.. tile_view_slew.rst : input slew at which the views' checks are taken
.. ===========================================================================

==============================================
Run record: input slew of the tile's views
==============================================

1. What ran
===========

This record sets the input slew at which the tile's timing views take their
input checks and the slew limit that they give each data input. No flow run
was made for it. These analyses ran on the databases of run 35 (release 1.0)
in a scratch folder, each OpenROAD session on at most 4 threads:

- OpenSTA on the top's ECO database of run 35 (run 35e) with its SPEF, both
  top SDCs in func mode, clocks propagated, and the tile's views of run 35,
  at SS, FF and TT: the slew, driver and setup slack at every tile input
  pin;
- the tile's views written by ``do-write-views`` (as ``make tile-views``
  calls it) from run 35's signed tile with its SPEF, at all three corners,
  after this change;
- the tile's slow view with the script as it was before this change, and
  with input slews of 40, 60, 100 and 136 ps, for the choice of the
  figure;
- the top's slow hand-off view written by write_views.tcl from run 35e, as
  ``make views`` writes it;
- OpenSTA on run 35e again at SS with the new slow tile view.

The slow view and the LEF written with the script as it was are identical
to run 35's, so every difference below comes from this change.


2. Cause
========

The views were written without port drivers and with no input slew, so each
input check was a scalar taken at an ideal edge, while every input but clk
had a limit of 320 ps. The top then timed a slow edge at a tile pin as if
it were sharp, and flat timing did not (Run record: flat timing of the scan
inputs into tile 2, section 4). In run 34, 38.8 ps of the 48.6 ps between
the two on tile 2's scan_in[2] were that slew.


3. Slew at the tile pins of run 35e
===================================

The table gives the slew at SS at the tile input pins of run 35e (eight
tiles), by port, with the worst setup slack into each port in the top's own
timing with run 35's views.

==============  ======  ==============  ===========  ==================
Port            Pins    Median slew     Worst slew   Worst setup slack
==============  ======  ==============  ===========  ==================
op_data         800     93.6 ps         195.7 ps     +386.9 ps
fd_fwd          64      33.5 ps         125.7 ps     +583.7 ps
fd_rev          64      37.1 ps         135.7 ps     +603.3 ps
fd_first        8       41.2 ps         53.4 ps      +591.0 ps
fd_lane         8       94.8 ps         146.0 ps     +356.9 ps
fd_start        8       50.3 ps         137.0 ps     +324.8 ps
fd_valid        8       63.2 ps         150.9 ps     +322.4 ps
rst_n           8       134.4 ps        157.9 ps     +82.8 ps
run_en          8       35.4 ps         40.6 ps      +643.3 ps
scan_en         8       187.6 ps        208.1 ps     constant in func
scan_in         32      110.6 ps        234.7 ps     +36.7 ps
==============  ======  ==============  ===========  ==================

The slow edges come from long or shared nets. Every operand pin but three
lies on a net of two to four loads (the worst, a BUFx2 net of 29 fF,
gives 195.7 ps at a pin 2 um from the buffer), each scan input is
driven from 88 to 151 um away, and each scan_en pin lies on a net of 32 to
56 loads. Where a tile pin is the only load of a cell near it, the edge is
fast. The 140 pins that an INVx1 in the feeder drives alone from within
15 um have a median of 35.4 ps and at most 74.3 ps at SS. An INVx1 about
35 um away (7.7 fF of wire) gives 135.7 ps.


4. The figure
=============

The data inputs' limit is 80 ps, and their setup checks are taken at 80 ps
(``set_input_transition -max``) in the view of every corner. The hold checks
stay at an ideal edge (``-min 0``), which is the early case for hold. 80 ps
is the least figure that the weakest cell that the flow uses, an INVx1,
meets within 15 um of a pin in run 35e, so a buffer near each tile pin meets
it at SS with margin. The table shows what each figure costs: the mean rise
of the setup checks of the 126 timed inputs in the slow view (the later of
rise and fall), and the tile pins of run 35e over the figure at SS.

======  =========================  =====================
Slew    Setup checks, mean rise    Pins over it at SS
======  =========================  =====================
0       0 (run 35)                 none over 320 ps
40 ps   14.1 ps                    926
60 ps   20.0 ps                    846
80 ps   25.9 ps                    622
100 ps  29.9 ps                    357
136 ps  37.0 ps                    108
======  =========================  =====================

The checks rise fastest at small slews, so 80 ps costs 5.9 ps more than
60 ps, which the INVx1 pins of section 3 would not all meet. 100 ps would
need fewer repairs, but would pass edges that in run 35e only a far or
shared driver gives.


5. Effect on the views
======================

The table gives the setup and hold checks (rise and fall) of a few inputs
in the tile's slow view of run 35 and in the view written after the change.
Every hold check is unchanged.

============  ======================  ======================  ===============
Input         Setup, run 35           Setup, 80 ps            Hold, both
============  ======================  ======================  ===============
scan_in[2]    -88.7 / -85.9 ps        -63.4 / -60.0 ps        124.1 / 128.2
scan_in[0]    -103.9 / -94.6 ps       -78.6 / -68.6 ps        136.5 / 132.3
op_data[0]    -69.1 / -63.6 ps        -43.8 / -37.7 ps        120.7 / 118.8
op_data[27]   -87.0 / -78.6 ps        -61.9 / -52.5 ps        116.8 / 116.8
fd_fwd[0]     -78.2 / -64.0 ps        -52.9 / -38.0 ps        108.7 / 102.9
fd_valid      155.2 / 123.9 ps        180.2 / 149.7 ps        131.9 / 132.1
rst_n         87.3 / 152.3 ps         116.7 / 177.0 ps        24.6 / -8.5
run_en        -43.5 / -53.8 ps        -18.4 / -28.0 ps        87.0 / 102.7
============  ======================  ======================  ===============

Over all 126 inputs the later setup check rose by 24.7 to 26.1 ps at SS,
14.7 to 26.3 ps at FF and 20.2 to 27.2 ps at TT. Every data input and its
bus now has ``max_transition : 80``. VDD and VSS, which had 320 ps, have no
limit.

In the top's own timing of run 35e at SS with the new slow view, the setup
slack into tile 2's scan_in[2] falls from +36.7 ps to +11.4 ps, and into
rst_n from +82.8 to +58.1 ps. Every other tile input keeps at least 297 ps.
The top's worst setup stays the -11.9 ps clock gate enable. OpenSTA then
reports 622 tile pins of run 35e over the 80 ps limit, which the next
build's repair must buffer.

The top's hand-off view is written by the same script. Its slow view of run
35e gives every data input 80 ps, and its setup checks rose by 9.7 to
25.9 ps (mean 23.2 ps over 155 inputs), with the hold checks unchanged.


6. Clock pins
=============

write_views.tcl gave every input but one named clk the data limit, so the
top's hand-off view gave ring_clk 320 ps, and a clock pin could be handed a
slower edge than the block's own registers may see. The clock inputs are
now the source ports of the SDC's clocks (clk at the tile, clk and ring_clk
at the top), and each gets 60 ps. The SDC sets no slew limit on clock
paths, so the figure that binds a clock is the sign-off clocks check's,
which holds every register clock pin to 60 ps at TT in ASAP7
(``signoff help timing``). The views of all three corners carry it, which
is stricter than the check at SS. The table gives the limits before and
after the change.

====================  ==================  ==================
Pins                  Before              After
====================  ==================  ==================
clk, tile and top     none                60 ps
ring_clk, top         320 ps              60 ps
data inputs           320 ps              80 ps
VDD, VSS              320 ps              none
====================  ==================  ==================

In run 35e the tile clock pins see 28.7 to 32.1 ps at SS, 20.5 to 23.0 ps
at TT and 16.7 to 19.4 ps at FF, so the top meets the limit, and the top's
own register clock pins reach at most 37.2 ps at TT (sign-off clocks check
of run 35e). The views of run 35's tile and the top's slow view of run 35e
written after the change carry 60 ps on exactly these pins.


7. What was not run
===================

No flow run was made with the new views, so whether the top's repair meets
80 ps at the 622 pins, and what its buffers cost in the channels and along
the operand broadcast, is not known. Flat timing was not run again, and the
top's sign-off run was not made on the new views. The top's clock pin slew
at the tile (28.7 to 32.1 ps at SS) is still not in the view, whose clock
edge is ideal; it is part of the 9.8 ps of run 34 that the flat timing
record does not divide.
