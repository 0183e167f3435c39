.. ===========================================================================
.. specification.rst : Selenge-MAP design specification
.. ===========================================================================

=========================
Selenge-MAP Specification
=========================


1. Design
=========

Selenge-MAP is a sliding-window log-MAP detector for one real dimension of a
probabilistically shaped 16-QAM signal. It follows an equalizer that shapes the
channel to the target h0 + h1·D, and it gives the FEC decoder two 5-bit LLRs for
every PAM-4 symbol. A coherent DSP for dual-polarization 400G links near 56 GBd
carries 40 instances, ten for each of the four real dimensions. One instance
must therefore sustain 5.6 Gsymbol/s.

The block is built in ASAP7 and closes at 0.9 GHz (1,111 ps) at the slow corner
(SS, 0.63 V, 100 C). Hold is also met at the fast corner (FF). The output is
bit-exact to the reference model, which implements the arithmetic of sections 2
and 3.

The design has two levels, listed in the table below. The estimate is the
cell count that the block was planned with; the synthesized count is that of
run 35, before scan, taps, clock tree and repair. Both levels, and the block
with 401,653 cells against about 216,000, miss the estimate.

============  =================  ===============================================  ===============  ===================
Level         Instances          Contents                                         Cells, estimate  Cells, synthesized
============  =================  ===============================================  ===============  ===================
selenge_tile  8 (u_tile_0 to 7)  two interleaved lane runs, recursions, LLR unit  25,000 each      41,899 each
selenge_top   1                  spine logic, 12 SRAM macros, the eight tiles     16,000 own       66,461 own
============  =================  ===============================================  ===============  ===================

The window length W is the
parameter WINDOW of both levels. The values 16 to 24 are legal, and WINDOW is
16, the length that brings the tile nearest its planned size after the trial
synthesis (the run records give the counts). Figures that depend on W are given
as a formula in W, and the worked schedule of section 4 is shown at W = 20,
where the last window is short.

