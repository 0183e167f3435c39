.. ===========================================================================
.. top_trial_placement.rst : top level through global placement
.. ===========================================================================

==================================================
Run record: top level trial placement and its size
==================================================

1. Size
=======

The plan estimated the top's own logic at 16,000 cells, and the locked
limits allow 32,000. The first synthesis of the complete spine gave 87,338
cells, 13,577 flops and 11,010 um2. The 32 lane streams of the feeder with
their arbiter took about 51,000 cells and the LLR reorder about 32,000. The
reorder was then rebuilt around fewer registers (its read-data registers,
deep skid buffer and bank write registers removed, 15,934 to 9,765 cells
with the same mapping), and the feeder's streams were reworked for timing.
The current top synthesizes to 65,925 cells and 8,896 um2, still about twice
the locked ceiling. The feeder's streams need about seven samples of queue
each: a hold decided on the state after an edge stops nothing before the
fifth edge, and a read takes six edges from request to landing.

2. Timing
=========

The first placements missed in the feeder's read path (request, arbitration,
grant, pending flag: 35 levels, -311 ps) and in the operand generator's
multiplier (-58 ps). Requests and grants became registers, the grant to SRAM
address step was split over two cycles, the multiplier was split into two
partial products with a rounding register after it, and the sample port was
registered before any logic. The table gives the slow-corner figures at
global placement (functional mode, ideal clock, 5% OCV, 33 ps uncertainty;
runs ``make top-place top-report``).

==============================  ===================  ===================  ===================
figure                          run 4 (W 20)         run 7 (W 16)         run 8 (W 16)
==============================  ===================  ===================  ===================
standard cells at placement     72,790               65,326               64,610
cell area                       10,592 um2           9,666 um2            9,729 um2
SLVT share                      16.8%                18.0%                16.5%
WNS, TNS                        -311.2 ps, -29.3 ns  -105.2 ps, -7.94 ns  +34.9 ps, 0
worst path                      feeder read request  feeder return        LLR reorder queue
                                to pending flag      select to request    control to store
                                                                          read pointer
==============================  ===================  ===================  ===================

The report of run 8 reads::

    worst slack max 34.9
    tns max 0.0
    u_llr_reorder/gen_tile[5].u_tile/store_read_pointer[2]$_SDFFE_PN0P_/D   slack 34.9 (MET)

The die is 386.640 x 292.950 um with tiles of 88.128 x 120.420 um in two rows
of four, channels of 9.94 um, and the twelve SRAMs in R0 and MY pairs in the
spine.

3. Not checked or failing
=========================

The floorplan check passes on run 8 except for 1,959 cells that global
placement leaves over the 2 um macro halos, which detailed placement removes
(a scratch detailed placement of run 7 had none). Slew limits are broken at
this stage on the scan-input tie nets and on scan_en, which the flow's design
repair after placement buffers; no repair has run. Hold, the clock tree,
routing and the size check of sign-off have not been run on the top. The
SRAM's timing rests on its typical-only view with a 10% derate, so every
figure through an SRAM is an estimate.
