.. ===========================================================================
.. runs.rst : table of the flow runs
.. ===========================================================================

===========
Run table
===========

The table lists every flow run that decided something, newest last. Timing
is setup at the slow corner in the functional mode, with 5% OCV and 33 ps
of uncertainty; hold is the worst hold slack at the same stage. Overflow
and DRC count belong to routing stages: the global router's overflow and
the detailed router's final violations. Area is the standard-cell area of
the stage (the synthesized area where the placed one was not kept). The
run records named in the last column give the cause and the fix.

=====  ============  =========================  ============  =========  ========  ========  =========  ===========  ==================================
Run    Level         Stage                      WNS (ps)      TNS (ns)   Hold      Overflow  DRC count  Area (um2)   Record
=====  ============  =========================  ============  =========  ========  ========  =========  ===========  ==================================
1      selenge_tile  synthesis, W 20, stock     not timed     not timed  not run   not run   not run    3,767        tile_trial_synthesis.rst
2      selenge_tile  global placement, W 20,    -315          not kept   not run   not run   not run    3,767        tile_trial_synthesis.rst
                     stock
3      selenge_tile  global placement, W 20,    +30.0         0          -1.8      not run   not run    5,481        tile_trial_synthesis.rst
                     speed
4      selenge_top   global placement, W 20     -311.2        -29.3      not run   not run   not run    10,592       top_trial_placement.rst
5      selenge_tile  global placement, W 16,    -82.7         -1.25      +0.05     not run   not run    4,372        tile_trial_synthesis.rst
                     stock
6      selenge_tile  global placement, W 16,    +179.0        0          -1.9      not run   not run    5,403        tile_trial_synthesis.rst
                     speed
7      selenge_top   global placement, W 16     -105.2        -7.94      not run   not run   not run    9,666        top_trial_placement.rst
8      selenge_top   global placement, W 16     +34.9         0          not run   not run   not run    9,729        top_trial_placement.rst
9      selenge_tile  GDS, routed, scan          +63.4         0          +11.0     0         0          6,158        tile_route.rst
10     selenge_tile  GDS, drive-swap ECO        +63.4         0          +11.0     0         0          6,158        tile_route.rst
11     selenge_top   clock tree and repair      +2.7          0          +4.7      not run   not run    not kept     top_route_attempt.rst
12     selenge_top   global route, no repair    -500.1        -14.4      -173.5    0         not run    10,642       top_route_attempt.rst
13     selenge_top   detailed route, stopped    not run       not run    not run   0         14,471     not kept     top_route_attempt.rst
                     (out of memory)
14     selenge_top   global route with repair,  +4.0          not kept   -20.1     0         not run    not kept     top_route_attempt.rst
                     channel blockages
15     selenge_top   detailed route, no stage   -137.0        -3.54      -51.2     0         0          not kept     top_route_attempt.rst
                     repair since the tree
16     selenge_top   ECO: repair and full       +5.2          0          -18.5     0         0          10,658       top_eco.rst
                     reroute
17     selenge_top   closure fixes, stopped     not run       not run    not run   0         1,870      not kept     top_eco.rst
                     (DRT-1231)
18     selenge_tile  GDS, fanout limit 48 at    not kept      not kept   not kept  not kept  not kept   not kept     rebuild.rst
                     global route (slew miss)
19     selenge_tile  GDS, drive swap stopped    not kept      not kept   not kept  0         0          not kept     rebuild.rst
                     (slew miss)
20     selenge_tile  GDS, buffering ECO and     +56.0         0          +13.5     0         0          6,215        rebuild.rst
                     full reroute
21     selenge_top   clock tree, ring reset     -1,640.2      -1.64      +1.1      0         not run    not kept     rebuild.rst
                     from the raw port
22     selenge_top   detailed route, no stage   -95.5         -2.77      -88.6     0         0          10,897       rebuild.rst
                     repair since the tree
23     selenge_top   ECO, stopped in detailed   not run       not run    not run   over      1,383      not kept     rebuild.rst
                     routing                                                       capacity
24     selenge_top   ECO with delay cells and   not run       not run    not run   0         1,175      not kept     top_closure.rst
                     kept clock wires, stopped
25     selenge_top   rebuild of run 22,         not kept      not kept   not kept  0         not run    not kept     top_closure.rst
                     global route, 100 passes
26     selenge_top   detailed route, register   -412.3        -2.57      -53.1     0         0          10,606       top_closure.rst
                     files on their own tree