The figures in this document are derived targets. Measured figures are kept in
the run records with the run that produced them, and the few given here name
their run (the cell counts of section 6.1, the clock-tree counts and the
tile's insertion delay of section 12.1). Figures that rest on the
typical-only model of the SRAM macro are marked as estimates.


2. Function
===========

2.1 Trellis
-----------

The equalized sample is y_t = h0·v_t + h1·v_(t-1) + n_t, where the symbol v_t
lies in {-3, -1, +1, +3} and n_t is Gaussian noise of variance σ². The symbols
carry a Maxwell-Boltzmann prior proportional to exp(-λ·v²). The trellis state
is the previous symbol u = v_(t-1), which gives four states and sixteen branches
(u, v). The log-probability of branch (u, v), without the terms that are common
to all branches, is::

    γ_t(u, v) = y_t·(h0·v + h1·u) / σ²  -  (h0·v + h1·u)² / (2σ²)  -  λ·v²

States are indexed 0 to 3 for -3, -1, +1 and +3. Each symbol carries two bits
with the Gray labels in the table below. The first bit is the left bit of the
label, which is the sign.

======  =====  =====  =========  ==========
Symbol  Index  Label  First bit  Second bit
======  =====  =====  =========  ==========
-3      0      00     0          0
-1      1      01     0          1
+1      2      11     1          1
+3      3      10     1          0
======  =====  =====  =========  ==========

2.2 Recursions
--------------

The forward metric α and the backward metric β use max*(a, b) = max(a, b) +
ln(1 + exp(-abs(a - b))), with the correction taken from the table of section 3.5::

    α_t(v)     = max* over u of  α_(t-1)(u) + γ_t(u, v)
    β_(t-1)(u) = max* over v of  β_t(v)     + γ_t(u, v)

Each four-way max* is evaluated as the tree max*(max*(c(-3), c(-1)),
max*(c(+1), c(+3))) over the four candidates c. The order matters because the
correction is rounded.

2.3 LLRs
--------

Because the state after symbol t is the symbol itself, the a-posteriori
log-probability of v_t = v is P_t(v) = α_t(v) + β_t(v) up to a common term. The
two LLRs of symbol t are::

    L_first  = max*(P(-3), P(-1))  -  max*(P(+1), P(+3))
    L_second = max*(P(-3), P(+3))  -  max*(P(-1), P(+1))

A positive LLR means that the bit is more likely 0. The result equals the usual
form, max* over the eight branches whose bit is 0 minus max* over the eight
whose bit is 1 of α_(t-1)(u) + γ_t(u, v) + β_t(v), bit for bit, when that
max* first combines the four branches that end in each state with the tree of
section 2.2.

2.4 Sliding window
------------------

The sample stream is cut into segments of 256 symbols, and each segment is
detected on its own. A segment is split into windows of W symbols. Window k
holds symbols W·k to W·k + len_k - 1 for k = 0 to L, where L = ceil(256/W) - 1
and len_k = W except for the last window, len_L = 256 - W·L.

The forward unit F starts with α = 0 in all four states W samples before the
segment and runs forward to its end. For each window, the warm-up unit WU
starts with β = 0 in all states W samples beyond the window's end and runs
backward to the end of the window. Its last β seeds the backward unit B, which
runs backward over the window and produces the LLRs of its symbols in
descending order. The warm-up of the last window uses the first W samples of
the next segment.

The first segment of a stream has no valid samples before it. For this
segment, F runs its warm-up as usual and then sets α to 0 in all states before
the first symbol. The warm-up samples then have no effect.


3. Number formats
=================

3.1 Formats
-----------

The table below gives the format of each quantity. The sample LSB is q, and
the metric LSB is 1/4 nat.

=================  =======  ====  ==========  =======================  ==============================
Quantity           Name     Bits  Format      LSB                      Rounding and limit
=================  =======  ====  ==========  =======================  ==============================
Sample             y        8     signed      q                        none
Taps               h0, h1   8     signed      q per symbol unit        none
Noise scale        s        8     unsigned    4q²/σ² = s/4096          none
Shaping            lam      8     unsigned    1/16 metric LSB per v²   none
Tap products       P0, P1   16    signed      1/4096 metric LSB per q  exact
Scaled taps        a0, a1   10    signed      1/64 metric LSB per q    half up, range -510 to 506
Constant product   K        28    unsigned    1/8192 metric LSB        exact
Branch constants   k(u, v)  10    unsigned    metric LSB               half up, offset, limit 1023
Sample products    A, B     17    signed      1/64 metric LSB          exact
Branch term        t(u, v)  14    signed      metric LSB               floor, range -7143 to 6120
Branch penalty     g(u, v)  7     unsigned    metric LSB               offset, clipped to 0 to 123
State metrics      α, β     9     modulo 512  metric LSB               wraps
Relative metrics            9     signed      metric LSB               exact, range -129 to 129
A-posteriori sums  P(v)     10    signed      metric LSB               exact, range -258 to 258
Jacobian table     T[d]     2     unsigned    metric LSB               nearest, 8 entries
LLR                         5     signed      1/2 nat                  half away from zero, -15 to 15
=================  =======  ====  ==========  =======================  ==============================

3.2 Operand derivation
----------------------

The operand generator derives the scaled taps and the branch constants from one
operand update (h0, h1, s, lam). The sums over (u, v) run over all sixteen
branches::

    P0      = h0 · s
    P1      = h1 · s
    a0      = (P0 + 32) >>> 6
    a1      = (P1 + 32) >>> 6
    K(u, v) = (h0·v + h1·u) · (v·P0 + u·P1)  +  512 · lam · v²
    k1(u,v) = (K(u, v) + 4096) >> 13
    k(u, v) = min(1023, k1(u, v) - min over (u, v) of k1)

The shift >>> is an arithmetic shift, which rounds toward minus infinity. K is
never negative because the first product equals s·(h0·v + h1·u)², and it stays
below 2^28. Because K(-u, -v) equals K(u, v), k(-u, -v) equals k(u, v), and
only the eight constants with v > 0 are broadcast (Selenge-MAP Interface
Specification, section 6.3). The set that is current after a reset is all zero.

3.3 Scales
----------

With y = Y·q and h0 = H0·q, the branch metric of section 2.1, expressed in
metric LSB (four per nat), is::

    4·γ = Y·(H0·v + H1·u) · 4q²/σ²  -  (H0·v + H1·u)² · 2q²/σ²  -  4·λ·v²

The noise scale is defined by s/4096 = 4q²/σ². The first term is then
Y·(H0·v + H1·u)·s/4096. The branch-metric unit forms it as (v·y·a0 + u·y·a1)/64,
with a0 = H0·s/64 rounded. The products A = y·a0 and B = y·a1 carry six
fractional bits that the floor shift of section 3.4 drops.

The second term is (H0·v + H1·u)²·s/8192, which is the first product of K
divided by 8192. The prior term 4λ·v² equals lam·v²/16 for lam = 64·λ, and
512·lam·v²/8192 is that value. The 8-bit noise scale covers σ from 8.0 q
(s = 255) upward, and lam covers λ from 0 to 3.98 nats in steps of 1/64 nat.

3.4 Branch metrics and the range G
----------------------------------

For each sample y and operand set, the branch-metric unit computes::

    A       = y · a0
    B       = y · a1
    t(u, v) = ((v·A + u·B) >>> 6) - k(u, v)
    T_max   = max over (u, v) of t(u, v)
    g(u, v) = min(123, T_max - t(u, v))
    γ(u, v) = -g(u, v)

The best branch of each sample has the metric 0, and the other branches lie
between -G and 0 with G = 123. Because the offset comes before the clip, the
best branches cannot saturate together.

State metrics are 9-bit and wrap modulo 512. A max* compare reads the 9-bit
difference of its operands as signed, and the table is indexed by its
magnitude. Both are exact while the true difference stays within 255. The
bound is derived as follows.

* Each max* adds at most T[0] = 3, and a four-way tree applies it twice. A
  state metric therefore lies between its best candidate and 6 above it.
* The best candidate of each state is at least the largest old metric minus G,
  and no candidate exceeds the largest old metric. The state spread is
  therefore at most G + 6.
* A candidate is an old metric minus a penalty of 0 to G, and the candidates of
  one state spread by at most 2G + 6. This bounds the first-level compares.
* The two results of the first level each carry up to 3 of correction, and the
  second-level compare sees at most 2G + 9.

The condition 2G + 9 ≤ 255 gives G = 123. The reference model asserts the
bound at every max* compare of F, WU and B.

3.5 Jacobian table
------------------

The correction T[d] = 4·ln(1 + e^(-d/4)) is rounded to the nearest metric LSB
and kept for d = 0 to 7, as the table below gives. The index is min(abs(a - b),
8), and T is 0 for d ≥ 8.

=====  ===  ===  ===  ===  ===  ===  ===  ===  =====
d      0    1    2    3    4    5    6    7    8 up
=====  ===  ===  ===  ===  ===  ===  ===  ===  =====
T[d]   3    2    2    2    1    1    1    1    0
=====  ===  ===  ===  ===  ===  ===  ===  ===  =====

Note that rounding would give 1 at d = 8, where the exact value is 0.51. The
table has eight entries, and d = 8 gives 0.

3.6 LLR scaling
---------------

The LLR unit takes α_t and β_t relative to state 0, each as the 9-bit modulo
difference read as signed. These differences are exact because the state
spread is at most 129. The sums P(v) of section 2.3 are then exact and lie
within ±258. The LLR LSB is 1/2 nat, two metric LSB. Each L is halved with
rounding to nearest, ties away from zero, and saturated::

    llr = clamp( sign(L) · floor((|L| + 1) / 2), -15, +15 )

The code -16 is never produced.


4. Schedule
===========

4.1 Segments, tiles and lanes
-----------------------------

Segments are numbered from 0 after a reset (section 10 gives the numbering
after a flush). Segment i runs on tile i mod 8 and on lane (i div 8) mod 2 of
that tile. Segment i + 16 uses the same lane as segment i. Each tile unit
serves its two lanes in alternate enabled cycles, and one lane step takes two
enabled cycles. The four-way state update takes two cycles, and each unit
finishes one update per lane and step.

The feeder issues the runs in segment order, one at a time. It issues the run
of segment n when all of these hold:

* The lane has finished its previous run, or finishes it in the step before.
* The segment's first sample has been accepted.
* At least 32 cycles have passed since the cut-off beat of segment n was
  accepted (section 9.1).
* The operand set of segment n is ready.
* The lane's forward stream holds at least five samples ahead.
* At least floor((2W + 256)/8) - 1 enabled cycles have passed since the
  previous run start (35 at W = 16, 36 at W = 20).
* For the first segment of a stream, no lane has run for the last 31
  enabled cycles.

A run therefore never starts on padding alone, and the first run of a stream,
which may run out of samples and stall every tile, starts only after the
last pair of the previous stream has left its tile (Selenge-MAP Interface
Specification, section 6.4). The last rule spreads the run
starts evenly, so that in steady state a new run starts about every 36 cycles
at W = 16 (37 at W = 20) and the tiles work staggered. Neither of the last
two rules changes any output value.

4.2 Lane run
------------

A lane run takes 2W + 256 steps, numbered from 0. Steps form slots of W steps,
and slot j holds steps W·j to W·j + W - 1. The table below gives the work of
each unit in general form, with sample numbers relative to the segment.

====  ===============================================  ================  ======================================  ===========
Unit  Samples                                          Order             Steps                                   Source
====  ===============================================  ================  ======================================  ===========
F     -W to 255, sample j - W at step j                forward           0 to W + 255                            fd_fwd
WU    slot j = 1 to L: W·j + W - 1 down to W·j         window-reversed   W to W·(L + 2) - 1                      fd_rev
WU    slot L + 1: 255 + W down to 256
B     window k: W·k + len_k - 1 down to W·k            window-reversed   W·(k + 2) to W·(k + 2) + len_k - 1      sample store
====  ===============================================  ================  ======================================  ===========

Slot j of WU warms up window j - 1, and B runs that window in slot j + 1 from
the β that WU leaves after its lowest sample. In slot k + 1, F computes window
k and writes α_t and y_t into the forward-metric buffer and the sample store.
In slot k + 2, B reads window k back in reverse while F overwrites the same
entries with window k + 1. B produces the LLRs of window k in descending order,
and the last step of B is step 2W + 255.

4.3 Schedule at W = 20
----------------------

At W = 20 the segment has thirteen windows (L = 12), and the last one holds
16 symbols. The table below gives the work of each unit over one run.

====  ===============================  ===================  ==========  ===================
Unit  Samples                          Order                Steps       Source
====  ===============================  ===================  ==========  ===================
F     -20 to 255                       forward              0 to 275    fd_fwd
WU    20 to 259 in slots 1 to 12       reversed per slot    20 to 259   fd_rev
WU    256 to 275 in slot 13            reversed             260 to 279  fd_rev
B     0 to 255 in windows 0 to 12      reversed per window  40 to 295   sample store
====  ===============================  ===================  ==========  ===================

The table below gives the slots of the same run.

=====  ====================  ==================  =========================  ============
Slot   Steps                 F                   WU                         B
=====  ====================  ==================  =========================  ============
0      0 to 19               warm-up, -20 to -1  idle                       idle
1      20 to 39              window 0            39 down to 20              idle
2      40 to 59              window 1            59 down to 40              window 0
k + 1  20k + 20 to 20k + 39  window k            20k + 39 down to 20k + 20  window k - 1
12     240 to 259            window 11           259 down to 240            window 10
13     260 to 279            window 12, to 275   275 down to 256            window 11
14     280 to 295            idle                idle                       window 12
=====  ====================  ==================  =========================  ============

4.4 Short last window
---------------------

When W does not divide 256, the last window is shorter than W (16 symbols at
W = 20 and at W = 24). F then finishes W - len_L steps before the end of its
slot and stays idle, and B finishes the run len_L steps into the last slot. WU
always works whole slots, and its last slot reads the first W samples of the
next segment. The run length stays 2W + 256 steps for each legal W. At
W = 16 the last window is a full window.

4.5 Forward-metric buffer and sample store
------------------------------------------

The forward-metric buffer holds one window of α for each lane, 2 × W × 4 × 9
bits (1,152 bits at W = 16, 1,440 bits at W = 20 and 1,728 bits at W = 24,
within the 2,000-bit limit). The sample store holds one window of samples for
each lane, 2 × W × 8 bits (256 bits at W = 16 and 320 bits at W = 20). Both are
flops loaded through clock gates. Their address direction alternates from
window to window. B reads each entry in the cycle in which F overwrites it, and
the read returns the old value.

4.6 Tile latency
----------------

B handles the first symbol of a run in step 2W and the last in step
2W + 255, and the LLR unit adds a fixed pipeline delay. The bounds on the
first and last LLR pair of a run at the tile's ports are given in the
Selenge-MAP Interface Specification, section 6.4.


5. Throughput
=============

One lane run takes 2W + 256 steps of two enabled cycles. A lane's next run may
start in the step after the last step of its previous run, and in steady state
the runs of a lane follow back to back. The sixteen lanes of the eight tiles
then finish 16 segments, 4,096 symbols, every 2·(2W + 256) cycles.

The table below gives the rate for the legal windows against the 5.6 Gsymbol/s
that one instance must sustain.

===  ===============  =================  ========================  ======
W    Cycles per 4096  Symbols per cycle  Gsymbol/s at 0.9 GHz      Margin
===  ===============  =================  ========================  ======
16   576              7.11               6.40                      14.3%
20   592              6.92               6.23                      11.2%
24   608              6.74               6.06                       8.3%
===  ===============  =================  ========================  ======

At W = 16, as built, the ports carry 512 beats of eight samples and 512 beats
of eight LLR pairs every 576 cycles, 0.889 beats a cycle each way (0.865 at
W = 20). The margin covers the cycles lost to stalls, which hold all lanes at
once.

The bench's workload run (test=workload) measures the cycles between the
outputs that complete two consecutive blocks of 4,096 symbols in steady state
(cycles_per_4096) and reports W. The target is cycles_per_4096 ≤ 2·(256 + 2W).


6. Units
========

6.1 Top
-------

The top contains the units in the table below. All of them work on clk with
the top units' reset (section 7.2), except ring_node, which also works on
ring_clk, and reset_pipeline, which makes the resets.

===============  =========================================================================
Unit             Function
===============  =========================================================================
feeder           sample port, 768-word buffer in six SRAMs, segment cutting, run issue,
                 32 lane streams with a word buffer and a sample queue each, a read
                 arbiter and three read-return buses, stream registers, padding
opgen            operand port, 12-entry update queue, serial derivation with one
                 multiplier into a staging register, 100-bit broadcast register
llr_reorder      tile LLR capture, a 10-pair queue for each tile, a 60-bit gathering
                 register for each tile lane, six SRAMs in three pairs, in-order reads,
                 two-beat skid buffer, LLR port
stall_ctrl       stall register stall_q and the enable pipeline to the tiles and the spine
ring_node        register ring node on ring_clk, registers, crossings to and from the core
reset_pipeline   port registers and distribution of both resets
tp_ram           wrapper of the SRAM macro fakeregfile_128x64
clock_gate       wrapper of the integrated clock gate ICGx1
sync_2ff         two-flop synchronizer
===============  =========================================================================

The complete synthesis of the top's own logic at WINDOW 16 gives the counts
in the table below (runs 28 and 35 alike), four times the estimate of
section 1, and the planned size that the sign-off limits carry is 66,000
cells. Most of the cells are in the
feeder's 32 lane streams, each with a word buffer and a sample queue, and in
the reorder's queues for each tile. The counts exclude the eight tiles and the
twelve SRAM macros, and they include 5,542 buffers of synthesis that placement
removes. Each wrapper is counted in the unit that holds it.

===============  ==========================  ======  ======
Unit             Instances                   Cells   Flops
===============  ==========================  ======  ======
feeder           u_feeder                    43,485  6,833
llr_reorder      u_llr_reorder               16,654  3,872
opgen            u_opgen                     5,847   1,044
ring_node        u_ring_node                 424     84
stall_ctrl       u_stall_ctrl                30      13
reset_pipeline   u_reset_core, u_reset_ring  15      5
top glue         selenge_top                 6       0
total                                        66,461  11,851
===============  ==========================  ======  ======

6.2 Tile
--------

The tile contains the units in the table below. Its inputs go into registers
at the tile edge, and its outputs leave from registers.

============  ======  ====================================================================
Unit          Copies  Function
============  ======  ====================================================================
tile_ctrl     1       lane and window sequencing, step counters, run_en_q registers
operand_regs  1       one 100-bit operand set for each lane, loaded at its run start
bmu           3       y·a0, y·a1 and the sixteen penalties, for F, WU and B
acs           3       two-cycle four-state update with Jacobian correction
alpha_buffer  1       forward metrics of one window for each lane
sample_store  1       samples of one window for each lane, read back reversed by B
llr_unit      1       relative metrics, four sums, two max* pairs, rounding, saturation
maxstar       shared  one max* with its eight-entry table, used inside acs and llr_unit
============  ======  ====================================================================

6.3 Signals between the top's units
-----------------------------------

The units of the top exchange the signals in the table below. All are on clk.

======================  ===========  ==============  ====================================================================
Signal                  From         To              Meaning
======================  ===========  ==============  ====================================================================
step_en                 stall_ctrl   units           enable of stream, broadcast and capture registers, equal to run_en_q
run_en[7:0]             stall_ctrl   tiles           one register for each tile column
cut_valid, cut_segment  feeder       opgen           cut-off beat accepted, with its segment number modulo 512
stream_start            feeder       opgen           first beat of a stream accepted, with its first segment
next_segment            feeder       opgen           segment of the next run to issue
issue                   feeder       opgen, reorder  run start, 1 only in a cycle with step_en = 1
operand_ready           opgen        feeder          the set of next_segment is ready for the broadcast
issue_tile, issue_lane  feeder       llr_reorder     tile and lane of the issued run, whose slot is segment mod 16
end_valid, end_count    feeder       llr_reorder     last segment of a flushed stream and its real symbols (8 to 256)
feeder_hold             feeder       stall_ctrl      hold condition of section 8.3
reorder_hold            llr_reorder  stall_ctrl      hold condition of section 8.3
pause                   ring_node    stall_ctrl      CONTROL.PAUSE in the core domain
flush_request           ring_node    feeder          pulse, CONTROL.FLUSH written with 1
flush_busy              feeder       ring_node       level, padding not yet written
opd_late, opd_full      opgen        ring_node       sticky status bits
clear_late, clear_full  ring_node    opgen           pulses, STATUS bits written with 1
======================  ===========  ==============  ====================================================================

At an issue, the stream register of the tile loads fd_start and opgen loads
op_data at the same enabled edge.

6.4 Buffer sizes
----------------

The feeder's buffer holds 768 words of eight samples (24 segments) in six
128 × 64 SRAMs, with word w in bank w mod 6. Segment s lives in slot s mod 22,
and the slots start at irregular word addresses, so that the first words of
consecutive segments fall on different banks. smp_ready falls when the writer
would enter the slot before that of the oldest unfinished run. In steady state
the sixteen runs
in flight read from sixteen consecutive segments plus W samples on either
side, 4,136 samples at W = 20. The remaining 2,008 samples (251 words) let the
input run ahead of the runs.

At W = 20 a lane reads one word of its forward stream every 16 cycles, and
three words of its reversed stream in each slot of 40 cycles. The sixteen lanes
therefore read 2.2 words a cycle on average, against three read-return buses
and six read ports. The input writes 0.865 words a cycle.

The LLR reorder buffer works its six banks as three pairs. Tile t writes the
pair t mod 3, and its lane l owns segment slot 2·(t div 3) + l of that pair, so
segment n and segment n + 16 share a slot. A pair holds six slots of 256
positions, packed six positions to a 60-bit word, with consecutive words in
alternate banks of the pair. Each bank therefore has at most three writers.

Each tile has a queue of 10 LLR pairs, and each tile lane a gathering register
of six positions that closes with a masked write at the end of its word, at
the start of a window and at the last pair of the run. Twenty consecutive
positions span at most five words, so a lane writes at most five words a
window, and the sixteen lanes write at most 2 words a cycle against six write
ports. An output beat of eight positions starts at an even position of the
word layout and always spans two words, one in each bank of a pair, which
gives 1.73 reads a cycle at full rate. The SRAM outputs hold the beat read
last, and a skid buffer of two beats sits between them and the port
registers.


7. Clocks, resets, modes and test
=================================

7.1 Clocks
----------

The block has the two clocks in the table below. They are asynchronous to each
other.

========  =========  ==========  ================================
Clock     Function   Scan shift  Use
========  =========  ==========  ================================
clk       1,111 ps   10 ns       core, tiles, SRAMs
ring_clk  5,000 ps   10 ns       register ring node
========  =========  ==========  ================================

The clock uncertainty is 33 ps for setup and 10 ps for hold in both modes, and
the on-chip variation is 5%. All SRAM ports are on clk.

7.2 Resets
----------

Both resets are active low and synchronous to their own clock, because no
ASAP7 scan flop has an asynchronous reset. Each is registered at the port and
distributed by a pipeline of registers.

The core reset rst_n passes the port register r1, then r2 in the spine, which
drives the tiles' rst_n, then r3, which resets the top's units. Each tile
registers its rst_n once more, at the level of r3. Let E0 be the first clk edge
at which r1 samples rst_n high. The core logic leaves reset at E3, which is the
first edge at which it samples its inputs normally.

The ring reset ring_rst_n passes the port registers q1 and q2. Let F0 be the
first ring_clk edge at which q1 samples ring_rst_n high. The ring node leaves
reset at F2.

The table below gives the minimum length of each reset and its reason.

==========  ==================  ==============================================================
Reset       Minimum low time    Reason
==========  ==================  ==============================================================
rst_n       4 clk cycles        two edges open the clock gates and reset the gated registers
ring_rst_n  2 ring_clk cycles   one edge resets every ring register
==========  ==================  ==============================================================

A core reset can find the tiles stalled, so that the registers behind clock
gates receive no edge. The reset therefore forces the enables to 1 at its
first edge (run_en_q in the tiles, and run_en and step_en in the top), and
the gated registers take their reset values at the second edge. The minimum
of four cycles keeps two cycles of margin over these two edges. The ring
registers take their reset values at the first edge, and the minimum of two
ring_clk cycles keeps one cycle of margin.

When rst_n falls, the core logic takes its reset state at the third edge after
the first edge at which r1 samples it low. The ring node takes its reset state
at the second edge after q1 first samples ring_rst_n low. The outputs then
hold their reset values until their domain leaves reset.

The table below gives, for each port, the first edge at which it takes part in
a transfer after a reset. The outputs are in their reset state while the logic
behind them is in reset.

============================  ===============================================================
Port                          First transfer after reset
============================  ===============================================================
smp_ready                     1 from E3, and the first beat is accepted at E4
opd_valid, opd_data, opd_tag  taken from E3
llr_valid                     0 until the first LLR beat is ready
llr_ready                     sampled from E3
ring_in_data, ring_in_frame   first frame byte taken at F2
ring_out_frame                0 during the reset and until the first forwarded byte
selenge_tile inputs           sampled at every enabled edge from E3
============================  ===============================================================

While test_mode is 1, both reset pipelines are bypassed and the logic follows
its reset port directly. Scan capture then controls the resets.

7.3 Reset of one domain
-----------------------

A reset of the core alone clears all core state. Streams, runs, the operand
queue and the LLRs in flight are dropped, and the next stream starts at segment
0 with the all-zero operand set. The sticky bits OPD_LATE and OPD_FULL clear,
and a flush in progress is abandoned. The ring registers keep their values, and
the core receives the PAUSE level again through the crossing (Selenge-MAP
Interface Specification, section 5.3). A flush request that was crossing when
the core reset is either executed on the empty stream, where it has no effect,
or dropped. In both cases CONTROL.FLUSH and STATUS.FLUSH_BUSY return to 0.

A reset of the ring alone returns the ring registers to their reset values,
with PAUSE at 0, and drops the frames in flight. ring_out_frame is 0 during the
reset. The core keeps running and sees PAUSE at 0 after the crossing. STATUS
and CONTROL.FLUSH read 0 after the reset, and the core's OPD_LATE, OPD_FULL
and FLUSH_BUSY reach them again within 16 ring_clk cycles after F2.

7.4 Crossings
-------------

Each control value crosses between clk and ring_clk by a four-phase request
and acknowledge handshake through sync_2ff, in both directions. The data of a
crossing is held in registers until the other side has taken it. Each side
waits until it sees the other side idle through its synchronizer before it
starts a new request. Each side thus recovers when the other is reset in any
cycle of a transfer. Each crossing path is bounded by a maximum delay of one
core period, 1,111 ps.

A receiving side takes a word only after it has seen the request low since
its own reset. A request that is already high then belongs to a transfer
begun before that reset, or to registers on the other side that have not yet
taken their reset; it is acknowledged without a capture, and the other side
sends its current value again. The core's control receiver also keeps this
state while the ring node's reset (q2), passed into clk through sync_2ff, is
low, since ring registers that have not yet taken their reset can hold a
request. At power-up, rst_n therefore rises no earlier than two ring_clk
cycles after ring_rst_n is low, so that this hold acts before the core
leaves reset.

The values that cross are PAUSE, the flush request and the two STATUS clears
toward the core, and OPD_LATE, OPD_FULL and FLUSH_BUSY toward the ring. Their
latency at the ports is given in the Selenge-MAP Interface Specification,
section 5.3.

7.5 Modes
---------

The block has the two timing modes in the table below.

=====  =====================  =======  =========
Mode   Clocks                 scan_en  test_mode
=====  =====================  =======  =========
func   1,111 ps and 5,000 ps  0        0
shift  10 ns each             1        1
=====  =====================  =======  =========

7.6 Scan and clock gating
-------------------------

All flops are scan flops (SDFHx*) on chains. Chains are stitched by
location, and no chain crosses a clock domain. Each chain is ordered by clock
branch: the flops whose clock pins share one net at stitching (those behind
one clock gate, or the ungated registers of a clock) follow one another, and
these groups are taken in location order. A group is divided between chains
only where it holds more flops than one chain, as the top's ungated clk
registers do, or where equal chain lengths require it. The chains of one
clock differ in length by at most one flop. Each clk chain of the top starts
and ends on the ungated flops nearest its scan ports. These flops have only an
inverted output, and the shift data is inverted at each stage of a chain. The
table below gives the chains and their ports.

============  ========  ======  ============================================
Level         Clock     Chains  Ports
============  ========  ======  ============================================
selenge_tile  clk       4       tile t: scan_in[4t+3:4t], scan_out[4t+3:4t]
selenge_top   clk       4       scan_in[35:32], scan_out[35:32]
selenge_top   ring_clk  1       scan_in[36], scan_out[36]
============  ========  ======  ============================================

The top routes each of the 32 tile chains to its own port pair, which gives 37
pairs. Each clock gate is an ICGx1 behind the clock_gate wrapper, with its
test enable on scan_en, and the gated registers shift in the shift mode. The
top's tree step resizes a gate to ICGx3 or ICGx4, cells of the same function
and pins, where the gate drives its registers itself, and splits a large
gate into clones, each of which takes every pin of the gate: the enable, the
test enable and the clock (section 12.1).


8. Stall
========

8.1 Enabled edges
-----------------

An enabled edge is a clk edge at which the tile's run_en_q was 1. All tile
registers except the run_en_q copies and the reset register changes only at
enabled edges, through clock gates enabled by run_en_q. In the top, the
feeder's stream registers, the operand broadcast register and llr_reorder's
capture of the tile outputs use step_en, which has the timing of run_en_q.

8.2 Enable pipeline
-------------------

The global stall is stall_q = feeder_hold | reorder_hold | pause. Each hold is
a registered output of its unit, computed from the state after edge c. The
table below gives the pipeline from that state to the held registers.

=========  ========================================================
Edge       Event
=========  ========================================================
c + 1      feeder_hold and reorder_hold take the condition
c + 2 (E)  stall_q is set
E + 1      the spine's run_en register of each tile column falls
E + 2      the tiles' run_en_q and the top's step_en fall
E + 3      first edge held in every tile and at the top's registers
=========  ========================================================

The edges c + 1 to c + 4 still advance, and each hold condition reserves four
enabled edges after the state it was computed from. All tiles are frozen
within three cycles of stall_q, which is the stall bound. When stall_q clears
at an edge E', the first enabled edge is E' + 3, and each cycle of stall_q
holds exactly one edge.

8.3 Hold conditions
-------------------

feeder_hold counts, for each running lane and each of its two streams, the
samples ahead. These are the samples in the stream's sample queue, plus up to
four still in its word buffer, or one for a read that has been granted and
lands within three edges. The hold is set when some stream has fewer samples
ahead than its lane's next three steps use. In the four reserved edges a lane
makes two steps, and the third step keeps one edge of margin.

reorder_hold is set on either of two conditions. The first is slot ownership. A
slot holds the unread pairs of segment n while the run of segment n + 16 has
started on the same lane. The hold is set when that newer run has seen 4W - 6
enabled edges since its issue (58 at W = 16, 74 at W = 20), because its first
pair can leave the tile 4W enabled cycles after its start, and the reserve and
the capture register come before that. The second is room. A tile's pair queue
holds 10 entries, and the hold is set when its count plus the captured pair
exceeds 10 - 5. This keeps room for the pairs of the reserve with one edge of
margin.

pause is CONTROL.PAUSE in the core domain. It reserves nothing, because it
does not depend on data.

8.4 Units that run during a stall
---------------------------------

The stall holds the tiles and the top's stream, broadcast and capture
registers. The feeder keeps accepting samples while its buffer has room,
llr_reorder keeps writing queued words and sending LLR beats, opgen keeps
deriving into its staging register, and the ring keeps working. The buffers
that take data during the reserve are the lane streams' sample queues and the
per-tile pair queues, and their depth follows from the count of section 8.3.

While stalled, only the clock tree up to the clock gates, the run_en_q copies,
the reset registers and these top units switch. The target for standard-cell
power while stalled is at most 18% of full load. It is measured on the
netlists in the bench's stall run (section 15), which inserts stalls into a
sustained stream, with full load taken from windows of the same run in which
every tile runs.


9. Operand updates
==================

9.1 Timing rule
---------------

An operand update is taken in each cycle with opd_valid = 1. It carries h0,
h1, s and lam and the tag of the first segment that uses it, modulo 256. The
cut-off beat of segment n is the input beat that holds sample 256n - W. For the
first segment of a stream it is the beat that holds the segment's sample 0.

An update tagged s is on time when it is accepted no later than the cycle in
which the cut-off beat of segment s is accepted. It then applies from segment
s. The feeder starts the run of segment s no earlier than 32 cycles after its
cut-off beat, and the derivation of the queue head takes at most 30 cycles, so
an on-time update at the head of the queue never delays a run.

The exact rule uses c, the last segment whose cut-off beat has been accepted
before the cycle of the update. An update in the same cycle as the cut-off
beat of its segment is therefore on time. After a reset c is -1. After a flush
c keeps the old stream's last cut-off, because padding is not accepted input,
until the next stream's first beat, which is the cut-off beat of its first
segment.

When an update is taken, opgen resolves its tag into a full segment number,
the target. With d = (tag - c) mod 256, an update with d in 1 to 127 is on
time and its target is c + d. Any other update is late. Its target is c + 1,
and it sets the sticky status bit OPD_LATE. An on-time update tagged s thus
applies from the first segment after c whose number is s modulo 256, whatever
the timing of the runs.

9.2 Queue
---------

Pending updates wait in a queue of 12 entries in arrival order, which includes
the one being derived. Each entry keeps its target as a 9-bit segment number,
modulo 512. An update is pending from the cycle in which it is taken until the
run start at which it is applied. An update that arrives while 12 are pending
is dropped and sets the sticky status bit OPD_FULL, and an entry applied at
the same edge still counts as pending. The sender must therefore keep at most
12 updates pending, which bounds how early an update may arrive.

At the run start of segment n, at most one update is applied. It is the queue
head, if (n - target) mod 512 < 256, which means that its target is n or a
segment before n. A head whose target lies before n also sets OPD_LATE. An
applied entry leaves the queue, and its set stays current for later segments
until another update applies. Two updates with one tag therefore apply from s
and s + 1, and the second sets OPD_LATE when it is applied. The input runs at
most 25 segments ahead of the runs, and an on-time target lies at most 127
segments after c. Each target is therefore within 256 segments of the run start
that tests it and nine bits suffice.

9.3 Broadcast timing
--------------------

The feeder issues a run only when opgen reports the set of that segment ready.
At the issue, the stream register of the tile loads fd_start and opgen loads
op_data at the same enabled edge, and both hold until the next enabled edge.
The tile's input registers take both at one enabled edge, and the lane copies
op_data into its own operand register at that edge. Because the stream
registers, the broadcast register and the tile's input registers all change
only at enabled edges, a stall cannot pair a run start with another segment's
set. A set applies to a whole segment.


10. Flush and pause
===================

10.1 Flush
----------

A stream starts with the first sample accepted after a reset or after a flush
completes. Sample n of the stream belongs to segment base + n div 256, where
base is 0 after a reset. Segment numbers count without end inside the block,
and their value modulo 256 is what an operand tag names.

Writing 1 to CONTROL.FLUSH ends the current stream at its last accepted sample
N - 1, where N is a multiple of 8. Let S = base + (N - 1) div 256 be the
segment that holds it. smp_ready stays 0 while the feeder pads zero samples
from N through stream sample 256·(S + 1 - base) + W - 1, which is the end of
segment S plus W. The segments up to S run and complete, and segment S + 1
never runs. Only the LLRs of symbols 0 to N - 1 are output, in whole beats.

The next stream starts at segment S + 2, and its first segment ignores its
warm-up (section 2.4). Segment S + 1 is skipped because the last warm-up of
segment S reads the first W samples of S + 1 from the buffer. CONTROL.FLUSH
and STATUS.FLUSH_BUSY read 1 until the padding is written. The ring passes
every flush write to the core, and the core drops one that arrives while its
own flush is busy. A flush written while the previous flush's skipped segment
has not yet been passed waits, with FLUSH_BUSY at 1. A flush with N = 0 does
nothing.

10.2 Pause
----------

While CONTROL.PAUSE is 1, the global stall is held and the tiles are frozen.
Samples are still accepted while the buffer has room, and LLR beats that are
ready still leave.


11. Floorplan
=============

11.1 Tile outline
-----------------

The tile is sized at 62% utilization of its expected placed area. The placed
area is about 1.16 times the synthesized area, which covers scan flops, taps,
the clock tree and repair. The table below derives the first outline from the
planned cell count. The flow applies the same two factors to the synthesized
area of each run, so the outline follows the netlist.

============================  ==============
Step                          Value
============================  ==============
Cells                         25,000
Synthesized area at 0.15 um²  3,750 um²
Expected placed area (×1.16)  4,350 um²
Outline at 62%                7,016 um²
First outline                 72 × 99 um
Utilization in that outline   61.0%
============================  ==============

Rows are 0.27 um high and sites 0.054 um wide, and the outline is rounded to
both. All 152 pins of the tile other than its supply pins lie on M5 along its
south edge, in the tile's own coordinates, with clk at the centre of the edge.
The tile routes signals on M1 to M6. Its power grid uses straps on M5 and M6,
and its supply pins are the M6 straps.

11.2 Top outline
----------------

The tiles sit in two rows of four, with vertical channels of at most 10 um
between neighbours. The spine runs the full width between the rows and is
48 um tall. The upper row is placed R0 and the lower row MX, which turns the
pin edge of each tile toward the spine. The top's outline follows from the
tile's, four tile widths and three channels across and two tile heights and
the spine up, plus margins. The table below derives it from the first tile
outline.

=========  ===========================  =======
Dimension  Sum                          Value
=========  ===========================  =======
Width      4 × 72 + 3 × 10 + margins    330 um
Height     2 × 99 + 48 + margins        255 um
=========  ===========================  =======

The ratio of width to height is 1.29. The outline is about 84,000 um², and the
spine about 15,800 um².

11.3 Spine
----------

The SRAM macro is 8.36 × 33.6 um with all pins on M4 along its west edge. The
six feeder SRAMs stand in the west half of the spine and the six llr_reorder
SRAMs in the east half, in pairs of one MY and one R0 macro, whose pin edges
face a shared logic channel. A macro leaves 14.4 um of the spine's height for
standard-cell rows. The twelve macros take about 3,400 um², which leaves about
12,400 um² of the spine for the top's logic at the first outline. The spine
grows in width with the tile, and the channels add rows between the tiles.
The top's cell count is recounted at its first synthesis (Selenge-MAP Design
Review, R6), and its placed area must fit these rows at a routable density.

