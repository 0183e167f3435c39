.. ===========================================================================
.. top_eco_route_shift.rst : slack and slew shift of the top's ECO route
.. ===========================================================================

=======================================================================
Run record: timing and slew shift of the ECO's full route (run 35e)
=======================================================================

1. Question and answer
======================

The ECO of release 1.0 (run 35e) repaired the top on the base route's
extraction with a 20 ps setup, 10 ps hold and 20% slew margin, met +20.1 ps
setup and +10.0 ps hold, and after its full detailed route read -11.9 ps on
one clock-gate enable and two pins over the 320 ps slew limit. This record
measures the shift from what the repair saw to the routed extraction over
every endpoint and pin of run 35e, and derives the margins that cover it.

The shift has two sources of very different size. Nets that the ECO left
alone are routed again on the base route's guides; their slack and slew
hardly move (setup loss at most 19.5 ps within 100 ps of the limit, slew at
most x1.17). Nets that the ECO made or changed were timed on the placement
estimate, and the route gave them 24 to 39% more wire capacitance than
that estimate at the median; paths through them lose up to 36.2 ps near
the limit and up to 192.3 ps elsewhere. The setup miss is of the second
kind. The two slew misses are of neither: the repair already saw those
pins over the limit and left them. Hold moves by less than 7 ps on 99.9%
of the endpoints near its limit; its worst loss, 23.8 ps, grows to 28.3 ps
against sign-off's port budgets, which the ECO does not see.

Margins that cover every shift seen within 100 ps of the limit, with the
allowances of section 8: setup 40 ps (now 20 ps), hold 25 ps, or 30 ps
against sign-off's port budgets (now 10 ps), and slew 20% (unchanged) for
the nets that the ECO leaves alone. No margin of a usable size covers the
nets that the ECO makes, whose slew grows by up to x2.49 between 100 and
150 ps.

2. Method
=========

Both states are timed on the ECO database of run 35e
(``eco/6_final.odb`` of the release build), with the top's two SDC files
and the flow's libraries of both corners, in sessions of two threads inside
the ORFS environment.

**After the route.** The ECO's own extraction (``eco/6_final.spef``) on
both corners.

