.. ===========================================================================
.. top_route_attempt.rst : top from placement towards the routed GDS
.. ===========================================================================

===========================================================
Run record: top scan, clock tree and first routing attempt
===========================================================

1. Runs
=======

The top was built on the routed tile's views (``make -f flow/top/top.mk
TOP_TILE_VIEWS=build/selenge_tile/views top-final``, six threads, RTL of
commit 4200018, die 386.640 x 305.100 um). Scratch runs on the placed tile's
abstract came first and decided the clock-tree, pin and global-route
settings; the official run (runs 11 to 13 of ``runs/runs.rst``, rerun as run
14) reached detailed routing, where the machine ran out of memory. Run 15
is the first routed top; its ECO (run 16) is recorded in
``runs/top_eco.rst``.

2. Scratch runs
===============

The scratch runs found four faults, each fixed before the official run.

- The SDC written after scan replacement had lost the endpoint lists of the
  clk and ring_clk crossing bounds, which left a blanket ``set_max_delay``
  and ``set_false_path -hold`` on both clocks. The flow now reloads the SDC
  after scan replacement and after the tree, and the SDC stops on an empty
  list. The lists also gained ``u_ring_node/control_copy``, which had been
  timed as a synchronous path and missed hold by 438 ps.
- scan_en was timed at the functional period in the flow's mode, with 9,800
  setup misses on SE pins. The flow's mode now sets a false path from scan_en
  and test_mode, which both sign-off modes hold constant.
- South pins under the lower tiles, where only M7 is free, gave 40,000 of
  the 67,000 overflow of global routing. Every south pin now sits at a
  channel mouth, and the spine grew from 48 to 60 um (rows 53% used at
  placement, from 70%).
- Two clock root nets kept a non-default rule in zero-capacity gcells under a
  tile's pin row. Global routing now releases the clock nets' rules and uses
  layer adjustments of 0.25 (M2, M3), 0.15 (M4, M5) and 0.10 (M6, M7).

3. Official run
===============

Stitching gave four clk chains of 2,997 or 2,998 flops and one ring_clk
chain of 61, and removed 1,537 tie cells. The tree takes each tile's
insertion delay from the rising max_clock_tree_path of its view (257.7 ps
slow, 154.8 ps fast, against 260.8 and 149.6 ps measured inside the routed
tile) and adds one or two buffers before each tile's clock pin. At the slow
corner the tiles' flops then lie between -8.0 and +9.4 ps of the top
registers' mean arrival of 639.1 ps. The SRAM clock pins, detached before
the tree, hang on the register tree 28 to 54 ps early (target 50 ps). After
the tree, repair left setup at +2.7 ps and hold at +4.7 ps with 3,400 hold
buffers.

Global routing ended with no overflow (M2 32%, M3 30%, M4 27% used), but
the stage's own design repair failed twice on one buffer:

::

    [INFO DPL-0035]  u_feeder/g_stream\[19\].u_stream/wire14563
    [ERROR DPL-0036] Detailed placement failed.

With that repair skipped, the global-route timing showed the cause:

::

    STAGE slow   setup worst   -500.1 ps  failing    104  total   -14393.8 ps
    STAGE fast   hold  worst   -173.5 ps  failing    813  total   -10126.5 ps

Global placement had put one feeder stream (378 cells) 30 to 55 um up the
channel between tiles 0 and 1, so its control net from the spine detours
round tile 1 (445 ps of wire, 1,336 ps of slew). Detailed routing of that
database started anyway, to learn its run time, and had 34,625 markers after
its first pass (21 minutes) and 14,471 at 70% of the second; the kernel then
stopped it for lack of memory (18 GB for the router, with other runs on the
machine).

4. Fix and next run
===================

Soft blockages now cover each channel beyond 30 um from the spine, so global
placement keeps the spine's units at the channel mouths while legalization
and repair may still use those rows, and the global-route stage repairs
again. The rerun from the floorplan (run 14) reached +21.2 ps setup and
+4.5 ps hold after the tree with 2,752 hold buffers, and the global-route
stage, now with its repair, ended with no overflow and +4.0 ps setup. Its
hold repair stalled at -20.1 ps on the scan input of
``u_feeder/fd_rev[19]`` and was stopped, so that run left no routed
database. The layout picture
``runs/selenge_top_grt.png`` shows the official run at global routing, with
the feeder's cells (orange) and the reorder's (blue) reaching up the
channels.

The table compares the first run with the rerun that keeps the channels
clear.

==========================  ============  ==================  ============  ==============
figure                      run 11 (CTS)  run 12 (GRT)        run 14 (CTS)  run 14 (GRT)
==========================  ============  ==================  ============  ==============
setup, func, SS             +2.7 ps       -500.1 ps           +21.2 ps      +4.0 ps
hold, func, FF              +4.7 ps       -173.5 ps           +4.5 ps       -20.1 ps
hold buffers after tree     3,400         not run             2,752         not run
global-route overflow       not run       0                   not run       0
standard cells, area        not kept      71,235, 10,642 um2  not kept      not kept
==========================  ============  ==================  ============  ==============

5. First routed top
===================

Run 15 repeated run 14 with the global-route stage's repair skipped
(``flow/top/grt_pre.tcl``), since its hold repair had added 578 buffers in
660 passes without moving u_feeder/fd_rev[19] SI from -20.1 ps. The tree
came out as in run 14 (+21.2 ps, +4.5 ps, 2,752 hold buffers), global
routing had no overflow, and detailed routing ended with no violation. The
flow's routed timing of the functional mode, with extracted parasitics:

::

    FINAL func   slow   setup      -137.0      -3543.5       53
    FINAL func   slow   hold        -44.3      -1494.3      106
    FINAL func   fast   setup       180.5          0.0        0
    FINAL func   fast   hold        -51.2      -5360.2      522
    FINAL func electrical violations 220

These misses are the repair that the skipped stage leaves to the ECO stage
(``make top-eco``, run 16).

6. Open
=======

The ECO (``make top-eco``), the complete sign-off run of the top and flat
timing on both final databases followed as runs 16 and 17; their record
is ``runs/top_eco.rst``. Detailed routing needs about 20 GB of memory at
the top.