opgen and stall_ctrl sit at the centre of the spine, so that the broadcast and
the enable reach both ends within one cycle. The stream registers and the LLR
capture registers of each tile sit along the spine's edge under that tile's
pins.

11.4 Pins of the top
--------------------

Samples enter at the west end of the spine and LLRs leave at the east end. The
table below gives the pin edges.

==========  =====  =====  ==========================================================
Edge        Layer  Pins   Ports
==========  =====  =====  ==========================================================
west        M6     66     smp_valid, smp_data, smp_ready
east        M6     82     llr_valid, llr_data, llr_ready
south       M7     139    opd_*, ring_*, clk, rst_n, ring_clk, ring_rst_n, scan_*, test_mode
==========  =====  =====  ==========================================================

The west and east pins lie within the spine's height. The south pins lie at
the mouths of the channels and under the lower tiles.

11.5 Layers and power
---------------------

The top routes signals on M2 to M7. M8 and M9 carry only power, joined to the
tiles' M6 supply pins and the spine's M6 straps by via stacks. Power enters
from bumps at a pitch of 50 um for each rail, given to sign-off as feed points
on the M9 straps. The VDD bumps stand at 25 + 50i um from the core's west
edge and 25 + 50j um from its south edge; each VSS bump stands 25 um north of
a VDD bump, in the same column.

