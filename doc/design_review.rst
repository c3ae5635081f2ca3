..
   ===========================================================================
   design_review.rst : Review of the Oruro-PGO architecture plan
   ===========================================================================

########################################
Oruro-PGO design review
########################################

The architecture plan was reviewed before any design work, from the
requirements and the plan alone. The review worked concrete cases through the
plan step by step in three parts, which are ordinary operation (O), limits,
errors and mode changes (L), and budgets (B). It recomputed the area, timing
and clock budgets and reported only faults that it could show with a failing
case. Every fault that the review found was fixed in the plan, and no target
was relaxed. Cases L7, L9, L10 and B4 come from a later, second reading of
the corrected plan, and case L8 from a testbench run of the fix for L7.

The findings are listed below with the testbench run or flow step that covers
each one, and "open" marks a case that nothing covers yet. The runs are
selected by name (``+test=NAME``) in the top-level testbench.

+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| Id    | Failing case                                 | Severity | Fix                                      | Covered by                       |
+=======+==============================================+==========+==========================================+==================================+
| O1/L4 | With words 0 to 255 kept for diagonal        | serious  | Entry words start at word P, so the map  | mapfill (full map loaded and     |
|       | blocks, the map held only P + 768 entries. A |          | holds 1,024 - P entries against the      | checked). The full factorization |
|       | graph of 100 poses with 827 off-diagonal     |          | 1,020 - P off-diagonal blocks that the   | of that case passed as a         |
|       | blocks (927 blocks, which the store holds)   |          | store can hold.                          | separate run at N = 6            |
|       | needed words beyond 1,023.                   |          |                                          | (+test=workload +case=mapfill),  |
|       |                                              |          |                                          | outside the sign-off set.        |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| L4b   | A bank field of 12 to 15, a pose index of P  | minor    | Each of them stops the job with CONFIG.  | errors_config                    |
|       | or more and a relative edge with i = j were  |          |                                          |                                  |
|       | not checked, so the write went to no bank or |          |                                          |                                  |
|       | to a stale slot.                             |          |                                          |                                  |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| O2    | Column 1 could start before column 0 had     | serious  | A column raises the entries of its       | workload, errors_math (bit-exact |
|       | issued its updates, because its scoreboard   |          | target columns when it starts, and each  | against the model on graphs with |
|       | entry still read zero. H_11 was then         |          | landing update lowers them. Columns      | fill and shared target blocks),  |
|       | factored without L_10 L_10^T and no error    |          | start in order and updates issue in      | and the RTL assertion that a     |
|       | was raised. Overlapping columns also summed  |          | column order.                            | column starts only at count zero |
|       | into a shared block in an order that         |          |                                          |                                  |
|       | depended on timing.                          |          |                                          |                                  |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| O3/L3 | With one A row per lane, an update took 72   | serious  | Output rows are dealt to the lanes from  | workload at the built N = 2.     |
|       | cycles at N = 4 against 54, and 72 cycles at |          | a continuous stream of updates, with     | The workload job at N = 2 to 6   |
|       | N = 5 against 43.2.                          |          | buffered B and C registers. The mean     | (108.0, 72.0, 54.71, 44.75,      |
|       |                                              |          | interval is 216/N where N divides 6,     | 36.0, run 21). make update-rate  |
|       |                                              |          | which includes the built N = 2. At N = 4 | at N = 2 and 6.                  |
|       |                                              |          | and 5 the partly filled last round of    |                                  |
|       |                                              |          | each column adds 1.3% and 3.6%.          |                                  |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| O4    | Poses, the right-hand side, the AXI read     | serious  | The centre operand select takes all four | workload (every operand source). |
|       | FIFO and the C accumulators had no path to   |          | sources, the write-back reaches pose and | Full store capacity only in the  |
|       | the operand registers, and J^T Omega had     |          | RHS memory, and word 255 of every bank   | separate mapfill factorization   |
|       | nowhere to go when all 1,020 slots were in   |          | holds four scratch blocks.               | run at N = 6.                    |
|       | use.                                         |          |                                          |                                  |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| O5    | A throughput figure taken from the elapsed   | minor    | Hardware counters of updates and update- | workload (FIGURE lines, counters |
|       | cycles of two jobs counted pivots and        |          | issue cycles, read through the ring and  | checked against port cycles)     |
|       | solves, about 90 cycles an update on a chain |          | checked against the cycles seen at the   |                                  |
|       | graph.                                       |          | ports.                                   |                                  |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| L1    | A START write pending across a core reset    | serious  | Four-phase level handshake, a            | core_reset, short_core_reset     |
|       | was lost or done twice, and a toggle         |          | synchronised core-ready level, an error  |                                  |
|       | handshake broke when only one side was       |          | response while the core is not ready,    |                                  |
|       | reset.                                       |          | and each side waits for the other side's |                                  |
|       |                                              |          | level to be low after its reset.         |                                  |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| L2    | An SLVERR in mid-burst or an abort left R or | serious  | Drain rules on error and abort, START    | errors_axi, abort, and the 4 KB  |
|       | W beats owed, so the next job took stale     |          | ignored until the drain ends, and bursts | check of the DRAM model in every |
|       | data or the router hung. A 13-beat edge      |          | split at 4 KB boundaries.                | run                              |
|       | record could cross a 4 KB boundary.          |          |                                          |                                  |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| L5    | After a ring reset the node framed packets   | serious  | Packets are separated by an idle cycle,  | ring_reset, ring                 |
|       | by counting flits, so a flit in the first    |          | the node decodes nothing until           |                                  |
|       | cycle after reset was lost and the next flit |          | ring_in_valid has been low, and the      |                                  |
|       | was decoded as a header.                     |          | first accepted cycle is specified.       |                                  |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| L6    | A chain stitched by location could end on    | minor    | No chain ends on the first stage of a    | Chain check of the floorplan     |
|       | the first stage of a synchroniser, which     |          | synchroniser.                            | check script, seen to fail on a  |
|       | fails the crossing check.                    |          |                                          | chain that ends on a             |
|       |                                              |          |                                          | synchroniser. Sign-off crossing  |
|       |                                              |          |                                          | check on the stitched placement  |
|       |                                              |          |                                          | passes.                          |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| L7    | A core reset of about six core cycles while  | serious  | After a core reset, core-ready stays low | short_core_reset                 |
|       | the ring node waits for an acknowledge can   |          | until the core has seen the request low  |                                  |
|       | fall between two ring_clk edges. The ring    |          | through a synchroniser refilled since    |                                  |
|       | side never sees core-ready low and keeps its |          | the reset.                               |                                  |
|       | request high, while the core after reset     |          |                                          |                                  |
|       | waits for the request to go low, so the CSRs |          |                                          |                                  |
|       | stay unreachable until a ring reset.         |          |                                          |                                  |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| L8    | After a core reset of six core cycles the    | serious  | After a core reset, core-ready stays low | short_core_reset (32 trials of   |
|       | core is ready again within a few core        |          | for 48 core cycles (four ring_clk        | 6-cycle resets, every one        |
|       | cycles. The ring side can still raise a new  |          | periods), so the ring side samples it    | refused with no effect)          |
|       | request on its stale core-ready, the core    |          | low at least three times, and then until |                                  |
|       | serves it, and the short core-ready low      |          | the request is seen low. A request       |                                  |
|       | pulse then reaches the ring side, which      |          | raised on a stale sample is refused      |                                  |
|       | answers with an error although the write     |          | before the core is ready.                |                                  |
|       | took effect. A host that retries applies the |          |                                          |                                  |
|       | write twice.                                 |          |                                          |                                  |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| L9    | The ring has no flow control, and a node can | serious  | An 8-flit forwarding buffer holds        | ring (foreign packets one idle   |
|       | not stall its upstream neighbour. A response |          | arriving foreign flits while a response  | cycle apart around CSR traffic,  |
|       | produced after the request's slot has passed |          | leaves, and a response starts only when  | then reads back to back until    |
|       | had no guaranteed place between packets one  |          | the buffer can take every flit that      | the node holds a response; a     |
|       | idle cycle apart, and the outcome of a       |          | arrives meanwhile. A second request gets | node without the room check      |
|       | second request during a handshake was not    |          | an error response from a reject slot.    | corrupts a foreign packet there) |
|       | given.                                       |          | The ring load that answered reads need   |                                  |
|       |                                              |          | is specified.                            |                                  |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| L10   | After a ring reset the node forwarded the    | serious  | Forwarding, like decoding, waits until   | ring_reset (reset released under |
|       | tail of a packet cut by the reset. The next  |          | ring_in_valid has been low after reset,  | a foreign packet: no flit of its |
|       | node saw an idle cycle and then a data flit, |          | so a cut packet's tail never leaves the  | tail leaves, and the next packet |
|       | which it could decode as a write request.    |          | node.                                    | passes unchanged)                |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| B1    | With RVT clock buffers the insertion delay   | serious  | SLVT clock buffers, a trunk and H-tree   | Clock figures of the routed,     |
|       | from the corner pin to the far corner came   |          | placed by hand with wide wires on M6 and | extracted design. Open at        |
|       | to about 475 ps against 380 ps. The clock    |          | M7, clock wire RC from M6 and M7, a      | present: insertion 434.1 ps and  |
|       | wire RC of the flow was twice the M6 and M7  |          | pocket at the corner, bank clock pins    | skew 58.7 ps at SS on R19 (run   |
|       | value, and the corner bank left no room for  |          | toward the band and a written insertion  | 21), trunk and H-tree within     |
|       | the root buffer.                             |          | budget.                                  | budget, leaf part over.          |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| B2    | The 680 ps stage budget assumed 86 ps of     | serious  | The budget is about 590 ps of nominal    | Routed and extracted design at   |
|       | flop overhead, but a scan flop costs about   |          | logic, and the FMA lane may use five     | SS with scan flops and clock     |
|       | 131 ps clock to output and 36 ps setup, so a |          | stages.                                  | tree: no negative setup slack.   |
|       | full stage missed by about 93 ps.            |          |                                          |                                  |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| B3    | The centre band has 1,328 M6 tracks, and     | minor    | The buses run on M6 over the macro rows. | First routed run (no global-     |
|       | AND-OR trees at the inner end of each        |          | The read stations hold zero when idle,   | route overflow). Bus plan check  |
|       | quadrant put 1,960 wires through one cut.    |          | so the select is an OR chain that meets  | on the routed design: every      |
|       |                                              |          | at the row centre, and every cut carries | segment has positive slack, and  |
|       |                                              |          | one 384-bit bus.                         | all 91 pass on R19 (run 21).     |
|       |                                              |          |                                          | Before the station regions 23 of |
|       |                                              |          |                                          | 91 failed on station placement.  |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| B4    | The plan named no clock latency outside the  | serious  | The port budgets count from the mean     | make clock-report on the routed  |
|       | block, so the port delays counted from the   |          | clock arrival at the block's registers,  | design prints the window for     |
|       | clk pin. With 335 ps of insertion, 131 ps    |          | and the integration notes give the SoC   | each interface and corner. Open: |
|       | clock to output and 420 ps of output delay,  |          | clock latency window in which the AXI    | the window is not yet agreed     |
|       | an interrupt flop needed 886 ps against      |          | and interrupt paths still meet, taken    | with the SoC owner.              |
|       | 808 ps.                                      |          | from the routed block's slacks.          |                                  |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+

