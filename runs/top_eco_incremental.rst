.. ===========================================================================
.. top_eco_incremental.rst : incremental detailed route of the top's ECO
.. ===========================================================================

==============================================================
Run record: incremental detailed route of the top's ECO
==============================================================

1. Runs
=======

The ECO of release 1.0 (run 35e) destroys every signal wire and routes the
whole top again on the kept guides; that route took back about 32 ps of
setup and left two slew pins over the limit. This record asks whether the
installed detailed router can instead route only what changed on the routed
base. Every case reads run 35's routed top before filler
(``5_2_route.odb``) with its global-route SDC and the tile views of run 35,
inside the flow's environment, with OpenROAD 26Q2 on four threads. Each
case is one session. The table below names the cases.

======  ====================================================================
Case    Change before the detailed route
======  ====================================================================
A       one buffer on two loads of ``end_count[4]``, the incremental global
        route around it, detailed placement, then the flow's detailed route
B       case A, and the wires of 11,520 nets with a pin contact that a
        router worker reads without an access point (section 4) destroyed,
        so that they are routed again on their kept guides
======  ====================================================================

The detailed route of each case uses the arguments of the flow's
``detail_route.tcl``: ``-droute_end_iter 64 -verbose 1
-drc_report_iter_step 5`` with its DRC and maze files.


2. The flow's own incremental pass
==================================

``detail_route.tcl`` calls ``detailed_route`` once, then
``repair_antennas``; only if that inserts diodes does it call
``detailed_route`` again, with the same arguments. The script calls neither
``global_route -start_incremental`` nor ``-end_incremental`` and does
nothing to wires: ``repair_antennas`` updates the diode nets, and the
second call runs in the same session, where the router still holds the
design it routed and reads only the database's changes. Nets that keep
their wires count as routed, and the router's first three passes leave
them alone.

On this platform that pass never runs. Run 35's route log reads, after the
first detailed route:

::

    [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
    [INFO ANT-0002] Found 0 net violations.

The flow therefore gives no evidence that a second route works here, and an
ECO cannot use that session in any case: the full route before it takes
about 50 minutes on twelve threads. Every case below reads the routed
database from disk into a new session.


3. One buffer (case A)
======================

The incremental global route worked from disk: it destroyed the wire of
``end_count[4]``, whose loads moved to the buffer, and gave that net and
the buffer's new net their guides. Detailed placement moved only the
buffer (0.1 um). The detailed route then stopped in its first pass:

::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:01:52, memory = 13041.56 (MB).
    [ERROR DRT-1231] Pin u_feeder/g_stream\[6\].u_stream/bank_offset\[1\]$_DFFE_PP_/SE does not have access point

The flop is unchanged and sits 87 um from the buffer. The session took 12
minutes, 11 of them in the detailed route, pin access alone 8, and peaked
at 17.6 GB, near the 19.7 GB of run 35's full route: the first pass of an
incremental route still opens every worker of the die.


4. Cause
========

A route read from the database touches a pin of its own net wherever a
truncated segment end or a via lies on the pin's shape, and the router then
takes that pin as one of the worker's terminals. A worker whose box holds
such a contact but none of the pin's access points stops with DRT-1231. The
first three passes of an incremental route open every worker of the die,
seven gcells (3.99 um) square at offsets of 0, -2 and -5 gcells, so every
such contact on the die is tried.

The scan enable net ``net9964`` shows the case. The SE pin of the
SDFHx1 flop has an M2 shape from x = 171.553 to 172.571 um; its one
preferred access point is on M1 at x = 172.557 um. The net's wire runs on
M2 along that shape from 171.396 um and ends, truncated, at 171.570 um,
which is the edge of gcell 301 and of a worker. The worker west of the edge
holds that end and no access point of the pin.

The first attempt of run 16 stopped with DRT-1231 on the scan-enable pin
of an unchanged flop, and run 17 on the scan input of another; both fit
the same cause, though their databases are gone and were not checked.
A count over run 35's routed base (a contact on a pin of the same net away
from the pin's preferred access point, in a worker of the three offsets
that holds none of them) finds 11,520 of its 69,180 signal nets, the scan
enable net among them. The count is an upper bound: the router also
accepts the pin's other access points, which the count does not read.


5. Risky contacts routed again (case B)
=======================================

Case B destroyed the wires of those 11,520 nets besides the two nets of
the change, so that 11,522 nets had guides and no wire, and routed them
around the 57,659 nets that kept theirs. No pass stopped on a pin. The table
gives the violations after each pass beside run 35's full route, which
started from guides alone on twelve threads.

======  ====================  ====================
Pass    case B, 4 threads     run 35, 12 threads
======  ====================  ====================
0       33,630                34,707
1       3,825                 5,899
2       2,581                 4,958
3       153                   303
4       5                     17
5       2                     3
6       2                     2
7       0                     2
8                             0
======  ====================  ====================

The route ended clean:

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 05:18:08, elapsed time = 01:30:12, memory = 16139.14 (MB), peak = 18454.36 (MB)
    CASE: detailed route case_b, 0 markers, 6010 s.
    CASE: 0 unrouted nets after the route.

The first pass alone took 31.6 minutes and left as many violations as the
full route's first pass: the kept wires cannot move in the first three
passes, and the new routes run into them. From the fourth pass on the router
may move any net, and 958 nets that had kept their wires were routed again,
so that 12,480 nets ended with wires whose segment and code counts differ
from the base route's. The whole command took 100 minutes and 5.3 CPU
hours, against 52 minutes and 7.1 CPU hours for run 35's full route; the
session peaked at 18.9 GB.


6. What it means for the ECO
============================

From disk, the installed router routes a change on the routed top only
after every net with such a pin contact has lost its wire as well: 11,520
nets, 17% of the signal nets, against the 1,903 nets that run 35e's repair
changed, and case B's one buffer ended with 12,480 nets on new wires. Such
a route opens every worker of the die in its first three passes, needs the
full route's memory and saved only a quarter of its CPU time. It is no
route of only the changed nets, so it would not keep the base route's
wires, on which the repair was timed, for most of the nets near the
repair.

``flow/common/eco_repair.tcl`` is therefore not changed, and the tile's
ECO, which runs the same script, is not affected. The ECO keeps its full
route on the kept guides, and the statement that the installed router
cannot route only the changed nets holds, with the cause of section 4.


7. Not checked
==============

- The flow's in-session second route, after a full detailed route in the
  same session, was not run: it needs the full route first (about 50
  minutes on twelve threads) and the ECO cannot start from it.
- The count of risky contacts takes only each pin's preferred access
  point from the database; the router also accepts the pin's other access
  points, so fewer nets may need their wires destroyed. A tighter count was
  not tried.
- The ECO's other steps (removing fillers, locking and legalizing cells,
  restoring guides, renaming nets, reading the SPEF and the 1,903 nets of
  the real repair) were not added to the cases: the first case already
  stopped without them, and case B's one route took the rest of the time.
- No timing was taken on case B's route.