The static IR-drop limit of 3% for each rail is shared between the levels,
whose drops add. The tile takes 1.0% and the top 2.0%. Each SRAM macro is
assumed to draw 1.5 mW, and the IR figures of the top are estimates on that
assumption.


12. Clocking
============

12.1 Tree structure
-------------------

The clk pin is on the south edge, below the channel between the second and
third tile columns, and its net runs up that channel to the centre of the
spine. There one spine root buffer drives both the tiles' tree and the top's
own tree, so that every path of clk shares the clock up to its output. The
table below gives the groups of sinks that the tree serves, with the counts of
run 28. The ring_clk tree serves only the ring node, which sits near the
south-edge pins.

=====================  ================  =============================================  ==========================
Group                  Sinks             Tree                                           Arrival
=====================  ================  =============================================  ==========================
tile clock pins        8                 H-tree: the spine root (BUFx24) at the centre  boundary registers' mean
                                         of the pins, one buffer for each half of the   less the tile's insertion
                                         spine, and one buffer for each column of       delay
                                         tiles on the spine's centre line, driving the
                                         column's two pins
clock gates            494: 433 ICGx3    tree builder's gate tree, delay buffers in     gated registers near the
                       or ICGx4, 61      the branches of gates with short subtrees,     mean
                       ICGx1             trimmed to within 35 ps of the mean at SS
                                         after the tree step
