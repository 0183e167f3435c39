.. ===========================================================================
.. top_grt_repair.rst : design and setup repair at the top's global route
.. ===========================================================================

=====================================================
Run record: repair at the top's global route (run 36)
=====================================================

1. What ran
===========

Run 36 is the top's global-route stage (``do-5_1_grt``) run again on run
35's clock-tree database (4_cts.odb of release 1.0) in a flow variant of its
own, at the pinned 12 threads, with the new hook ``flow/top/grt_post.tcl``.
No other input changed. Its detailed route was started and then stopped at
80% of the first pass (18,682 markers at that point), to free the memory
and cores for run 37, which carries the same hook. The figures below are
the hook's own reports at the global route's estimate, in the flow mode
(scan_en free), and the stage report (``flow/top/report_stage.tcl``) on the
written database.


2. Cause
========

The top's global-route stage skipped the flow's repair
(``SKIP_INCREMENTAL_REPAIR``), because that repair also repairs hold, and
its hold repair had stopped converging on a scan path in an earlier tree
(660 passes, 578 buffers, u_feeder/fd_rev[19] SI at -20.1 ps). So nothing
repaired setup or slew between the tree and the ECO, and the base route of
run 35 reached its detailed route at -79.1 ps at the global route's
estimate, which left the ECO 56 endpoints of setup, 158 electrical
violations and 1,903 changed nets to route again.

The scan path of that earlier miss is no longer a hold risk: in run 35e,
u_feeder/fd_rev[19] SI takes fd_first[3] from the same leaf buffer and meets
hold by +14.3 ps at FF with no hold cell. Hold therefore stays with the ECO,
on the extracted parasitics, and the new hook repairs only slew,
capacitance and setup.


3. Fix
======

``flow/top/grt_post.tcl`` runs after the global route: design repair with
20% slew and 10% capacitance margins and a 60 um wire-length bound, an
incremental global route, setup repair with a 20 ps margin, and a second
incremental global route. The wire-length bound is there for buffers that
placement left away from their loads: in run 35 a BUFx5 at x 66 um drove a
return-bus select over 34.0 fF to nine loads between x 109 and 169 um, and
two of them ended at 332.1 and 331.3 ps. The resizer reports that bounds
below 151 um add wire delay (RSZ-0065); setup was met with margin after the
bound, so it stays.


4. Results
==========

The hook's report lines, before and after its repair:

::

    GRT repair: before
    worst slack max -79.1
    worst slack min -10.9
    tns max -1730.8
    [INFO RSZ-0034] Found 57 slew violations.
    [INFO RSZ-0037] Found 2393 long wires.
    [INFO RSZ-0038] Inserted 3295 buffers in 2396 nets.
    [INFO RSZ-0094] Found 82 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 16 buffers.
    [INFO RSZ-0051] Resized 64 instances: 29 up, 0 up match, 0 down, 35 VT
    GRT repair: after
    worst slack max 15.7
    worst slack min -17.9
    tns max 0.0

The table gives the stage's figures before and after, at the global
route's estimate in the flow mode.

=================================  ==================  ==================
Figure                             Run 35 (no repair)  Run 36
=================================  ==================  ==================
setup at SS, worst                 -79.1 ps            +15.7 ps
setup TNS                          -1,730.8 ps         0
hold at FF, worst                  -10.9 ps            -17.9 ps, 11
                                                       endpoints
pins over the slew limit           57                  6
global-route overflow              0                   0
buffers added at this stage        none                3,310 (3,295 +
                                                       16 less 1 removed)
hook run time                      none                26.5 min
=================================  ==================  ==================

The six pins left over the slew limit are on the reset synchronizers and
the test_mode port, whose nets are constant under the flow mode's case
analysis, so the resizer does not repair them; sign-off's modes hold
test_mode constant too, and run 35e's sign-off found no slew miss there.
The worst setup path after the repair is scan_in[10] into tile 2 (+15.7
ps), the class of the flat timing of the scan inputs. The pair-gate enables
of the LLR reorder, -60.2 ps at run 35's global route, are above the 20 ps
margin.


5. What failed or went unchecked
================================

- The detailed route of run 36 was stopped, so no extracted figure exists
  for it; run 37 carries the hook through routing.
- The hook's design repair takes 26 minutes of the stage's 34, most of it
  for the wire-length bound on 2,393 long wires.
- The stage report prints the worst setup of the first path group (773.4
  ps) when nothing fails; the hook's own report_worst_slack lines are the
  figures used.
- Hold after the stage (-17.9 ps, 11 endpoints, all feeder scan paths and
  stream entries at FF) is left to the ECO.
