.. ===========================================================================
.. top_rebuild_37.rst : the top rebuilt with the repair at global route
.. ===========================================================================

=====================================================================
Run record: the top rebuilt with the repair at global route (run 37)
=====================================================================

1. What ran
===========

Run 37 rebuilt the top from synthesis to its base GDS (``make tile-views``,
then ``make top-final TOP_TILE_VIEWS=build/selenge_tile/views``) on commit
1c78a1d, in the build folder of release 1.0, whose tile was not rebuilt. It
carries, against run 35:

- the tile's views written again from run 35's signed tile with the 80 ps
  data-input checks and limits and the 60 ps clock-pin limits (Run record:
  input slew of the tile's views);
- the input port buffers moved to their pins before design repair, in the
  first version of ``flow/top/port_buffers.tcl``, which moved only the
  buffers that port buffering had named;
- design and setup repair at the global route (Run record: repair at the
  top's global route);
- the clock tree of release 1.0.

Its ECO (run 37e) ran the committed ECO script with the new margins, called
directly on the base route, as ``make top-eco`` does. Twelve threads were
pinned at every stage, as in the flow; the machine carried other runs at
lower priority beside it, which set its times.


2. Results before the ECO
=========================

The stage lines that changed most against run 35:

::

    3_4 place resized   [INFO RSZ-0034] Found 14 slew violations.
    4_1 cts             [INFO RSZ-0032] Inserted 360 hold buffers.
                        worst slack max -8.8
    5_1 grt             GRT repair: before   worst slack max -42.1   worst slack min -17.1   tns max -664.6
                        [INFO RSZ-0037] Found 2317 long wires.
                        [INFO RSZ-0038] Inserted 2987 buffers in 2331 nets.
                        [WARNING RSZ-0062] Unable to repair all setup violations.
                        GRT repair: after    worst slack max -25.8   worst slack min -17.9   tns max -50.5
    5_2 route           [INFO DRT-0199]   Number of violations = 36495.   (first pass)
                        [INFO DRT-0199]   Number of violations = 0.       (ninth pass)

The project's routed timing of the base route (``final_timing.tcl``):

::

    mode   corner check    worst_ps     total_ps  failing
    func   slow   setup       -22.8        -45.9        5
    func   slow   hold         -8.3        -31.7        6
    func   fast   setup       175.0          0.0        0
    func   fast   hold        -17.9       -129.9       26
    electrical violations 0

The table sets the base route beside run 35's.

==================================  ==================  ==================
Figure (base route, extracted)      Run 35              Run 37
==================================  ==================  ==================
setup at SS, worst                  -48.4 ps            -22.8 ps
setup endpoints failing             56                  5
hold at FF, worst                   -6.5 ps             -17.9 ps
hold endpoints failing              17                  26
electrical violations               158                 0
detailed-route passes               9                   9
==================================  ==================  ==================

The five setup endpoints are two of tile 2's scan inputs (-22.8 and -13.4
ps) and three grant registers of the feeder's arbiter (-5.4 ps at worst).
No clock-gate enable is among them: the repair at the global route took
the LLR reorder's pair gates above its 20 ps margin. Hold is left to the
ECO, as the global route's repair intends.


3. Cause of the scan-input miss
===============================

Tile 2's scan inputs start at ports scan_in[8] to [11]. The first version
of the port step moved only the buffers named by port buffering, but
placement's repair had replaced the port buffers of scan_in[0] to [15] by
wire buffers along the net, so those ports still drove their wire: at the
global route scan_in[11] drove 20.7 fF at 166.8 ps of slew and took
86.7 ps. With the tile's checks now taken at an 80 ps slew (62.5 ps of
setup at tile 2's scan_in[3], against about 37 ps at an ideal edge), the
path missed by 25.8 ps. The port step now moves whatever buffer is a
port's only load and gives any other port a buffer of its own
(``flow/top/port_buffers.tcl``); on run 37's placement it moved 156
buffers and inserted one. Run 43 carries it to the global route.


4. The ECO
==========

Run 37e's results are in section 5 of this record once it has ended.


5. What failed or went unchecked
================================

- No sign-off run, flat timing or own check ran on run 37 or 37e.
- The tile was not rebuilt: its ECO and sign-off are run 35's, and only
  its views were written again.
- The hold at FF got worse before the ECO (26 endpoints, -17.9 ps), on
  feeder stream scan paths and the reorder's pair registers, since no stage
  between the tree and the ECO repairs hold.