gated registers        about 8,400       driven by their gate where it has at most 20   near the mean
                                         registers, else one tree below the gate; a
                                         gate of more than 128 registers is one gate
                                         for each group of at most 64
ungated registers      about 3,460       tree builder's register tree, behind one       near the mean
                                         delay chain that matches the gate tree
register file clocks   24 pins on 12     one buffer beside each macro's clock pins,     mean less 50 ps
                       macros            fed from the register tree
=====================  ================  =============================================  ==========================

A gate's clock arrives its own delay and its subtree's ahead of its
registers, so a gate that drives its registers itself, with a cell strong
enough for them, is clocked as late as the tree allows, and its enable path
keeps the most of the period. The clones of a large gate take the same
enable and shorten the deepest branch, which sets the latency that every
other branch is padded to. The figures of the clock gates and the clones
are those of run 41 (Run record: clock-gate enables, tree depth and the
tile tree).

The boundary registers are the top's registers that drive a tile's inputs or
load its outputs, directly or through buffers. The tile's insertion delay is
the rising max_clock_tree_path arc of its timing view, 280 ps at SS and 170 ps
at FF for the tile of run 20, and 279.9 ps and 169.8 ps for that of run 35.
It lies within about 5 ps of that routed tile's
mean register arrival, from which the tile's port budgets count. The tile's own
tree does not pass through the top, so the delay that matches it must sit in
the top's branches behind the spine root. The top's tree is built first, and
its depth is measured. When the tiles' registers are later than the boundary
registers, delay buffers go in one trunk beside the spine root, ahead of the
tree builder's roots, where every path between two top registers shares them.
When the boundary registers are later, the delay buffers go ahead of the two
half buffers of the tile tree, where every tile shares them. The trunk takes
its buffers on the side of the first gap only, adds none while the gap is
under half a buffer's delay (10 ps), and keeps the smaller of the last two
gaps when the gap changes sign. The match is set at SS. The port budgets of section
13.2 count from the mean arrival of all the top's registers.