26e    selenge_top   ECO on run 26, clock       not run       not run    not run   not kept  2,815      not kept     top_eco_route.rst
                     wires rerouted, stopped
27     selenge_top   detailed route, new grid   -44.0         -0.61      -69.4     0         0          10,625       top_eco_route.rst
27e    selenge_top   ECO, full global and       -75.5         -1.36      -5.7      0         0          10,934       top_eco_route.rst
                     detailed route
28a    selenge_top   tree trial on run 27,      +2.0          0          not kept  not run   not run    not kept     top_clock_tree.rst
                     tiles off the tree
28b    selenge_top   tree trial on run 27,      +3.5          0          +4.5      not run   not run    not kept     top_clock_tree.rst
                     spine root
28c    selenge_top   tree trial on run 27,      +2.4          0          +4.4      not run   not run    not kept     top_clock_tree.rst
                     boundary match
28     selenge_top   detailed route, tile       -52.7         not kept   -13.6     0         0          not kept     top_clock_tree.rst
                     clock tree, bus registers
28e    selenge_top   ECO, full global and       -52.2         -1.07      -21.2     0         0          10,344       top_clock_tree.rst
                     detailed route
29     selenge_tile  detailed route of run 20   not timed     not timed  not run   not run   0          not kept     top_clock_tree.rst
                     repeated
30     selenge_top   ECO of run 28 on the base  +2.2          0          -11.5     0         0          not kept     top_eco_guides.rst
                     guides
31     selenge_tile  rebuild from placement,    +65.7         0          +13.5     0         0          6,139        top_eco_guides.rst
                     ECO on the base guides
32     selenge_top   rebuild from synthesis on  -78.5         -1.48      -58.8     0         0          not kept     top_eco_guides.rst
                     run 31, detailed route
32e    selenge_top   ECO of run 32 on the base  -4.4          -0.004     -58.0     0         0          not kept     top_eco_guides.rst
                     guides
33     selenge_tile  make signoff from an       +70.5         0          +14.3     0         0          6,140        top_eco_locked.rst
                     empty build folder, tile
                     part
34     selenge_top   ECO of run 32, new cells   +9.3          0          +5.8      0         0          10,346       top_eco_locked.rst
                     legalized alone
34     selenge_tile  ECO of run 31, new cells   +66.3         0          +14.4     0         0          not kept     top_eco_locked.rst
                     legalized alone
35     selenge_tile  make signoff from an       +70.3         0          +14.3     0         0          6,140        release_1_0.rst
                     empty build folder,
                     release 1.0
35     selenge_top   rebuild from synthesis on  -48.4         -0.92      -6.5      0         0          not kept     release_1_0.rst
                     run 35's views, before
                     its ECO
35e    selenge_top   ECO of run 35              -11.9         -0.012     +1.4      0         0          10,365       release_1_0.rst
36     selenge_top   global route of run 35's   +15.7         0          -17.9     0         not run    not kept     top_grt_repair.rst
                     tree with the stage's
                     repair
37     selenge_top   rebuild from synthesis on  -22.8         -0.046     -17.9     0         0          not kept     top_rebuild_37.rst
                     the new views, repair at
                     global route, before its
                     ECO
37e    selenge_top   ECO of run 37, new         -21.9         -0.032     +7.9      0         0          not kept     top_rebuild_37.rst
                     margins and reading order
38     selenge_top   tree step, gates driving   -48.3         not kept   -26.3     0         not run    not kept     top_clock_gates.rst
                     their registers, global
                     route
39     selenge_top   tree step, stream gate     not kept      not kept   not kept  0         not run    not kept     top_clock_gates.rst
                     cloned, global route
40     selenge_top   tree step, column          -37.6         not kept   -7.7      0         not run    not kept     top_clock_gates.rst
                     buffers, global route
41     selenge_top   tree step with skew trim,  +20.3         0          -5.8      0         not run    not kept     top_clock_gates.rst
                     global route with the
                     stage's repair
42     selenge_top   tree step, third register  not kept      not kept   not kept  not run   not run    not kept     top_clock_gates.rst
                     file pass, stopped
43     selenge_top   committed flow on run      +1.8          0          -61.5     0         not run    not kept     top_rebuild_37.rst
                     37's placement: new tree,
                     port step, global route
44     selenge_tile  stage repeats of run 35:   not timed     not timed  not run   0         not run    not kept     repeatability.rst
                     floorplan to global route
