.. ===========================================================================
.. design_review.rst : findings of the architecture review and fixes
.. ===========================================================================

=========================
Selenge-MAP Design Review
=========================


1. Scope
========

The plan of Selenge-MAP was reviewed against its requirements before any
design work. The review worked concrete cases through the plan step by step
and kept only faults that it could show with a failing case. The revised plan
was reviewed again in the same way, and the architecture changes made while
fixing it were recorded as findings with their own failing cases.

The findings carry four prefixes. R marks a finding of the first review, S a
finding of the second review, D a change to the plan that no review finding
required but that has its own failing case, and C a finding of the review of
the changed clocking plan (Selenge-MAP Specification, section 12), which got
only the requirements and the specification. The fixes are part of the
Selenge-MAP Specification.


2. Findings
===========

The table below gives each finding with its failing case, its severity, the
fix, and the bench run or flow stage that covers it. A serious finding breaks
the function, the throughput or a target, and a minor one costs margin or
leaves a case unhandled.

+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| ID  | Finding          | Failing case                                 | Severity | Fix or reason for none                       | Covered by                 |
+=====+==================+==============================================+==========+==============================================+============================+
| R1  | LLR reorder      | Eight tiles emit 6.92 LLR pairs a cycle on   | serious  | A 60-bit gathering register of six positions | test=workload              |
|     | write bandwidth  | average. Six macros written one pair at a    |          | for each tile lane, masked word writes (at   | (cycles_per_4096),         |
|     |                  | time take 6. That leaves 544 pairs over in   |          | most 2 a cycle), 16 segment slots in three   | test=backpressure          |
|     |                  | each period of 592 cycles, and the stall     |          | bank pairs with at most three writers a      |                            |
|     |                  | throttles the block to 683 cycles or more    |          | bank, and a pair queue for each tile counted |                            |
|     |                  | per 4,096 symbols.                           |          | in the stall reserve.                        |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R2  | Modulo compare   | With a branch range of 200, two +3 symbols   | serious  | Bound the compared sums, not the state       | model assertion on all     |
|     | bound set on the | give state and branch differences of 150     |          | metrics, with a branch range G that keeps    | cases, test=saturation     |
|     | wrong quantity   | each. The candidate difference of 300 reads  |          | each compare within 255 (G = 123 after D1).  |                            |
|     |                  | as -212 in 9 bits, and the compare keeps the |          | The reference model asserts the bound at     |                            |
|     |                  | wrong path.                                  |          | each compare.                                |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R3  | Stall decision   | A hold that is false at c still lets edges   | serious  | Each hold reserves four enabled edges. The   | test=stalls,               |
|     | takes effect one | c+1 to c+4 advance. A lane with one sample   |          | feeder holds when a stream of a running lane | test=backpressure, stall   |
|     | edge later than  | ahead loads an unwritten sample at c+4, and  |          | has fewer samples ahead than the reserve     | bound on the workload with |
|     | counted          | 16 free pairs at c receive 26 pairs by c+4.  |          | needs, and llr_reorder counts the reserve in | stalls                     |
|     |                  |                                              |          | its slot and queue conditions.               |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R4  | Late operand     | An update tagged s arrives three cycles      | serious  | State the latest arrival at the ports (the   | test=operands              |
|     | update waits 255 | before the run start of s. The lane takes    |          | cut-off beat of s), start s no earlier than  |                            |
|     | segments         | the old set, and the tag matches again only  |          | 32 cycles after that beat, retag a late      |                            |
|     |                  | at segment s+256, 9,472 cycles later, while  |          | update to the next segment with a sticky     |                            |
|     |                  | the entry blocks the queue.                  |          | bit, and set another sticky bit when the     |                            |
|     |                  |                                              |          | queue is full.                               |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R5  | Broadcast        | stall_q is set two edges before a run start. | serious  | Load the broadcast register on step_en at    | test=stalls, test=operands |
|     | switched during  | The tile's input register is held before it  |          | the same enabled edge as fd_start, and let   |                            |
|     | a stall          | takes fd_start, the broadcast switches to    |          | the derivation run freely into a staging     |                            |
|     |                  | the next segment's set, and the lane copies  |          | register.                                    |                            |
|     |                  | that set when the stall ends.                |          |                                              |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R6  | Top cell count   | The lane-stream buffers and their six-way    | serious  | Return reads on three buses so that each     | top synthesis (cell        |
|     | above the        | bank selects give a feeder of about 10,500   |          | buffer selects among three, hang the SRAM    | count), top clock-tree     |
|     | estimate         | cells, and the top holds 18,000 to 20,000    |          | clock pins early by about their hold         | repair (hold buffers)      |
|     |                  | cells, plus about 6,700 hold buffers if each |          | requirement, and recount the top at its      |                            |
|     |                  | of 1,344 SRAM inputs needs five.             |          | first synthesis.                             |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R7  | End of stream    | The stream ends after segment S. The last    | minor    | A flush bit pads zero samples to the end of  | test=flush                 |
|     | never completes  | warm-up of S waits for samples that do not   |          | S plus W, and the LLRs of padding are not    |                            |
|     |                  | come, the stall freezes all tiles, and 528   |          | output (refined by S4).                      |                            |
|     |                  | pairs are held back, 492 of them with        |          |                                              |                            |
|     |                  | complete input.                              |          |                                              |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R8  | Tile outline     | 25,000 cells of 0.15 um² on 67 × 91 um is    | minor    | Size the tile at 62% of the expected placed  | floorplan check on the     |
|     | sized on the     | 61.5% before scan. Scan flops, taps and a    |          | area, 1.16 times the synthesized area, first | tile's global placement    |
|     | netlist          | growth of 8 to 24% to routing give 66 to 76% |          | 72 × 99 um, and the die at about 330 × 255   |                            |
|     |                  | against the 62% target.                      |          | um.                                          |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| S1  | Saturated raw    | At a large noise scale all raw branch        | serious  | Subtract the sample's largest branch metric, | test=saturation, model     |
|     | branch metrics   | metrics of a sample lie beyond -G. The clip  |          | then clip to the range -G to 0. The best     |                            |
|     |                  | makes the best branches equal, and the LLRs  |          | branch of each sample is then 0.             |                            |
|     |                  | collapse to 0.                               |          |                                              |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| S2  | Free-pair count  | Under back-pressure segment n is partly read | serious  | Slot ownership. reorder_hold is set when the | test=backpressure          |
|     | lets a segment   | while later segments have written few pairs, |          | first pair of segment n+16 could leave its   |                            |
|     | overwrite unread | so the free count shows room. Segment n+16   |          | tile within the reserve while the shared     |                            |
|     | LLRs             | then writes into the slot it shares with n,  |          | slot still holds unread pairs of n.          |                            |
|     |                  | over pairs of n that have not left.          |          |                                              |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| S3  | Two-entry        | While run starts are held by a pause, input  | serious  | A 12-entry queue, and an earliest arrival    | test=operands              |
|     | operand queue    | gaps or back-pressure, on-time updates for   |          | stated at the ports, with at most 12 updates |                            |
|     | drops updates    | the next segments keep arriving. The third   |          | pending. A dropped update sets OPD_FULL.     |                            |
|     |                  | is dropped although it met the rule, and its |          |                                              |                            |
|     |                  | segments use a stale set.                    |          |                                              |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| S4  | Flush leaves a   | A run that starts on its warm-up samples, as | serious  | A run starts only after its first symbol is  | test=flush                 |
|     | started segment  | segment S+1 can at a flush, does not receive |          | accepted. A flush pads to the end of S plus  |                            |
|     | without samples  | its own samples. feeder_hold then keeps the  |          | W, S+1 never runs, and the next stream       |                            |
|     |                  | global stall set and freezes all tiles.      |          | starts at S+2.                               |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| D1  | G of 126 breaks  | The four-way tree applies the correction     | serious  | G = 123 from 2G + 9 ≤ 255.                   | model assertion on all     |
|     | the compare      | twice, and a state can sit 6 above its best  |          |                                              | cases, test=saturation     |
|     | bound            | candidate. With G = 126 a second-level       |          |                                              |                            |
|     |                  | compare reaches 2·126 + 9 = 261, which reads |          |                                              |                            |
|     |                  | as -251 in 9 bits.                           |          |                                              |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| D2  | Broadcast        | The 180-bit broadcast reaches all eight      | minor    | Broadcast a0, a1 and the eight constants     | test=operands, top global  |
|     | carries 80       | tiles in each cycle with little room for     |          | with v > 0 (100 bits). The tile takes k(u,   | routing                    |
|     | redundant bits   | buffers, and 80 of its bits repeat others    |          | v) for v < 0 from k(-u, -v).                 |                            |
|     |                  | because k(-u, -v) = k(u, v).                 |          |                                              |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| D3  | LLR tree order   | The sixteen-branch LLR repeats the forward   | minor    | Store α after each symbol and form the four  | all bench runs (bit-       |
|     | not fixed        | update in the LLR unit, and its rounded      |          | a-posteriori sums. This equals the sixteen-  | exact), model              |
|     |                  | result depends on a tree order that the plan |          | branch form with the u-first tree bit for    |                            |
|     |                  | left open. RTL and model could then differ.  |          | bit.                                         |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| D4  | Operand          | A late update that reaches the queue head at | minor    | The feeder holds the issue until the set is  | test=operands,             |
|     | readiness as a   | a run start freezes all sixteen lanes for up |          | ready. The other lanes keep running.         | test=workload              |
|     | global stall     | to 30 cycles of derivation, although only    |          |                                              |                            |
|     |                  | one lane waits for it.                       |          |                                              |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| D5  | First segment of | After a reset, and after a flush that skips  | serious  | The tile input fd_first marks the stream's   | test=flush, test=resets    |
|     | a stream warms   | S+1, the warm-up samples of a stream's first |          | first segment with fd_start, and F sets α to |                            |
|     | up on unwritten  | segment were never written. The tile cannot  |          | 0 after the warm-up.                         |                            |
|     | samples          | tell this segment at its ports, and F warms  |          |                                              |                            |
|     |                  | up on unknown data.                          |          |                                              |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| C1  | Tile boundary    | The 57 ps share covered only the tiles'      | serious  | The tiles are now matched against the mean   | run 28 clock report, top   |
|     | registers        | offset from the top's mean arrival. A stream |          | of the top's registers at the tile boundary, | sign-off slack             |
|     | outside the      | register 50 ps after the mean that launches  |          | and the clock report lists those registers'  |                            |
|     | share            | into a tile register at the mean costs 47 +  |          | spread. Each boundary path is timed by       |                            |
|     |                  | 10 + 50 = 107 ps against 57.                 |          | sign-off with its own registers' arrivals.   |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| C2  | Tile's own skew  | Matching on the max_clock_tree_path arc,     | minor    | The rising arc lies within about 5 ps of the | tile sign-off (run 20),    |
|     | unbudgeted       | read as the tile's latest register, would    |          | routed tile's mean register arrival, from    | flat timing                |
|     |                  | put the tile's registers up to its own skew  |          | which the tile's port budgets count (section |                            |
|     |                  | before the top's.                            |          | 13.1). The tile's spread stays inside its    |                            |
|     |                  |                                              |          | 500 ps budgets, which its sign-off checks.   |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| C3  | No common pin    | The tile tree's root and the top's roots     | serious  | One buffer at the spine's centre drives both | run 28 clock report        |
|     | before the split | hung on the port's net, so the common path   |          | trees. The common part ends at its output, C |                            |
|     |                  | ended at the port and the derate took 0.1 ·  |          | in section 12.2.                             |                            |
|     |                  | 620 = 62 ps.                                 |          |                                              |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| C4  | Hold across the  | A stream register under a tile pin drives a  | minor    | The tile's minimum input and output delays   | top sign-off hold at FF    |
|     | tile boundary    | tile register at the tile edge through a few |          | are 0, so the tile checks its own hold. The  |                            |
|     | unbudgeted       | um of wire, and the derate and offset ask 67 |          | top's hold repair adds the rest, and         |                            |
|     |                  | ps plus the hold time at SS.                 |          | sign-off times hold at FF on every boundary  |                            |
|     |                  |                                              |          | path. The scan inputs take a minimum of 60   |                            |
|     |                  |                                              |          | ps instead (section 13.1), judged the same   |                            |
|     |                  |                                              |          | way.                                         |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| C5  | Tile port delays | 500 ps against the tile's ideal clock pin    | minor    | The tile's constraints count every port      | tile sign-off (run 20)     |
|     | without a clock  | would ignore its 280 ps insertion delay.     |          | budget from its registers' mean clock        |                            |
|     | reference        |                                              |          | arrival (section 13.1 now says so).          |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| C6  | SRAM early clock | The 50 ps lead cancels only the macro's hold | minor    | Section 12.1 now says that the lead reduces  | top sign-off hold at FF    |
|     | does not spare   | time and leaves the derate, the uncertainty  |          | the hold buffers at the SRAM inputs. Hold    |                            |
|     | all hold buffers | and the band of the lead to the driving      |          | repair adds the rest, and sign-off times     |                            |
|     |                  | register's clock-to-output delay.            |          | every SRAM input at FF.                      |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| C7  | Corner of the    | The tile scales 170/280 = 0.61 from SS to FF | minor    | The trunk is set at SS and the clock report  | run 28e clock report       |
|     | match undefined  | and the top's tree about 0.65, so a match    |          | gives the offset at both corners. Run 28e    | (open)                     |
|     |                  | exact at SS is about -10 ps at FF.           |          | read +23.8 ps at SS and +16.7 ps at FF after |                            |
|     |                  |                                              |          | its full route, outside the budget.          |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| C8  | Scan shift hold  | Chains stitched by location cross clock-gate | serious  | Chains are ordered within each gating group, | run 28 shift-mode hold,    |
|     | across gated     | subtrees with up to 100 ps of spread at FF,  |          | so that consecutive flops share a clock net  | scan-check                 |
|     | branches         | and a hop then needs about 140 ps less the   |          | except at about 500 group changes.           |                            |
|     |                  | clock-to-output delay.                       |          |                                              |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| C9  | Delay trim       | Section 12.2 leaves 5 ps of the 57 ps clock  | serious  | Open. Keep the step_en boundary gates and    | clock report of each       |
|     | against the      | share on a boundary path once the derate (42 |          | run_en out of the trim, or hold them within  | boundary register at SS;   |
|     | boundary budget  | ps) and the offset of the means (10 ps) are  |          | 5 ps of the boundary mean, and set the tile  | flat timing of the         |
|     |                  | spent. A boundary register that the trim     |          | match after the trim.                        | broadcast and run_en paths |
|     |                  | leaves 35 ps from the boundary mean, on the  |          |                                              | (open)                     |
|     |                  | operand broadcast whose path uses both 500   |          |                                              |                            |
|     |                  | ps budgets, has 57 - 42 - 10 - 35 = -30 ps   |          |                                              |                            |
|     |                  | at SS.                                       |          |                                              |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| C10 | Trunk stop at    | With the tiles 3 ps later than the boundary  | serious  | The loop adds no buffer while the gap is     | clock report's residual    |
|     | the sign change  | mean, which passes, one trunk stage of about |          | under 10 ps and keeps the smaller of the     | gap at SS (open)           |
|     |                  | 20 ps at SS turns the gap to -17 ps and a    |          | last two gaps at a sign change               |                            |
|     |                  | loop that stops at the sign change stops     |          | (flow/top/cts_post.tcl, section 12.1), so    |                            |
|     |                  | there; with the 5 ps between the tile's arc  |          | this case adds nothing. A residual of up to  |                            |
|     |                  | and its registers the broadcast path has 57  |          | 10 ps stays, which the table allows but the  |                            |
|     |                  | - 42 - 22 = -7 ps, against +7 ps without the |          | 5 ps left on boundary paths does not cover:  |                            |
|     |                  | buffer.                                      |          | open.                                        |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| C11 | Match at SS,     | With the top at 420 ps and the tile's arc at | minor    | Open. Budget the FF offset in the boundary   | clock report at FF; flat   |
|     | offset at FF     | 280 ps, the tile feed is 140 ps at SS.       |          | hold, or build the tile feed and the trunk   | hold at FF on the LLR      |
|     |                  | Scaled by 280/420, the tiles' registers sit  |          | from the same cells.                         | capture and stream paths   |
|     |                  | at 93 + 170 = 263 ps at FF against a         |          |                                              | (open)                     |
|     |                  | boundary mean of 280 ps, -17 ps outside the  |          |                                              |                            |
|     |                  | FF row; the feed is mostly spine wire, which |          |                                              |                            |
|     |                  | scales less than cells.                      |          |                                              |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| C12 | Register file    | The 50 ps early tap scales with the corner:  | minor    | Open. Keep registers that drive macro inputs | clock report per macro at  |
|     | offset at FF and | -40 ps at SS becomes about -27 ps at FF,     |          | out of the trim, and state the band against  | SS and FF; hold cells on   |
|     | after the trim   | outside -50 +- 20 ps, while the macro's 50   |          | each macro's own launch registers at each    | the SRAM inputs (open)     |
|     |                  | ps hold does not scale. A register behind a  |          | corner.                                      |                            |
|     |                  | small gate that drives a macro input and is  |          |                                              |                            |
|     |                  | trimmed 35 ps early can clock later than the |          |                                              |                            |
|     |                  | macro's pin.                                 |          |                                              |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| C13 | Gate cells and   | Sections 6.1 and 7.6 describe every clock    | minor    | The tree step copies every pin of the gate,  | sign-off equiv and scan-   |
|     | the clones' test | gate as ICGx1, against 433 ICGx3 and ICGx4   |          | the enable, scan_en and the clock, to each   | check on the final netlist |
|     | enable           | and the clones of section 12.1. A clone      |          | clone, and names the clone after its gate    | (run 45: both pass)        |
|     |                  | built with only the same enable and its test |          | (flow/top/cts_pre.tcl). Section 7.6 states   |                            |
|     |                  | enable tied low stops its registers in shift |          | the resize and the clones; the wrapper of    |                            |
|     |                  | whenever the enable, which comes from scan   |          | section 6.1 stays ICGx1 in the RTL.          |                            |
|     |                  | flops, is 0.                                 |          |                                              |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| C14 | Uneven clones on | At most 64 registers a clone allows 129      | minor    | Open. Split into equal groups in chain order | shift-mode hold at FF on   |
|     | scan hops        | registers to split 64 + 64 + 1; the single-  |          | and balance the siblings together.           | the hops between siblings  |
|     |                  | register clone drives directly, is padded    |          |                                              | (open)                     |
|     |                  | and may be trimmed 35 ps early (about 21 ps  |          |                                              |                            |
|     |                  | at FF), and the chain hops from it to a      |          |                                              |                            |
|     |                  | sibling with no logic between.               |          |                                              |                            |
+-----+------------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+

3. Coverage
===========

Bench runs are named by their test argument, and flow runs by level and stage.
The model assertion is the check of the reference model at each max* compare
of F, WU and B, which runs on all bench cases. A finding is closed when the
record of its covering run shows the run passing and names the finding.

Any later change to the architecture is reviewed in the same way and added to
this table.