The SRAM clock pins are placed early by about the macro's hold requirement of
50 ps. A register that drives an SRAM input then meets most of its hold with
its own clock-to-output delay, which reduces the hold buffers on about 1,344
SRAM inputs (80 on each feeder macro, 144 on each llr_reorder macro). The
setup margin of SRAM inputs shrinks and that of read data grows by the same
amount. These figures rest on the typical-only SRAM model and are estimates.

12.2 Latency and skew budgets
-----------------------------

A path between the spine and a tile keeps 111 ps of the period beyond the two
500 ps budgets of section 13.1. The uncertainty takes 33 ps and the setup
time of the capturing SDFHx1 about 21 ps at SS, which leaves 57 ps for the
clock. That share covers the offset between the path's two registers and the
5% derate on the part of each clock path that the launch and the capture do
not share. Both share the clock up to the spine root's output, at an arrival
C. With a latency L at each end the derate takes 0.1 · (L − C). The table
below gives the budgets that follow.

==============================================  ===============  ===============
Figure                                          SS               FF
==============================================  ===============  ===============
latency of the top's registers less C           at most 420 ps   at most 280 ps
tiles' registers against the boundary mean      within ±10 ps    within ±10 ps
spread of the top's register arrivals           at most 110 ps   at most 110 ps
register file clock pins against the mean       −50 ± 20 ps      −50 ± 20 ps
==============================================  ===============  ===============