44     selenge_top   stage repeats of run 35:   not timed     not timed  not run   0         not run    not kept     repeatability.rst
                     clock tree, global route
45     selenge_tile  make signoff from an       +64.5         0          +13.5     0         0          6,139        release_1_1_build.rst
                     empty build folder on
                     efb840b
45     selenge_top   rebuild from synthesis on  -3.6          -0.004     -11.0     0         0          not kept     release_1_1_build.rst
                     run 45's views, before
                     its ECO
45e    selenge_top   ECO of run 45              -6.8          -0.009     +7.9      0         0          not kept     release_1_1_build.rst
46     selenge_tile  tree stage on run 45's     +57.4         0          +13.2     not run   not run    not kept     tile_scan_hold.rst
                     placement, scan inputs'
                     60 ps minimum
47     selenge_tile  make signoff from an       +71.7         0          +13.6     0         0          6,138        port_defects.rst
                     empty build folder, tile
                     inputs of 8ee55cc
47     selenge_top   global route of run 47,    -778.2        -41.265    -647.2    0         not run    not kept     top_route_47.rst
                     before its repair; the
                     legalizer then left 33
                     buffers unplaced
47     selenge_top   global route of run 47     -361.0        -0.650     -654.4    0         not run    not kept     top_route_47.rst
                     again, after its repair,
                     with the legalizer's
                     reach at 100 um
49     selenge_tile  make signoff in run 47's   +71.7         0          +13.6     0         0          6,138        top_build_49.rst
                     build folder on 9859cc7
49     selenge_top   global route, clock        -44.6         -0.055     -12.1     0         not run    not kept     top_build_49.rst
                     leaves split
49     selenge_top   detailed route, before     -72.7         -0.098     -16.1     0         0          not kept     top_build_49.rst
                     its ECO
49e    selenge_top   ECO, stopped in its        not run       not run    not run   0         not run    not kept     top_build_49.rst
                     legalizer
50     selenge_top   global route, scan ports   +20.8         0          -34.6     0         not run    not kept     top_build_49.rst
                     at the nearest mouth
50     selenge_top   detailed route, before     +27.9         0          -26.2     0         0          not kept     top_signoff_51.rst
                     its ECO
51     selenge_tile  make signoff in run 50's   +71.7         0          +13.6     0         0          6,138        top_signoff_51.rst
                     build folder on a250354
51e    selenge_top   ECO; sign-off run stopped  +32.8         0          +6.9      0         0          not kept     top_signoff_51.rst
                     after electrical failed
52     selenge_top   ECO with test_mode free    +32.1         0          +6.2      0         0          10,862       top_signoff_51.rst
                     in design repair;
                     sign-off fails ir only
53     selenge_top   ECO with the tiles'        +34.6         0          +6.9      0         0          10,864       top_signoff_53.rst
                     derate and the new bump
                     plan; SIGNOFF PASS
54     selenge_tile  make signoff from an       +71.7         0          +13.6     0         0          6,138        clean_build_54.rst
                     empty build folder on
                     efba97b
54     selenge_top   detailed route, before     +27.9         0          -26.2     0         0          not kept     clean_build_54.rst
                     its ECO
54e    selenge_top   ECO; sign-off run stopped  +34.6         0          +6.9      0         0          not kept     clean_build_54.rst
                     before it ended
=====  ============  =========================  ============  =========  ========  ========  =========  ===========  ==================================

