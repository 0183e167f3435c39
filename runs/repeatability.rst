.. ===========================================================================
.. repeatability.rst : stage repeats of release 1.0 on the build machine
.. ===========================================================================

==================================================
Run record: repeatability of the flow's stages
==================================================

1. What ran
===========

Run 44 runs single stages of both levels again from run 35's own stage
inputs, on the machine that built run 35, and compares each result with run
35 by the digest that ORFS prints at the end of every stage log (the first
20 hex digits of the database's SHA-1) and by the stage's figures. Each
stage ran in its own copy of run 35's build subtree, in a scratch folder,
with the stage's outputs removed. The stage's ORFS target was called as
``tile.mk`` and ``top.mk`` call it, from a checkout of commit 94621e5, whose
RTL, constraints, flow and scripts equal those of 70ea96a; the two commits
differ in documents and run records only. The top took the routed tile's
views of run 35.

The project's Makefile exports the global-route margins of ``grt.mk`` and
the ECO margins of ``eco.mk`` to every stage of both levels. A stage called
without them is a different stage: the first repeat of the tile's global
route ran without ``PRE_GLOBAL_ROUTE_TCL``, skipped the margins script and
repaired fewer nets. Every repeat below had them set.

The table lists the repeats. Every stage was pinned at 12 threads in run 35.
The machine was shared with other engineers' runs (load average 17 to 43),
so the stage times are longer than run 35's.

============================  ==========================  ======================  ================================
Stage                         Input                       Threads, runs           Variants
============================  ==========================  ======================  ================================
tile floorplan to IO          run 35's ``1_synth.odb``    12 once                 none
placement
tile global placement         run 35's                    12 twice                FMA hidden from glibc; scan
                              ``3_2_place_iop.odb``                               stitching left out (twice); the
                                                                                  stitching fix of section 6
                                                                                  (12 three times, 4 once)
tile detailed placement       run 35's                    12 twice, 4 once        none
                              ``3_4_place_resized.odb``
tile clock tree               run 35's ``3_place.odb``    12 twice, 4 once        FMA and AVX2 hidden
tile global route             run 35's ``4_cts.odb``      12 four times, 4 once   longer work path, 6 kB more
                                                                                  environment; glibc CPU features
                                                                                  hidden (section 4)
tile pin access alone         run 35's ``4_cts.odb``      12 twice                FMA hidden in one
tile resizing to global       the repeated global         12 once                 none
route                         placement
tile detailed route           run 44's ``5_1_grt.odb``    12 once, killed in      none
                                                          pass 2
top clock tree                run 35's ``3_place.odb``    12 twice, 4 once        none
top global route              run 35's ``4_cts.odb``      12 twice, 4 once        FMA and AVX2 hidden
============================  ==========================  ======================  ================================


2. Results
==========

The table gives each stage's digest and figure in run 35 and in the
repeats from run 35's inputs, beside the figure of the second clean build
of 94621e5 on another machine of the same kind. The other build's figures
are the ones reported from that build; none of its files were available. A
detailed route's first pass is given as markers and wire length.

======================  ======================  ===========================  ======================  ===========  ================
Stage                   Run 35 digest           Run 35 figure                Repeats here            Repeats      Other build
======================  ======================  ===========================  ======================  ===========  ================
tile synthesis          adfd5341258c8b63e46e    41,899 cells                 not rerun               not rerun    41,899, same
tile floorplan to IO    e2c4970e6982d046a960    none                         e2c4970e6982d046a960    yes, 1 of 1  not reported
placement                                                                    (each of the 6 steps)
tile global placement   d87f0eadcee13b66ec2a    overflow 0.194, 654 tie      9de7ab19, 0b5e7488,     no, 0 of 3;  not reported
                                                cells removed                9a52d03f (no FMA); log  figures yes
                                                                             as run 35's
tile detailed           0b2754fdef0f59c0a610    legalized HPWL 139,658.7 um  0b2754fdef0f59c0a610    yes, 3 of 3  139,659, same
placement                                       final HPWL 134,275.7 um      (12, 12, 4 threads)
tile clock tree         46de0c30990f03f032d4    2,455 hold buffers           46de0c30990f03f032d4    yes, 4 of 4  2,455, same
                                                                             (12, 12, 4, no FMA)
tile global route       11f0f179deb43a270e49    236,660 um (GRT-0018),       ceaebd8cc6718bf7e9a3    digest no,   236,946,
                                                overflow 0, 43 hold buffers  in 8 of 8; 11f0f179     figures yes  differs
                                                                             with FMA hidden
tile detailed route,    d35587256a972fb04026    11,877 markers, 169,341 um   11,877, 169,341 um      first pass   12,047 and
first pass                                                                   (from ceaebd8c)         yes          169,304, differs
tile sign-off setup     not a stage             +70.3 ps                     not rerun               not rerun    +73.1 ps, differs
top synthesis           ca7e757147af353be52d    66,461 cells                 not rerun               not rerun    66,461, same
top detailed placement  28e41db03c77c2353e44    legalized HPWL 487,790.5 um  not rerun               not rerun    496,556, differs
top clock tree          41dbc3127a5a06277b8c    237 hold buffers             41dbc3127a5a06277b8c    yes, 3 of 3  not reported
                                                                             (12, 12, 4)
top global route        8c603a6ddbc244d58bbf    749,306 um (GRT-0018),       8c603a6ddbc244d58bbf    yes, 4 of 4  755,995, differs
                                                overflow 0                   (12, 12, 4, no FMA)
top detailed route,     801f42689cd411fecc8b    34,707 markers, 612,437 um   not rerun               not rerun    35,138 and
first pass                                                                                                        617,905, differs
======================  ======================  ===========================  ======================  ===========  ================

On this machine every repeated stage gave run 35's figures, in every log
line but the run times, at 4 and at 12 threads. The digests repeat from the
floorplan to IO placement, at the tile's detailed placement and clock tree,
and at the top's clock tree and global route, each from run 35's own input.
Two tile stages do not repeat run 35's digest. The global placement gives a
new digest in every run, so it is the first stage whose database differs
between two builds of the same sources (section 3). The global route
repeats itself but takes one of two digests by a CPU feature (section 4).

The first stage of the other build whose figure differs is the tile's
global route. Its tile agrees with run 35 through the clock tree (cells,
legalized wire length and hold buffers), and its top, built on that tile's
own routed views, differs from its first placed figure on (section 5).


3. Cause: the tile's global placement
=====================================

Three repeats of the tile's global placement from run 35's
``3_2_place_iop.odb`` wrote three digests, none of them run 35's, with a
log equal to run 35's line for line: every iteration's overflow and wire
length, the scan chains report and the tie cells removed. The chains file
and the DEF written from the database are the same as run 35's, and so is
every net's pin order. The databases differ in 99 to 182 bytes of the same
file size, in object references.

The stage ends in the project's scan stitching (``POST_GLOBAL_PLACE_TCL``).
Without it the stage repeated its digest in two runs side by side
(``45581bddfda26958dd12``). The stitching disconnects the old net of every
scan input and then removes the tie cells and nets that are left without a
load (654 tie cells in the tile, 1,513 in the top in run 35). It took those
nets in the order of ``lsort -unique`` on their Tcl object handles, whose
text holds the object's memory address. Addresses change from run to run,
so the cells and nets were destroyed in another order each time, and the
database keeps the freed entries in the order of their deletion. The chains
and the netlist come out the same; the free lists do not, and later stages
take their new cells' and nets' identifiers from them.

The difference carries on. From the repeat ``9de7ab19``, resizing and
detailed placement gave logs equal to run 35's and a database that differs
from run 35's in the same 121 bytes (``e5f3527513c76dd5ee6d``). The clock
tree on it (``80e8bbb394e8d5116d79``) and the global route
(``d0371f11a31e67e40aab``) again printed run 35's logs line for line, 2,455
and 43 hold buffers and 236,660 um among them, and the route guide gave
every net the same rectangles as run 35's, in another order.


4. The tile's global route
==========================

From run 35's ``4_cts.odb``, eight repeats of the tile's global route wrote
``ceaebd8cc6718bf7e9a3``: four at 12 threads (one with an 11 character
longer work path, one with 6 kB more environment), one at 4 threads and
three with the glibc settings below. It differs from run 35's database in
192 bytes of the same file size. The log (wire length, overflow, both
repairs, the legalizations and hold buffers), the route guide, both SDC
files, the DEF and every instance's pin access index and preferred access
points are the same as run 35's. The 192 bytes lie in the detailed
router's pin access data: two lists of 8 and 6 access point identifiers in
run 35 that hold the same identifiers as 6 and 8 in the repeat, and a
2.5 kB run of access point records with the same bytes in another order.
Pin access alone on the same input gave the same database with FMA and
without, so the order is set later in the stage, when the access of the
cells that its repairs changed is updated.

The detailed route from the repeat's database reproduced run 35's first
pass exactly:

::

    [INFO DRT-0199]   Number of violations = 11877.     (run 35 and run 44)
    Total wire length = 169341 um.                      (run 35 and run 44)

The kernel then killed it in the second pass for lack of memory, beside
another engineer's detailed route of 15.4 GB, so its final database was not
compared with run 35's.

The openroad binary links no BLAS and no TBB. It uses OpenMP (libgomp,
dynamic loop scheduling) and glibc 2.41, whose libm and string functions
choose their code by the CPU features that glibc reads at start. This
machine is an AMD EPYC of family 25, model 17, under a hypervisor, on which
glibc finds FMA, AVX2 and AVX-512 usable. The stage ran again with features
hidden from glibc through ``GLIBC_TUNABLES``, which changes neither the CPU
nor the binary. The table gives the results.

=====================================  ======================  =================
``glibc.cpu.hwcaps``                   Digest                  GRT-0018 (um)
=====================================  ======================  =================
as found                               ceaebd8cc6718bf7e9a3    236,660
``-AVX512F,-AVX512DQ,-AVX512VL,...``   ceaebd8cc6718bf7e9a3    236,660
``-AVX2``                              ceaebd8cc6718bf7e9a3    236,660
``-FMA4`` (no such feature here)       ceaebd8cc6718bf7e9a3    236,660
``-FMA``                               11f0f179deb43a270e49    236,660
``-AVX2,-FMA``                         11f0f179deb43a270e49    236,660
=====================================  ======================  =================

With FMA hidden, the stage writes run 35's database byte for byte. The
tile's clock tree and the top's global route stay the same with FMA and
AVX2 hidden. The libm functions with an FMA variant (sin, cos, tan, atan,
expf, logf, powf, log2 and others) take it only when both FMA and AVX2 are
usable, as the addresses that they resolve to under each setting show, so
hiding AVX2 alone changes them as much as hiding FMA. Between ``-AVX2`` and
``-AVX2,-FMA`` only ``fma`` and its float forms resolve differently, and
only the embedded Python library imports them. The code in the stage that
follows the FMA flag was not found, and neither was the reason why run 35's
stage took the path that FMA hidden takes here: nothing in the project, the
flow or the installed tools sets ``GLIBC_TUNABLES``, and the machine has
not been restarted since before run 35.


5. The other build
==================

The other build's figures agree with run 35 through the tile's clock tree
and differ from the first figure of the tile's global route, GRT-0018, which
the stage prints after pin access and before any repair. On this machine
that figure came out at 236,660 um in every repeat: from run 35's clock
tree database at 4 and 12 threads and with AVX-512, AVX2 or FMA hidden, and
from the repeated global placement's clock tree as well. An EPYC without
AVX-512, such as the Rome and Milan generations, would thus give this
machine's result from the same input.

One thing follows from section 3 and one can be shown. The other build's
tile databases will have differed from run 35's from the global placement
on, since every run here gave that stage a new digest, while keeping its
figures: the hold buffers and legalized wire length that it shares with
run 35 are what such a database shows. And neither the thread count nor
glibc's choice of code by CPU feature turns run 35's clock tree database
into the other build's global route. What cannot be shown is how the other
build came to its route. One draw of the free-list order here kept run
35's figures through the global route, and the other machine's CPU
features as glibc sees them, its binary and its stage digests are not
known. Its stage logs' digest lines and the output of ``ld.so
--list-diagnostics`` there would settle this.

The other build's top was built on its own tile's routed views, whose
Liberty and abstract follow the tile's route, so its floorplan inputs
differ from run 35's. Its placement, global route and first detailed pass
therefore say nothing about the top's own stages, which repeat here from
run 35's inputs through the global route.


6. Change
=========

The scan stitching now takes the unloaded nets in name order. With it the
tile's global placement repeated its digest in three runs at 12 threads
(``741d3c1cb3f5ad7c3f210f0404b85acc3ebfa7db``, two of them side by side)
and once at 4 threads, with a log and a chains file equal to run 35's. The same script stitches the top, so the change gives new digests to
every stage from global placement on at both levels; the tile's
placement figures stay as they were, and the later stages were not rebuilt
with it.

No setting for the global route was changed. Hiding FMA from glibc would
make this machine write run 35's tile global route, but the code it acts
through was not found, the bytes it changes are an order of access points
that the detailed route's first pass does not see, and it does not produce
the other build's figures.


7. Not run
==========

- The tile's detailed route to the end, and the comparison of its final
  database with run 35's; the repeat was killed by the kernel in its second
  pass. The top's detailed route was not repeated.
- Synthesis at both levels, the top's floorplan and placement stages, and
  the top's global placement with or without the stitching fix.
- Any stage after global placement on the fixed stitching, and a clean
  build with it.
- Any stage of the other build; its figures are the ones reported, and its
  databases, logs and CPU features were not available.
- No sign-off run was made, and run 35's databases were not changed.
