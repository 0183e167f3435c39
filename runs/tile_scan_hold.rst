.. ===========================================================================
.. tile_scan_hold.rst : hold buffers on the tile's scan inputs
.. ===========================================================================

==================================================
Run record: hold buffers on the tile's scan inputs
==================================================

1. What ran
===========

Run 45's global route of the top left setup misses on the four scan inputs
of tile 2 (section 2). This record reads their cause on run 45's databases
and judges the fix in run 46. Three analyses ran, each on one or two
threads beside run 45:

- OpenSTA on run 45's global-routed top (``5_1_grt.odb``, global-route
  parasitics, the flow mode): the worst setup path into tile 2's
  scan_in[2], and the hold slack at FF and SS of every tile scan input pin;
- OpenSTA on run 45's routed tile after its ECO, with the extracted
  parasitics and the tile's constraints as the views are written (func
  mode, 80 ps input slew, no port drivers, zero source latency): setup at SS
  and hold at FF from each scan input to its chain head;
- run 46: the tile's placement repair and tree stages (``do-3_4_place_resized``
  to ``do-4_cts``, 3 threads) on run 45's global placement, with the new
  minimum, in a scratch folder; then the same setup analysis as above, on
  placement parasitics, on run 46's tree database and on run 45's.


2. The misses
=============

At run 45's global route, after the stage's repair, the top missed setup at
SS on four endpoints, all of them tile 2's scan inputs:

::

    u_tile_2/scan_in[2] (selenge_tile)   1341.4 1377.7  -36.3 (VIOLATED)
    u_tile_2/scan_in[3] (selenge_tile)   1347.7 1376.0  -28.3 (VIOLATED)
    u_tile_2/scan_in[0] (selenge_tile)   1350.4 1378.0  -27.6 (VIOLATED)
    u_tile_2/scan_in[1] (selenge_tile)   1338.7 1357.9  -19.2 (VIOLATED)

The path to scan_in[2] starts at the port scan_in[10], at x 289 um on the
south edge, and crosses the channel between tiles 6 and 7 and the spine to
tile 2's pin row at y 183 um. It takes 237.9 ps from the port through seven
BUFx12f and BUFx6f buffers. The view's setup check at the pin is -59.3 ps
against the tile's clock pin, which leaves the top 201.6 ps from the port.
The scan ports lie on the south edge, as the floorplan of the
specification sets, so the north tiles' scan paths are the longest of the
top's port paths.


3. Cause: hold buffers inside the tile
======================================

Inside the tile, each scan input passes three to five hold buffers before
its chain head. The tile's constraints give every input, scan inputs
included, a minimum input delay of 0 against the mean clock of its
registers. At FF the four chain heads are clocked 15.8 to 22.6 ps after that mean,
so with the 10 ps uncertainty and the hold repair's 15 ps margin each path
needed about 50 ps. The tile's hold repair supplied it with BUFx2 cells,
which take 124 ps at SS on scan_in[2]:

::

    500.0  757.3 v input external delay
     80.0    0.0  757.3 v scan_in[2] (in)
     13.6   50.4  807.7 v hold4555/Y (BUFx2_ASAP7_75t_R)
     10.6   29.3  837.0 v hold2351/Y (BUFx2_ASAP7_75t_R)
     21.6   28.6  865.5 v scan_in_buffer_2/Y (BUFx2_ASAP7_75t_L)
     30.3   44.3  909.8 v hold2352/Y (BUFx2_ASAP7_75t_R)
     31.0    2.6  912.4 v u_forward_bmu/g_multiple[0].sum[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)

In the top the minimum of 0 is far from the case. Each scan input comes
from its own port over at least the channel and the spine, and in run 45's
global route every tile scan input pin had at least 132.0 ps of hold slack
at FF (tile 5's scan_in[0]) and 245.5 ps at SS, with the view's hold arcs,
which include those buffers.


4. Fix
======

The tile's constraints now give the scan inputs a minimum input delay of
60 ps, in both modes; scan_en and every other input keep 0. The tile's
sign-off configuration lists the scan inputs with that minimum ahead of
its other ports, and the specification's section 13.1 states it. The top's
share is then checked where it lies: by the top's hold checks at the tile
pins, through the views' hold arcs, and by flat timing.

The table compares run 46 with run 45 at the tile's tree stage. Slack is
the tile's own setup at SS from each scan input to its chain head, on
placement parasitics, with the views' constraints and 80 ps of input slew.

======================================  =============  =============
Figure                                  Run 45         Run 46
======================================  =============  =============
hold buffers of the tree stage          2,455          2,443
buffers between scan_in[0] and head     5              1 (its own)
slack from scan_in[0], SS               356.3 ps       473.9 ps
slack from scan_in[1], SS               361.2 ps       452.5 ps
slack from scan_in[2], SS               366.9 ps       457.4 ps
slack from scan_in[3], SS               361.7 ps       429.1 ps
tile setup after the stage's repair     +57.4 ps       +57.4 ps
tile hold after the stage's repair      +13.2 ps       +13.2 ps
======================================  =============  =============

The gain of 67.4 to 117.6 ps on each path is more than tile 2's miss of
36.3 ps at the top. The top's hold at the tile scan pins loses the buffers'
delay at FF, about 50 ps of its 132.0 ps.

``signoff run --only sdc,slack,constrained`` on run 45's tile with the new
constraints and configuration passed its three checks.


5. Not run
==========

Run 46 stops at the tile's tree stage. The tile was not routed with the
new minimum, its views were not written again, and the top was not timed
on such views: the top's figures above are estimates from the tile's tree
stage. The next clean ``make signoff`` builds both levels with it.