**As the repair saw it.** The ECO's repair timed every net that it left
alone on the base extraction, and every net that it made or changed on the
placement estimate, which the resizer makes when it changes a net. The
changed nets are those whose pins, masters or locations differ between the
base and the ECO databases of run 35: 922 new and 981 changed nets, 1,903 in all,
the count that the ECO log gives for its two repairs. The state is one SPEF
that holds the base extraction of the other 68,199 nets and the placement
estimate (``estimate_parasitics -placement -spef_file``, after the
platform's RC script) of the 1,903.

Reading the base SPEF over a placement estimate, as the ECO script does,
does not give this state: ``read_spef`` drops the estimate of every net
that the file does not hold, and all 1,903 nets then read 0 fF of wire
(the database then reads +22.85 ps setup and -1.92 ps hold).
The repair itself saw estimates on them, since the resizer estimates each
net that it changes: with the estimates, the state built here reproduces
the repair's end figures exactly.

::

    ECO log (run 35e), after its repair     worst slack max 20.11   worst slack min 10.00
    this state                              worst slack max 20.11   worst slack min 10.00

**Figures.** In each state every endpoint's worst setup slack at the slow
corner and hold slack at the fast corner (``find_timing_paths``, one path
per endpoint and path group: 26,628 setup paths on 26,619 endpoints, where
an endpoint in two groups keeps its last path, and 26,616 hold
endpoints), with the pins of its
data path, and the worse of the rise and fall slew of every pin on a net
(265,933 pins; the worst over both corners, which is the slow corner's),
and the wire capacitance of every net at the slow corner. Loss is slack as
the repair saw it minus slack after the route, so a positive loss is slack
that the route took. An endpoint counts as on changed nets when any net of
its data path, in either state, is one of the 1,903. Slew limits are
320 ps, and 227 ps on the register file's pins.

The SDC was read in the flow mode (no mode given) and in the func mode.
Every slack and slew came out the same in both modes, so each table holds
both. As in the ECO script, the SDC was read before the parasitics in both
states; section 7 gives the effect of reading it after them, as sign-off
does.

3. Setup at SS
==============

The table gives the loss in ps over all endpoints and over those that the
repair saw within 100 ps of zero, split by whether their data path crosses
a changed net.

========================================  =======  ======  ======  ======  ======  ======
Endpoints                                 count    p50     p90     p99     p99.9   worst
========================================  =======  ======  ======  ======  ======  ======
all                                       26,619   0.0     3.5     30.8    93.3    192.3
within 100 ps before                      327      1.2     17.5    29.7    36.2    36.2
within 100 ps, changed nets               130      12.5    24.4    34.7    36.2    36.2
within 100 ps, unchanged nets             197      -1.1    4.2     8.2     17.3    19.5
all on changed nets                       2,997    0.4     24.4    93.2    100.7   192.3
all on unchanged nets                     23,622   0.0     2.7     9.7     17.6    35.8
========================================  =======  ======  ======  ======  ======  ======

Of the 384 endpoints that lost more than 20 ps, 367 lie on changed nets;
all 108 that lost more than 50 ps do. The largest gain was 52.7 ps. The one
endpoint that ends below zero is the clock-gate enable of the release
record: the repair saw it at +24.2 ps and the route left -11.9 ps, a loss
of 36.1 ps. Its last three nets are changed nets, and the route gave them
more wire than the estimate:

::

    net                                          wire fF, repair   routed
    u_llr_reorder/gen_tile[4].u_tile/net6855         3.15           3.43
    u_llr_reorder/gen_tile[4].u_tile/_0945_          3.55           4.46
    u_llr_reorder/gen_tile[4].u_tile/_0017_          4.12           9.31

The twenty largest losses among the endpoints within 100 ps (slack as the
repair saw it, after the route, loss, in ps; every one on changed nets):

::

    u_llr_reorder/gen_tile[1].u_tile/gen_gather[1].gen_position[2].u_pair_gate/u_icg/ENA    67.4    31.2   36.2
    u_llr_reorder/gen_tile[4].u_tile/gen_gather[1].gen_position[5].u_pair_gate/u_icg/ENA    24.2   -11.9   36.1
    u_llr_reorder/gen_tile[4].u_tile/gen_gather[0].gen_position[5].u_pair_gate/u_icg/ENA    44.0    12.9   31.1
    u_feeder/feeder_hold$_SDFF_PN0_/D                                                       85.4    55.6   29.9
    u_tile_2/scan_in[2]                                                                     51.4    22.0   29.4
    u_llr_reorder/gen_tile[3].u_tile/gen_gather[1].gen_position[4].u_pair_gate/u_icg/ENA    65.8    39.7   26.1
    u_llr_reorder/gen_tile[3].u_tile/gen_gather[0].gen_position[4].u_pair_gate/u_icg/ENA    60.1    34.2   25.9
    u_llr_reorder/gen_tile[3].u_tile/gen_gather[0].gen_position[1].u_pair_gate/u_icg/ENA    38.4    12.9   25.4
    u_llr_reorder/gen_tile[3].u_tile/gen_gather[0].gen_position[0].u_pair_gate/u_icg/ENA    73.7    48.4   25.3
    u_llr_reorder/gen_tile[1].u_tile/gen_gather[1].gen_position[3].u_pair_gate/u_icg/ENA    70.8    45.6   25.2
    u_llr_reorder/gen_tile[3].u_tile/gen_gather[1].gen_position[1].u_pair_gate/u_icg/ENA    55.2    30.4   24.9
    u_tile_2/scan_in[1]                                                                     58.4    33.6   24.8
    u_llr_reorder/gen_tile[3].u_tile/gen_gather[1].u_word_gate/u_icg/ENA                    65.0    40.5   24.5
    u_llr_reorder/gen_tile[3].u_tile/gen_gather[0].u_word_gate/u_icg/ENA                    61.3    37.0   24.3
    u_llr_reorder/gen_tile[3].u_tile/gen_gather[0].gen_position[5].u_pair_gate/u_icg/ENA    54.2    30.0   24.2
    u_llr_reorder/gen_tile[3].u_tile/gen_gather[0].gen_position[2].u_pair_gate/u_icg/ENA    55.6    32.2   23.4
    u_llr_reorder/gen_tile[3].u_tile/gen_gather[1].gen_position[0].u_pair_gate/u_icg/ENA    72.3    49.0   23.3
    u_llr_reorder/gen_tile[3].u_tile/gen_gather[0].gen_position[3].u_pair_gate/u_icg/ENA    59.8    36.7   23.1
    u_llr_reorder/gen_tile[3].u_tile/gen_gather[1].gen_position[2].u_pair_gate/u_icg/ENA    62.2    39.2   23.0
    u_llr_reorder/gen_bank[0].u_ram/u_macro/wdata_in[1]                                     33.1    11.2   21.9

Over all endpoints the largest losses are on paths with slack to spare:
u_feeder/g_stream[19].u_stream/land_select[2]$_SDFF_PN0_/SI lost 192.3 ps
(812.2 to 620.0 ps) through a new hold cell's net, net11025, whose wire
went from 2.63 fF estimated to 11.75 fF routed, and the next 19 are
u_feeder/g_stream[18].u_stream/buffer[*] data pins that lost 94 to 105 ps
from about 655 ps.

4. Hold at FF
=============

The table gives the hold loss in ps; positive is hold slack that the route
took.

========================================  =======  ======  ======  ======  ======  ======
Endpoints                                 count    p50     p90     p99     p99.9   worst
========================================  =======  ======  ======  ======  ======  ======
all                                       26,616   0.0     1.1     4.7     14.0    31.5
within 100 ps before                      24,837   0.0     0.9     2.7     6.2     23.8
within 100 ps, changed nets               2,249    0.0     1.4     3.9     7.0     7.7
within 100 ps, unchanged nets             22,588   0.0     0.8     2.6     5.8     23.8
========================================  =======  ======  ======  ======  ======  ======

Hold moves little, and its larger losses are on unchanged nets whose base
route was longer than the new one. The worst within 100 ps,
u_opgen/port_data[12]$_DFF_P_/D, went from 30.2 to 6.5 ps: the net of its
input buffer, net481, had 17.47 fF in the base route and 8.95 fF in the
ECO's. The ten largest within 100 ps (repair, routed, loss, in ps):

::

    u_opgen/port_data[12]$_DFF_P_/D                             30.2     6.5   23.8   unchanged
    u_opgen/update_data[9]$_DFF_P_/D                            77.6    57.7   19.8   unchanged
    u_opgen/port_data[23]$_DFF_P_/D                             26.6     9.1   17.4   unchanged
    u_opgen/update_data[7]$_DFF_P_/D                            66.7    52.5   14.2   unchanged
    u_opgen/port_tag[7]$_DFF_P_/D                               37.1    23.0   14.0   unchanged
    u_opgen/port_data[24]$_DFF_P_/D                             23.1     9.1   14.0   unchanged
    llr_data[67]                                                57.0    43.2   13.8   unchanged
    u_opgen/port_data[14]$_DFF_P_/D                             25.3    13.3   12.0   unchanged
    u_tile_5/fd_valid                                           93.2    82.8   10.3   unchanged
    u_feeder/g_stream[2].u_stream/buffer[36]$_DFF_P_/D          61.7    53.2    8.5   unchanged

No endpoint ends below zero; the worst hold after the route is +6.5 ps,
and +2.0 ps with the SDC read as sign-off reads it (section 7).

5. Slew at SS
=============

The table gives the ratio of a pin's slew after the route to its slew as
the repair saw it, over every pin with a slew in both states, and over the
pins that the repair saw within 100 ps of their limit.

========================================  ========  ======  ======  ======  ======  ======
Pins                                      count     p50     p90     p99     p99.9   worst
========================================  ========  ======  ======  ======  ======  ======
all                                       265,462   1.000   1.025   1.135   1.922   3.421
within 100 ps of the limit                1,572     0.983   1.042   1.159   1.168   1.168
unchanged nets                            240,030   1.000   1.025   1.088   1.263   2.677
changed nets                              3,595     1.011   1.317   1.869   2.485   2.555
new nets                                  3,000     1.010   1.842   2.552   3.166   3.421
clock nets                                18,837    1.000   1.009   1.030   1.056   1.141
========================================  ========  ======  ======  ======  ======  ======

All but one of the 1,572 pins near the limit are on unchanged nets. The
largest ratios among them are the far loads of two return-bus nets:

::

    pin                                              repair   routed   ratio   net
    u_feeder/g_stream[15].u_stream/_1196_/A2          247.4    289.1   1.168   u_feeder/net8031
    u_feeder/g_stream[14].u_stream/_0954_/A2          249.7    291.6   1.168   u_feeder/net8031
    u_feeder/g_stream[28].u_stream/_1033_/A2          241.6    282.2   1.168   u_feeder/net8031
    u_opgen/_10041_/A                                 233.2    272.2   1.167   u_opgen/net9255
    u_opgen/_10070_/A                                 233.2    272.1   1.167   u_opgen/net9255
    u_feeder/g_stream[30].u_stream/_0966_/A2          252.0    293.6   1.165   u_feeder/net8031
    u_feeder/g_stream[31].u_stream/_1126_/A2          253.6    295.2   1.164   u_feeder/net8031
    u_feeder/g_stream[22].u_stream/_1034_/A2          254.5    295.9   1.163   u_feeder/net8031
    u_feeder/g_stream[12].u_stream/_1035_/C1          236.0    274.4   1.163   u_feeder/net7896
    u_feeder/g_stream[23].u_stream/_1196_/A2          254.8    296.2   1.162   u_feeder/net8031

The ratio on changed and new nets grows with the slew, unlike on the rest.
The table gives the ratio by the slew that the repair saw.

==========  ===========  ========  ======  ======  ======
Nets        slew, ps     count     p50     p99     worst
==========  ===========  ========  ======  ======  ======
unchanged   0 to 100     185,826   1.000   1.070   2.677
unchanged   100 to 150   31,569    1.000   1.088   1.582
unchanged   150 to 200   35,803    1.001   1.111   1.346
unchanged   200 to 256   5,647     0.988   1.157   1.213
unchanged   256 to 400   22        1.021   1.042   1.042
changed     0 to 100     3,176     1.007   1.859   2.555
changed     100 to 150   348       1.349   1.875   1.877
changed     150 to 200   71        1.255   1.333   1.349
new         0 to 100     2,760     1.004   2.559   3.421
new         100 to 150   231       1.732   2.402   2.485
new         150 to 200   8         1.021   1.081   1.083
new         200 to 256   1         1.067   1.067   1.067
==========  ===========  ========  ======  ======  ======

**The two slew misses.** The route moved the two pins by 2.7%, from 323.2
to 332.1 ps and from 322.5 to 331.3 ps: the repair saw both over the limit
and left them. Their net, u_feeder/net7889, is a base net that the ECO did
not change. The 22 pins that the repair saw above its own 256 ps threshold
all lie on five such nets (u_feeder/net7889, net7781, net8019 and two bus
register nets of g_bus[0] and g_bus[2]), so its design repair did not act
on them. The placement estimate gives net7889 19.5 fF of wire against
33.9 fF in the base extraction; design repair plans its buffers on its own
estimate of the wire, which is the likely reason that it left the net
(section 9). The ECO log lists both pins among the 158 violations that it
reports before the repair (323.23 and 322.47 ps).

6. Wire of the changed nets
===========================

The table gives, for signal nets over 1 fF, the routed wire capacitance
divided by the wire capacitance that the repair saw, and for the unchanged
nets also the base extraction divided by the placement estimate.

===================================================  ======  =====  =====  =====  =====  =====  =====
Nets, ratio                                          count   p10    p50    p90    p99    worst  sum
===================================================  ======  =====  =====  =====  =====  =====  =====
unchanged, routed / base extraction                  12,776  0.92   1.00   1.08   1.22   2.16   1.00
changed, routed / placement estimate                 262     0.94   1.24   2.08   3.07   4.07   1.41
new, routed / placement estimate                     197     0.88   1.39   1.84   2.22   4.47   1.38
unchanged, base extraction / placement estimate      12,341  0.86   1.12   1.46   2.15   4.51   1.19
===================================================  ======  =====  =====  =====  =====  =====  =====

The second route of an unchanged net on its old guide gives it the same
wire to within 8% in four nets of five. Over the sum of their wire, the
placement estimate reads 16% low on the unchanged nets and 28 to 29% low on
the changed and new ones.

7. Port budgets and the order of the SDC
========================================

The port budgets of both SDC files follow the mean clock arrival measured
when the SDC is read. The ECO script reads the SDC before any parasitics;
sign-off reads it after the extraction. The figures above keep the ECO's
order in both states, so that they show the route alone. Read after the
ECO's extraction, as sign-off reads it, the SDC moves 292 setup and 288
hold endpoints, the ports and the paths to and from them, by 14.7 ps at SS
and 4.5 ps at FF, in either direction; no other endpoint and no slew moves.
The routed figures then match the ECO's own routed timing of run 35e:

::

    SDC read                         setup at SS    hold at FF
    before the parasitics (ECO)        -11.9 ps       +6.5 ps
    after the extraction (sign-off)    -11.9 ps       +2.0 ps
    final timing of run 35e, func      -11.9 ps       +2.0 ps

The hold endpoints that the repair saw nearest their limit are such port
paths, so against sign-off's reading the worst hold loss within 100 ps
grows from 23.8 to 28.3 ps (u_opgen/port_data[12]$_DFF_P_/D, 30.2 ps as
the repair saw it, 2.0 ps at sign-off): 23.8 ps from the route and 4.5 ps
from the budget. The worst setup loss within 100 ps stays 36.2 ps, since
its worst endpoints are internal.

8. Margins
==========

The margins below cover every shift observed in run 35e within 100 ps of
the limit, with the stated allowance. The table gives, for each candidate
setup and hold margin, the endpoints whose loss exceeds it.

===========  ========  =============================  ==================
Check        margin    loss above it, within 100 ps   loss above it, all
===========  ========  =============================  ==================
setup, SS    20 ps     23 of 327                      384 of 26,619
setup, SS    30 ps     3                              273
setup, SS    40 ps     0                              152
setup, SS    50 ps     0                              108
hold, FF     10 ps     9 of 24,837                    45 of 26,616
hold, FF     15 ps     3                              24
hold, FF     20 ps     1                              15
hold, FF     25 ps     0                              5
===========  ========  =============================  ==================

**Setup.** 40 ps: the worst loss within 100 ps, 36.2 ps, plus 10%. It
covers all 327 endpoints that the repair saw within 100 ps and 99.4% of
all endpoints. It does not bound the loss of a path that the repair
rebuilds: 152 endpoints, all on changed nets, lost more than 40 ps, up to
192.3 ps, from slack of 131 ps and more. On unchanged paths alone the
current 20 ps covers the worst loss, 19.5 ps.

**Hold.** 25 ps covers every endpoint within 100 ps (worst 23.8 ps) of
the route alone; against sign-off's port budgets, 30 ps (worst 28.3 ps,
which 25 ps leaves short on one endpoint). The current 10 ps covers 99.96%
of them (9 above it, 11 against sign-off's budgets), and those had enough
slack to stay positive. The larger losses are on unchanged input nets
whose new route is shorter than the base route's. Reading the SDC after
the extraction in the ECO script, as sign-off does, would give the repair
sign-off's port budgets; that was not tried.

**Slew.** Near the limit the route multiplied slew by at most 1.168, which
a margin of 1 - 1/1.168 = 14.4% covers; the current 20% covers ratios up
to 1.25 and left no pin of run 35e that it had brought under 256 ps over
320 ps. On changed and new nets the ratio reaches 1.88 and 2.49 between
100 and 150 ps, which only margins of 47% and 60% would cover; in run 35e
no such pin came near the limit. The second repair's 10% on the global
route's estimate was not measured here. The two slew misses need no wider
margin: the repair must act on nets that the extraction, not its own
estimate, puts over the threshold.

9. What was not measured
========================

- The second design repair's view: its 17 buffers on 14 nets were timed on
  the new global route's estimate, which this record replaces with the
  placement estimate for every changed net.
- The repair saw the new cells before their legalization; this record uses
  their final locations. The end figures still match to 0.01 ps.
- Coupling: both SPEF files are read without coupling capacitance, as in
  the ECO script and in sign-off.
- Only the slow corner's setup and slew and the fast corner's hold; the
  shift mode was not timed.
- Whether design repair ignores the extracted slew of a net by design was
  inferred from the figures of section 5, not read in the resizer.

10. Commands
============

The scripts stay in the scratch folder of this measurement
(``/var/cache/selenge/s19/shift``), and the figures in its ``data``
folder. Each session ran from the repository root as:

::

    make -f /opt/orfs/flow/Makefile DESIGN_CONFIG=$PWD/flow/top/config.mk \
      WORK_HOME=<scratch>/work FLOW_VARIANT=eco \
      TILE_VIEWS_DIR=<release build>/selenge_tile/views NUM_CORES=2 \
      run RUN_SCRIPT=<scratch>/shift_dump.tcl \
      CHECK_ODB=<release build>/selenge_top/results/asap7/selenge_top/eco/6_final.odb \
      CHECK_SDC="constraints/selenge_top.sdc constraints/selenge_top_scan.sdc" \
      SHIFT_STATE=before|after SHIFT_SPEF=<SPEF of the state> \
      SHIFT_PARTS="endpoints slew netcap" SHIFT_PATH_PINS=1 SHIFT_OUT_DIR=<folder>

with ``SIGNOFF_MODE=func`` in the environment for the func mode and
``SHIFT_SDC_LAST=1`` for the SDC read after the extraction. The
changed nets and the SPEF of the repair's view come from ``net_pins.tcl``
on both databases, ``spef_filter.py`` (base extraction without the changed
nets), ``estimate_spef.tcl`` (placement estimate of every net) and
``spef_merge.py``; the tables from ``shift_stats.py`` and
``shift_coverage.py``.