Clock tree plan
===============

A clock tree built from the sink locations, planned to replace the trunk,
H-tree and builder trees of R16, was reviewed on its own before its first
routed build, from the requirements and the plan alone. Cases C1 to C7 are
its findings. The figures of the failing cases are the review's own
estimates from the cell views and the plan's wire values. The tree was not
adopted (section 9.6), and its layouts I, L and M of run 18 cover the
findings that they measured.

+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| Id    | Failing case                                 | Severity | Fix                                      | Covered by                       |
+=======+==============================================+==========+==========================================+==================================+
| C1    | The plan gave no insertion budget by level.  | serious  | The budget of section 9.6 applies. The   | Run 18: layout I routed at       |
|       | With every cell at its largest size the      |          | centre net was split by a buffer in each | 380.7 ps at SS, layout M at      |
|       | latest register (bank 0) was estimated at    |          | half (layouts L and M). The small gates  | 378.0 ps at the tree stage.      |
|       | 377 ps at SS, and the sizing target, a 99th  |          | kept their driver, since the tree stage  | Open with the clock insertion.   |
|       | percentile, left about 15 leaves above it    |          | showed them 15 to 40 ps early without    |                                  |
|       | with no bound. The review also held that a   |          | one.                                     |                                  |
|       | small gate is not early and needs no driver. |          |                                          |                                  |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| C2    | An SRAM clock pin weighs 50 against a leaf   | serious  | Each SRAM pin got a leaf of its own      | Run 18: the SRAM pins stayed     |
|       | bound of 24, so its level was undefined. On  |          | behind a driver at its tap (layout M).   | among the earliest sinks of      |
|       | the tap net it would arrive about 95 ps      |          | Nothing groups a bank's SRAM pins with   | layouts L and M. Open.           |
|       | before the registers of its tap. Nothing     |          | its stations.                            |                                  |
|       | kept a bank's SRAM pins and stations on one  |          |                                          |                                  |
|       | branch.                                      |          |                                          |                                  |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| C3    | Gates moved beside their tap are clocked     | moderate | None. The enable paths are timed with    | Run 18: layout I routed with no  |
|       | 60 to 140 ps before their registers, and     |          | the propagated tree from the tree stage  | negative setup or hold slack at  |
|       | the ICGx8DC enable setup is 83 ps, so an     |          | on, and repaired there.                  | the flow's extraction.           |
|       | enable path has up to 138 ps less than a     |          |                                          |                                  |
|       | register stage.                              |          |                                          |                                  |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| C4    | Sizing for skew at SS alone leaves 15 to     | moderate | None. Skew was judged at SS, TT and FF.  | Run 18: skew of layout M at the  |
|       | 22 ps between far and near branches at FF,   |          |                                          | tree stage 67.3, 51.0 and        |
|       | as wire delay does not scale with cell       |          |                                          | 49.0 ps at SS, TT and FF.        |
|       | delay. A short hop between eighths then      |          |                                          |                                  |
|       | misses hold by about 20 ps.                  |          |                                          |                                  |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| C5    | A long bus segment has its ends on different | moderate | None. The bus plan check times every     | Not run on the tree, which was   |
|       | branches, so its clock OCV is 23 to 24 ps    |          | segment with the propagated clock on the | not adopted.                     |
|       | against 20 in section 9.5, with no skew      |          | routed layout.                           |                                  |
|       | term.                                        |          |                                          |                                  |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| C6    | The leaf sizes are set on the placement      | moderate | The nets above the leaves took the wide  | Run 18: layout I read 52.3 ps of |
|       | estimate, and small slowed leaves move 5 to  |          | and M6 wire values in the estimate, with | skew at the tree stage and 90.7  |
|       | 7 ps after routing while large ones move     |          | a spanning-tree Elmore model from layout | routed. This is the cause that   |
|       | 1 ps.                                        |          | L on.                                    | stopped the tree.                |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
| C7    | The root was placed "below" a pin on the     | minor    | The width table of section 9.6 was       | Section 9.6.                     |
|       | south edge, the trunk step read as exact,    |          | completed. The rest concerns the plan    |                                  |
|       | the width table was incomplete, the clock    |          | that was not adopted.                    |                                  |
|       | layers of 9.6 and 9.7 disagreed, and section |          |                                          |                                  |
|       | 8 named an RVT gate.                         |          |                                          |                                  |
+-------+----------------------------------------------+----------+------------------------------------------+----------------------------------+
