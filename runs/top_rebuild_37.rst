.. ===========================================================================
.. top_rebuild_37.rst : the top rebuilt with the repair at global route
.. ===========================================================================

==============================================================================
Run record: the top rebuilt with the repair at global route (runs 37 and 43)
==============================================================================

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
directly on the base route with the arguments of ``make top-eco``, and was
timed by the flow's routed timing; no sign-off run followed. Twelve threads were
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

Run 37e is the ECO of run 37 with the committed ECO script: the constraints
read after the extraction, a 40 ps setup margin that hold repair keeps too,
and a 10 ps hold margin. A first start with a 25 ps hold margin reported
``Found 12452 endpoints with hold violations`` and was stopped, and the
hold margin went back to 10 ps. The ECO's repair read the base route's
figures exactly as the flow's routed timing had given them (-22.84 and
-17.88 ps), where before the change to the reading order it read port
paths up to 14.7 ps away from them. Its lines:

::

    worst slack max -22.84
    worst slack min -17.88
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 719 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 472 hold buffers.
    worst slack max -22.84
    worst slack min 10.00
    ECO: 1351 nets changed in both repairs.
    ECO: 71970 nets keep the base route's guides.
    ECO: detailed route, 0 markers.

The detailed route ended clean after eight passes; the ECO took 64 minutes
to its 6_report. The project's routed timing of the ECO database:

::

    mode   corner check    worst_ps     total_ps  failing
    func   slow   setup       -21.9        -31.5        2
    func   slow   hold         17.6          0.0        0
    func   fast   setup       176.0          0.0        0
    func   fast   hold          7.9          0.0        0
    func   electrical violations 0
    shift  slow   setup       886.9          0.0        0
    shift  fast   hold          7.9          0.0        0
    shift  electrical violations 0

The two failing endpoints are tile 2's scan_in[3] and scan_in[0], the class
of section 3 that the port step's second version addresses. Every other
endpoint meets setup by 38.3 ps or more at SS: the feeder arbiter's grant
registers (+38.3 ps) and the first clock-gate enable (+40.0 ps) come next.
The table sets run 37e beside run 35e.

==================================  ==================  ==================
Figure (ECO route, extracted)       Run 35e             Run 37e
==================================  ==================  ==================
setup at SS, worst                  -11.9 ps            -21.9 ps (tile 2's
                                                        scan inputs)
setup at SS, other endpoints        -11.9 ps            +38.3 ps
hold at FF, worst                   +1.4 ps             +7.9 ps
pins over the slew limit            2                   0
hold buffers of the ECO             751                 472
nets changed by the ECO             1,903               1,351
==================================  ==================  ==================

The clock report of run 37e, on release 1.0's tree, gives 482.6 ps of
latency below the spine root's output and the tiles +13.2 ps from the
boundary registers at SS, both outside their budgets, as in run 35e.


5. Run 43: the committed flow at the global route
=================================================

Run 43 takes run 37's global placement through the tree step and the global
route with the flow as committed after it: the port step that moves every
port's only buffer, the clock tree of runs 38 to 41 (Run record: clock-gate
enables, tree depth and the tile tree) and the repair at the global route,
on eight threads, in a scratch folder. Its clock report at the global
route's estimate:

::

    latency less the spine root output           415.0      (FF 268.1)
    tiles against the boundary registers          -1.6      (FF +2.3)
    spread of the top registers                  111.6      (FF 100.8)
    register file clocks against the mean        -58.2     -29.6      (FF -45.1 -21.4)
    Clock-gate enable paths with less than 50.0 ps of setup slack at slow: 14
      u_llr_reorder/gen_tile[*].u_tile/gen_gather[*].gen_position[*].u_pair_gate/u_icg   10 paths, worst    22.1

The stage's repair ended with setup +1.8 ps on tile 2's scan_in[0], short
of its 20 ps margin (RSZ-0062), and hold at FF -61.5 ps on
u_feeder/fd_rev[7] D, no overflow. The table sets the figures beside run
37's and run 41's at the same stage.

=========================================  ==========  ==========  ==========  ==========
Figure at the global route (SS)            Budget      Run 37      Run 41      Run 43
=========================================  ==========  ==========  ==========  ==========
latency less the spine root output         420 ps      not run     420.7       415.0
tiles against the boundary registers       ±10 ps      not run     -0.2        -1.6
spread of the top registers                110 ps      not run     79.8        111.6
register file clocks against the mean      -70 to -30  not run     -51.5 to    -58.2 to
                                                                   -26.1       -29.6
clock-gate enable paths under 50 ps                    not run     17          14
worst of them                                          not run     +20.3       +22.1
setup after the stage's repair                         -25.8       +20.3       +1.8
hold at FF                                             -17.9       -5.8        -61.5
=========================================  ==========  ==========  ==========  ==========

The clock gates are now clocked with their launch registers (the worst
enable path's gate 1.0 ps before its launch register, against 168.7 ps in
run 35e), and the latency and tile budgets hold at both corners. Two
figures are new misses of this placement:

- The hold miss and most of the spread come from one branch of the tree
  builder's: clkbuf_4_7__f_clk at x 142.9 um drives the leaf buffer of the
  stream gate's first group at x 12.2 um over 43.8 fF, which takes 133.4 ps
  at FF and reaches that leaf at 320.1 ps of slew at SS. In run 41, on run
  35's placement, the same leaf hung 47 um from its parent. The tree step
  does not yet check its branches' lengths.
- The scan inputs into tile 2 still sit at the margin: the port's buffer is
  now at its pin, but the path from the south-edge port to the tile's upper
  row, with the tile's check at 80 ps of slew, leaves +1.8 ps. These inputs
  act only in scan shift, where scan_en is 1; in func, where scan_en is
  held at 0, a false path from scan_in[0] to [31] would need its proof or a
  bench assertion first, and none is written.

No detailed route ran on run 43.


6. What failed or went unchecked
================================

- No sign-off run, flat timing or own check ran on runs 37, 37e or 43.
- The tile was not rebuilt: its ECO and sign-off are run 35's, and only
  its views were written again.
- The hold at FF got worse before the ECO (26 endpoints, -17.9 ps), on
  feeder stream scan paths and the reorder's pair registers, since no stage
  between the tree and the ECO repairs hold.