At 420 ps below C the derate takes 42 ps and the offset of the means 10 ps,
which leaves 5 ps. A boundary register whose own arrival lies further from
the mean takes the difference from its path's own margin. Sign-off times each
boundary path with the arrivals of its own two registers. A path between two
top registers shares the tree down to the branch where they part, and the
derate takes 0.1 ps for each picosecond below that branch. The spread bounds
the hold repair on the top's own paths. The clock report that the top's final
stage writes gives these figures for each run.


13. Budgets and targets
=======================

13.1 Tile boundary
------------------

Each path between the spine and a tile is registered at both ends. The table
below gives the split of the 1,111 ps period on these paths.

=============================  ================  ===============  ======
Path                           Outside the tile  Inside the tile  Left
=============================  ================  ===============  ======
spine register to tile input   500 ps            500 ps           111 ps
tile output to spine register  500 ps            500 ps           111 ps
=============================  ================  ===============  ======

The remaining 111 ps cover the uncertainty of 33 ps, the setup of the capturing
register and the skew between spine and tile registers (section 12.2). The
tile's constraints set an input and an output delay of 500 ps at every signal
port, counted from the mean clock arrival of the tile's registers, with a
minimum of 0. Its own paths
then have the rest of the period less the uncertainty, 578 ps, which holds the
500 ps inside with room for setup.