Up to run 8, timing is at global placement with ideal clocks, and the
tile's hold figure comes before any clock tree. From run 9 on, clocks are
propagated and hold is at the fast corner; runs 9 and 10 take their timing
from the routed database with extracted parasitics.
Run 10 is the signed tile (``make tile-eco``). Runs 11 to 13 are the top on
the routed tile's views; run 11's timing uses placement parasitics, run 12's
global-route parasitics, and run 13's DRC count is the router's markers when
it was stopped. Run 14's hold repair was stopped before it finished, so it
left no routed database. Run 15 is the first routed top, with extracted
parasitics, before its ECO. Run 16 is the signed top, its timing from the
extracted database; run 17's DRC count is the router's markers after its
second pass, where it stopped. Runs 18 to 23 rebuild both levels from an
empty build folder; run 20 is the signed tile, run 22 the routed top
before its ECO, with extracted parasitics, and run 23's DRC count is the
router's markers after its eighth pass, where it was stopped. Run 24's DRC
count is the router's markers after its tenth pass, where it was stopped;
run 25 matched run 22 through the clock tree and was stopped in detailed
routing; run 26 is the routed top on the frozen RTL with the register file
clock fix, before any ECO, with extracted parasitics. Run 26e's DRC count is
the router's markers after its third pass, where it was stopped. Run 27 is
the top rebuilt from the floorplan on the new grid, before its ECO, and run
27e its ECO (``make top-eco``), both with extracted parasitics. Runs 28a
to 28c try the tree step on run 27's placed database, with placement
parasitics. Run 28 is the top rebuilt from synthesis, its timing from the
extraction that its ECO made after renaming the tile tree's nets; run 28e
is its ECO. Run 29 repeats run 20's detailed route and gave the same
database. Run 30 is the ECO of run 28's routed top with the base route's
guides kept, in a scratch folder, timed by the project's routed timing at
the flow's corners; its hold figure is scan shift's at the fast corner, and
its func hold is -2.5 ps. Run 31 is the tile rebuilt from placement, with
its figures from its complete sign-off run. Run 32 is the top rebuilt from
synthesis on run 31's views, before its ECO, with extracted parasitics; its
hold figure is scan shift's at the slow corner, and its func hold is
-19.6 ps at the fast corner. Run 32e is its ECO, timed by the project's
routed timing; its hold figure is scan shift's, and its func hold is
+1.4 ps. Run 33 is ``make signoff`` from an empty build
folder on commit 8db627b, stopped in the top's clock tree step; its tile
figures are from the tile's sign-off run inside it. Run 34 at the top is
the ECO that legalizes only new and resized cells, on run 32, with its
figures from its complete sign-off run; run 34 at the tile is the same ECO
on run 31, timed by the project's routed timing, in a scratch folder.
Run 35 is release 1.0: ``make signoff`` from an empty build folder on
commit 70ea96a, with the tile's figures from its sign-off run, the top's
base from the flow's routed timing and run 35e from the top's sign-off
run. Run 37 is the top rebuilt from synthesis in the build folder of
release 1.0, with the tile's views written again, its figures from the
flow's routed timing; run 37e is its ECO, timed the same way. Runs 36, 38 to 42 and 43 start from run 35's placed or tree database in
scratch folders and stop at the global route, with global-route parasitics
in the func mode (run 36 in the flow mode, with scan_en free); run 36's
detailed route was stopped in its first pass, and run 42 after its tree
step. Run 44 repeats single stages of run 35 from run 35's own inputs, in
scratch folders; its overflow is the global routes'. Run 45 is ``make signoff``
from an empty build folder on commit efb840b, with the tile's figures from
its sign-off run, the top's base from the flow's routed timing and run
45e's setup from the top's sign-off run; its hold is the flow's routed
timing at FF. Run 46 is the tile's placement repair and tree stages on run
45's global placement in a scratch folder, with the scan inputs' 60 ps
minimum, timed after the stage's repair. Run 47 is ``make signoff`` from
an empty build folder: its tile was built on commit 3631b2f, whose tile
inputs equal those of the later commits, with its figures from its sign-off
run; its top was synthesized on commit 8ee55cc and stopped when the
legalizer failed after the global route's repair. From commit 0c3bd93 it
went on from that stage and was stopped in the top's detailed route; its
top figures are the global route's, on its estimate, and its hold figures
there are before any hold repair. Run 49 is ``make signoff`` on commit 9859cc7 in run 47's build folder,
which took the tile and the top's synthesis and global placement from run
47 by their digests; its tile figures are from its sign-off run, its
global-route figures from the stage's estimate, and its detailed-route
figures from the flow's routed timing of the base. Run 50 is the top from
its floorplan on commit 9fa3209 with run 49's synthesis and tile views, in
a scratch folder, with the stage's estimate; hold figures at the global
route are before any hold repair. Run 50's detailed route is timed by the flow's routed
timing. Run 51 is ``make signoff`` on commit a250354 in run 50's build
folder, which took the top's stages through the detailed route from run 50
by their digests; its tile figures are from its sign-off run, and run 51e's
from the flow's routed timing. Run 52 is the top's ECO on commit acb6b1d on
run 51's base route, with its figures from the top's sign-off run. Run 53 is
the top's final stage and ECO on commit c30986b on the same base route, with
its figures from the top's sign-off run.
Run 54 is ``make signoff`` from an empty build folder on commit efba97b, on
a new machine of the build machine's kind; its tile figures are from its
sign-off run, and its top figures from the flow's routed timing, since the
run was stopped before the top's sign-off run ended.