The scan inputs are the exception to the minimum: each comes from its own top
port across the spine, and the tile takes it as held for at least 60 ps after
the spine clock, in both modes. With a minimum of 0 the tile's hold repair put
three to five buffers between each scan input and its chain head, about 120
ps at SS, and the four scan inputs of the tile farthest from their ports
missed setup in the top. The top's hold checks at the tile pins, through the
views' hold arcs, and flat timing judge the top's share. Flat timing across the hierarchy checks the
outside part. The operand broadcast
and run_en are the longest of these paths, because they reach all eight tiles.

13.2 Ports of the top
---------------------

The port budgets are given in Selenge-MAP Interface Specification, section 1.

13.3 Targets
------------

The table below gives the targets of the block.

==========================================  ==============================================
Target                                      Value
==========================================  ==============================================
Clock                                       1,111 ps at SS, 0.63 V, 100 C, hold also at FF
Uncertainty                                 33 ps setup, 10 ps hold
Cells                                       the estimates of section 1
Tile utilization                            62%
SLVT cells                                  at most 32% of cells at each level
Tile routing                                M1 to M6
Top routing                                 M2 to M7, channels at most 10 um
Static IR drop                              1.0% tile, 2.0% top, 3% in all
Throughput                                  4,096 symbols per 2·(256 + 2W) cycles
Stall bound                                 every tile frozen within 3 cycles of stall_q
Standard-cell power while stalled           at most 18% of full load
Window                                      16 to 24, 16 as built
==========================================  ==============================================


14. SRAM use
============

All twelve macros are fakeregfile_128x64, a two-port 128 × 64 register file
with one read and one masked write port, behind the tp_ram wrapper with both
ports on clk. The macro has no reset, and its contents are unknown after power
up. A read and a write of the same address at one edge return the old word.

The kit's Liberty view is characterized at the typical corner only. It gives
218 ps from clock to read data, 50 ps of setup and 50 ps of hold on every
input. Sign-off derates the macro's own delays by 10% at both corners. Every
timing figure of an SRAM path is an estimate on this model.

The feeder writes one whole word for each accepted beat and reads through
three read-return buses. Each bus selects its bank's read data straight from
the macros into a bus register, and the 32 streams load their words from
these registers. The padding of a flush is written like input. The
llr_reorder macros take masked writes of 60-bit words and two reads for each
output beat. The only words read before they are written are the warm-up
samples of a stream's first segment, whose values F discards (section 2.4).

The estimates below follow from this model. Read data leaves the macro 240 ps
after its clock pin with the derate, and the clock pin is about 50 ps early, so
a read-return path keeps about 870 ps after uncertainty. A register that
drives a macro input has about 980 ps less its own clock-to-output delay,
because the early clock pin takes 50 ps from the setup side.


15. Verification
================

The bench is a self-checking top-level testbench written from this
specification and the Selenge-MAP Interface Specification. It compares every
LLR with the reference model. The table below gives its twelve runs. A run
of several tests resets the core and the ring between them, and each test
keeps its own case and seed. Scan shift is not covered by the bench, and
output data is not checked while its valid or frame strobe is 0.

=================  =======  ====================================================================================
Run                Seeds    Content
=================  =======  ====================================================================================
test=workload               sustained stream at full input rate, cycles_per_4096, W, activity for sign-off power
test=stalls        1, 2, 3  input gaps and llr_ready lows at each phase of a lane step and of the run starts,
                            the stall bound, and the activity for stalled power (seed 1)
test=backpressure  8        llr_ready held low until the reorder buffer and sample buffer are full, then a pause
test=operands      3        update timing, late, full and wrap cases, STATUS bits and their clearing, then
                            operand_rate (seed 13): a new operand set for every segment at full input rate
                            within 2(256 + 2W) cycles per 4,096 symbols
test=resets        4, 9     each reset alone and both together at minimum length, mid-traffic and in crossings
test=ring          5        registers, hop counts, short and long frames, forwarding latency, and 20 trials that
                            set OPD_LATE or OPD_FULL, clear it and read STATUS every four ring_clk cycles
test=slow          10       one beat every 17 to 24 cycles for 20 segments, on the low-SNR case, so that every
                            lane waits for the words of its own segment, then segment_wrap (seed 12): a stream
                            of 520 segments at the low-SNR point, from segment 2 and again from segment 0
test=flush         6        stream ends of each kind, empty flush, the next stream's first segment, then
                            flush_race (seed 11): 16 trials of a flush written 0 to 80 cycles after the last
                            beat of a stream taken just after the previous flush's padding, then flush_drain
                            (seed 14): a flushed stream leaves within its bound while the next stream waits
                            for input
test=saturation    7        largest taps and noise scale, full-scale samples
=================  =======  ====================================================================================

The reference model is the Python program model/selenge_model.py. Its self-test
(make model-selftest) checks its invariants and the compare bound and confirms
that the bench cases are current, and make cases writes the cases into
tests/cases/. The design review (Selenge-MAP Design Review) names the run that
covers each finding. The figures in this document are derived, except the
few of sections 6.1 and 12.1 that name their run. Measured results are kept
in the run records with the runs that produced them.
