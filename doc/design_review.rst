.. ------------------------------------------------------------------
.. design_review.rst
.. Review findings on the decoder plan and their fixes
.. ------------------------------------------------------------------

=========================
Dulnain-FEC Design Review
=========================

1. Findings
===========

The architecture plan of the decoder was reviewed against the customer's
requirements before design work began, by reviewers who had no part in
writing it and who received only the requirements and the plan. They
worked concrete cases through it and reported each fault together with a
case that shows it. The plan was then fixed for every finding.

The table below lists the findings DR-1 to DR-12 of that review and two
faults of the plan found later, DR-13 and DR-14. Each row gives the
failing case, its severity, the fix now in the specification and the run
or check that covers it. A bench run is named by its ``test`` argument.

+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| ID    | Failing case                                 | Severity | Fix                                    | Covered by                     |
+=======+==============================================+==========+========================================+================================+
| DR-1  | The sink holds m_axis_tready low for about   | High     | Each estimate bank and its flag set    | Bench run test=backpressure,   |
|       | 1,000 cycles, so the sector writer cannot    |          | have an owner bit that the writer      | long tready-low periods in     |
|       | read a codeword's bank. The next codeword is |          | releases. A codeword starts only on a  | sustained traffic, checked     |
|       | clean and stops in pass 0, and the one after |          | released bank (specification 6.2).     | against the model              |
|       | it overwrites the unread bank and its flags. |          |                                        |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-2  | A hold after pass 0 gives columns 0 and 1 of | High     | The decoder never stalls inside a      | Bench run test=backpressure,   |
|       | pass 1 syndromes that a back-to-back run     |          | codeword and waits only at codeword    | the same traffic under two     |
|       | does not see. The decoded data then depend   |          | boundaries (specification 4.5).        | tready patterns gives equal    |
|       | on the sink's tready pattern.                |          |                                        | sectors, equal to the model's  |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-3  | Columns 0 and 1 of pass 1 read a syndrome    | High     | Slots 27 and 28 make no flip. Slots    | Model tests of clean codewords |
|       | that lacks the hard-decision terms of        |          | already read when a stop is decided    | and of single errors near      |
|       | columns 25 and 26. With one symbol error in  |          | write no estimate and add no delta     | column 0, bench run            |
|       | column 10 about three lanes flip correct     |          | (specification 4.3 and 4.4).           | test=single_errors             |
|       | symbols. A clean codeword stopped after pass |          |                                        |                                |
|       | 0 still has columns in flight, whose deltas  |          |                                        |                                |
|       | land after the test and list erasures.       |          |                                        |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-4  | Flags are captured only when the next        | Medium   | Flags are captured at every codeword   | Bench run test=fail_then_clean,|
|       | codeword starts. One noisy sector followed   |          | end, kept with the bank, and copied by | one noisy sector and then idle |
|       | by idle input waits for later traffic, or    |          | the RS accumulator (specification 4.4  | input, drained with the        |
|       | uses stale flags.                            |          | and 6.2).                              | model's erasures               |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-5  | The accumulator holds the register-file read | High     | The accumulator uses the register      | Bench run test=workload with   |
|       | ports for 288 unbroken cycles of every 432.  |          | files in at most three cycles of four. | every RS codeword needing a    |
|       | Solving a sector then takes about 4,600      |          | The solver reads in the fourth with a  | full solve, FIGURE             |
|       | cycles, 1,500 past the cycle at which sector |          | read-ahead of two words and takes 18   | sector_cycles at most 3,456    |
|       | s+2 needs the buffer.                        |          | cycles or fewer per RS codeword        |                                |
|       |                                              |          | (specification 7.3).                   |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-6  | In reset the idle flags close the lane,      | High     | Every clock gate of logic with a reset | Four-state reset simulation,   |
|       | syndrome and solver clock gates. The         |          | has the domain's reset in its enable.  | gate-level runs from random    |
|       | synchronous reset never reaches the solver's |          | State machines and valid bits are on   | start states                   |
|       | state, which can start at any value and      |          | ungated clocks (specification 8.6).    |                                |
|       | drain uncorrected data.                      |          |                                        |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-7  | A toggle handshake carries the settings.     | High     | Four-phase level handshakes, started   | Bench run test=cfg_reset,      |
|       | After an even number of writes a             |          | by the core after its reset and        | each domain reset alone after  |
|       | register-port reset leaves request and       |          | repeated, which recover from a reset   | odd and even numbers of        |
|       | acknowledge equal, and the core keeps a pass |          | of either side alone (specification    | writes, pass limit checked     |
|       | limit of 4 while the register reads back 16. |          | 8.4).                                  | through the counters           |
|       | A core reset fails the same way.             |          |                                        |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-8  | A core reset pulse of 4 cycles clears about  | Medium   | The pass-through has no reset and is   | Bench run                      |
|       | five beats of the pass-through, which has no |          | unchanged by a core reset              | test=core_reset, rst_n         |
|       | ready to refuse them.                        |          | (specification 8.3).                   | asserted during write-path     |
|       |                                              |          |                                        | traffic, two-cycle latency     |
|       |                                              |          |                                        | checked on every beat          |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-9  | With a pass-through stage gated by valid,    | Medium   | Valid and sideband are a plain         | Every bench run checks all 264 |
|       | wp_out_side shows the value of cycle 0 in    |          | two-cycle delay. Only the 256 data     | pass-through outputs in every  |
|       | cycle 3 instead of that of cycle 1.          |          | bits are gated, and they hold the last | cycle                          |
|       |                                              |          | valid word (specification 8.6).        |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-10 | Framing by beat count never realigns. One    | High     | Framing follows rx_last. An early end  | Bench run test=framing, one    |
|       | lost beat shifts every later codeword, and   |          | is padded, beats after a missing       | lost and one extra beat, after |
|       | every sector fails until rst_n.              |          | rx_last are dropped up to the next     | which the next sector decodes  |
|       |                                              |          | one, and only that sector carries the  | clean                          |
|       |                                              |          | framing-error bit (interface manual,   |                                |
|       |                                              |          | section 2).                            |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-11 | Sizing by the cell count nearest 50,000      | High     | LANES takes 16 or 32 only, the loop    | Model tests at 16 and 32 lanes |
|       | could pick 28 lanes, which still need two    |          | rule is stated in cycles, and the      |                                |
|       | cycles a column. At 16 lanes a loop rule     |          | model defines both values              |                                |
|       | stated in columns changes its meaning.       |          | (specification 4.2 and 4.6).           |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-12 | With 5,000 um2 of cells the core is 198 x    | Medium   | Sizes derived again, and the sector    | Floorplan check in CI of       |
|       | 165 um, smaller than the plan stated. An 84  |          | buffers placed flush with the south    | outline, macro positions and   |
|       | um sector buffer then does not fit the south |          | edge (specification 9.1 and 9.2).      | keep-outs                      |
|       | half of the east edge.                       |          |                                        |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-13 | Codeword k fails at the pass limit and       | High     | A bank is released only after the      | Bench run test=fail_then_clean |
|       | codeword k+1 stops in pass 0. The writer     |          | accumulator has finished the previous  |                                |
|       | releases the bank of k+1 and hands over its  |          | codeword and taken its copy of the     |                                |
|       | flags while the RS accumulator is still      |          | flags (specification 6.2).             |                                |
|       | folding codeword k, whose remaining bytes    |          |                                        |                                |
|       | are then judged by the flags of k+1.         |          |                                        |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-14 | Choosing LANES by the cell count nearest     | High     | LANES is 32 for this macro, and 50,000 | Bench run test=workload,       |
|       | 50,000 selects 16 lanes, which take 6,912    |          | cells is an estimate (specification    | FIGURE sector_cycles           |
|       | cycles a sector against the locked interval  |          | 12.1).                                 |                                |
|       | of 3,456.                                    |          |                                        |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+

2. Review of the 1.2 GHz grade
==============================

The plan of the 1.2 GHz grade (specification, section 13) was reviewed
before its layout work, in one independent pass that had no part in
writing it and read only the requirements and the specification. It
worked cases through the port budgets and crossings at the new period,
the syndrome loop, clock gating, scan shift, hold at FF, power and drop,
the SLVT share, the frozen outline with the grade's netlist and the 1.0
build beside the grade. One trial placement of the band had been made to
size it, and its figures were part of the plan that was read.

The table below lists the findings. DR-15 to DR-17 come from an earlier
review of the same plan on the 1.0 layout's figures, and DR-18 to DR-25
from this pass. The plan was fixed for each of them.

+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| ID    | Failing case                                 | Severity | Fix                                    | Covered by                     |
+=======+==============================================+==========+========================================+================================+
| DR-15 | Lane 8's decision path (cycle B) ends on its | Medium   | The loop is budgeted per lane as one   | Run 015, loop slack of the     |
|       | delta register at -52.9 ps at 0.8333 ns, and |          | sum of 3 x (0.8333 - 0.030) = 2.41 ns, | synthesized netlist and of the |
|       | the same register launches cycle C into row  |          | with no capture-side skew on B and C,  | placement, and the loop table  |
|       | 1 at -52.2 ps. A clock delay of x on it      |          | and is timed on a netlist synthesized  | of the grade's sign-off run    |
|       | gives B +x and C -x, so the sum of about     |          | at the grade's clock before layout     |                                |
|       | -105 ps stays. The 33 ps early capture clock |          | (specification 13.5).                  |                                |
|       | of run 011 is 30.1 ps of reconvergence       |          |                                        |                                |
|       | credit and 3.4 ps of real skew.              |          |                                        |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-16 | Lanes whose backward nets are already short  | Medium   | At least 41 ps on C and 80 ps on B     | Run 015 (SLVT share of the     |
|       | still fail cycle C (row 2 lane 1 at -40.7 ps |          | come from synthesis at the grade's     | synthesized and placed         |
|       | with 99 um of net, row 1 lane 6 at -37.5 ps  |          | clock and SLVT cells, counted on the   | netlists), the shifter and     |
|       | with 97 um), and the worst path (row 2, lane |          | placed grade netlist against the 28%   | loop tables of the grade's     |
|       | 13, -75.9 ps) has 15.0 ps of net delay. The  |          | limit (specification 13.5 and 13.8).   | routed run                     |
|       | band is a wire measure only.                 |          |                                        |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-17 | pass_limit loads on the edge after the       | Low      | The grade's SDC bounds the clk and     | Run 014 (crossings meet 0.8333 |
|       | synchronised acknowledge, 1.667 ns after the |          | cfg_clk crossings at 0.8333 ns, and    | ns, the closest by 164 ps) and |
|       | first stage samples it at 0.8333 ns. A held  |          | the rule reads at most one receiving   | the grade's sign-off run       |
|       | value that takes the full 1.0 ns bound then  |          | period (specification 8.4 and 13.4).   |                                |
|       | settles 0.8 of a receiving cycle before      |          |                                        |                                |
|       | capture, not one cycle. count_select into    |          |                                        |                                |
|       | count_value is the same case.                |          |                                        |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-18 | At the trial placement cycle A leaves +8.4   | High     | A is named the tightest cycle at       | The flow's worst setup after   |
|       | ps, less than B (+31.4) and C (+30.3), but   |          | placement. Skew on the candidate       | the tree over all endpoints,   |
|       | the plan named B as the cycle with the least |          | registers may move slack either way    | +24.9 ps (run 016), and the    |
|       | margin. A tree skew of 10 ps between band    |          | between A and B, bounded by the other  | loop slack of the routed grade |
|       | and lanes, or 5% derate on 84 ps of unshared |          | cycle's margin with the tree built.    | (A +81.3, B +36.4, C +59.7 ps, |
|       | clock path, fails A, and the only skew rule  |          | The loop is judged again at the clock- | run 018)                       |
|       | that touched A took slack from it.           |          | tree stage before routing              |                                |
|       |                                              |          | (specification 13.5).                  |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-19 | The plan let a port register stand 41.7 ps   | Medium   | The inside budgets are given less 30   | Port skew of the grade's sign- |
|       | (5% of the period) from the mean arrival.    |          | ps of port skew, with the 5% derate on | off run (clocks check)         |
|       | The tree target of section 10.2 is 30 ps. A  |          | the register's own clock path noted    |                                |
|       | register 35 ps away passes the plan and      |          | (specification 13.3).                  |                                |
|       | misses the target, and takes 5 to 12 ps from |          |                                        |                                |
|       | the inside budgets.                          |          |                                        |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-20 | The plan said every input goes to a register | Medium   | Sections 11.2 and 13.3 name the three  | Input setup of the grade's     |
|       | at its pin. rx_valid enters the accept term, |          | inputs and what their budgets hold. If | sign-off run                   |
|       | m_axis_tready the drain's load term, and     |          | one cannot close, the RTL change that  |                                |
|       | wp_in_valid the stage-1 gate enable. The rx  |          | would close it is named and listed,    |                                |
|       | pins sit between the channel buffers, whose  |          | and the RTL stays frozen.              |                                |
|       | keep-outs fill the gap, so the first rows    |          |                                        |                                |
|       | are about 38 um away.                        |          |                                        |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-21 | The band ran from keep-out to keep-out, so   | Medium   | The band keeps a 5.4 um channel clear  | Floorplan check with the band  |
|       | at mid-height it took the rows in front of   |          | inside each keep-out and is given in   | option, which fails on a       |
|       | the channel-buffer and estimate-column pins, |          | die coordinates, x 42.97 to 92.32 um   | layout without the band (run   |
|       | where the packer, the macros' port logic and |          | (specification 13.7).                  | 015), and hold of the grade's  |
|       | their hold buffers stand. Its x range, given |          |                                        | sign-off run                   |
|       | without its coordinate frame, matched no     |          |                                        |                                |
|       | edge in core coordinates.                    |          |                                        |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-22 | The plan scaled the logic and the macros'    | Medium   | Sign-off adds the locked estimates     | IR drop of the grade's sign-   |
|       | Liberty power with the clock but kept the    |          | unchanged. The record scales the drop  | off run and its scaled figure  |
|       | SRAM estimates at 26.5 mW. At the same       |          | by hand for the 5.3 mW more, and both  | in the run record              |
|       | accesses per cycle they would be 31.8 mW at  |          | figures must stay within 3%            |                                |
|       | 1.2 GHz, 20% more current in the sector      |          | (specification 13.9).                  |                                |
|       | buffers' corner.                             |          |                                        |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-23 | The plan gave three disagreeing sets of      | Low      | The plan quotes run 014 for the routed | Run 014 record                 |
|       | figures for the loop on the 1.0 layout at    |          | figures and labels the placement       |                                |
|       | 0.8333 ns, and its 41 ps and 80 ps targets   |          | figures (specification 13.5).          |                                |
|       | followed from none of them.                  |          |                                        |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-24 | At 0.8333 ns a settings phase towards clk    | Low      | Section 13.4 gives 51 cycles and 13    | Bench run test=control_latency |
|       | takes 3.33 ns, so the core copy holds a new  |          | cycles of margin under the interface   | at 1.0 ns and, in the grade's  |
|       | CONTROL value within 51 cycles of reg_ack,   |          | manual's 64.                           | configuration, at 0.8333 ns    |
|       | not the 44 that section 8.4 derives at 1.0   |          |                                        |                                |
|       | GHz. A check written from section 8.4 would  |          |                                        |                                |
|       | expect 44.                                   |          |                                        |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-25 | The SLVT share had no stated denominator.    | Low      | The share is over all standard cells   | SLVT check on the placed and   |
|       | Counting tap and fill cells would let 280    |          | other than fill, tap and decap cells,  | final grade netlists           |
|       | more SLVT cells pass for every 1,000         |          | as the SLVT check counts it            |                                |
|       | counted.                                     |          | (specification 13.8).                  |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+

The review found that the port budget arithmetic, the loop sum, the
crossings' settling in both directions, the sector interval, the outline
and macro areas, the band's fit beside the lanes in area, the SLVT share
of the synthesized netlist and the separation of the 1.0 build held.
Clock gating, scan shift and hold at FF were found unchanged in kind by
the grade, without figures in the plan to test them.

3. Review of ECO readiness
==========================

The ECO readiness plan of release 1.2 (specification, section 14) was
reviewed before its RTL and layout work, in one independent pass that
read the requirements, the plan, the released specification, interface
manual, flow and sign-off configuration, and the sign-off command's
manual. It worked the regions, the starting utilization, the SLVT share,
power and drop with spares, the scan-shift and four-state reset
simulations and the dry run's value 0x00010201 through, and these held.

The table below lists its findings DR-26 to DR-30 and one fault that the
work showed, DR-31. The plan was fixed for each of them.

+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| ID    | Failing case                                 | Severity | Fix                                    | Covered by                     |
+=======+==============================================+==========+========================================+================================+
| DR-26 | The bench's register run expected address    | High     | The interface manual, the expected     | Bench run test=registers on    |
|       | 0x03 to read zero, its write-ignore loop     |          | map, the write-ignore loop and the     | the base (runs 021, 024) and   |
|       | expected a write there to read back zero,    |          | four-cycle bound learned REVISION      | on the ECO's patched copy,     |
|       | and its four-cycle acknowledge bound covered |          | before the RTL. The ECO's patch        | which reads 0x00010201 (runs   |
|       | only addresses up to 0x02. With REVISION the |          | changes only the expected value.       | 023, 024)                      |
|       | base reads 0x00010200 and the bench fails.   |          |                                        |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-27 | With the ECO behind a make variable, a plain | High     | make signoff of the 1.0 GHz build      | Release run of make signoff    |
|       | make signoff never applies the patch, runs   |          | signs off the base and then, for each  | from a fresh clone, with both  |
|       | the ECO script or signs off its              |          | patch in eco/, the ECO on a patched    | verdicts (run 024)             |
|       | configuration, so the design could not be    |          | copy in the same run (specification    |                                |
|       | signed off by one run.                       |          | 14.4).                                 |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-28 | Synthesis passes known constants on and      | High     | Each bit's instance, tie cells, nets   | Forced read of the eight bits  |
|       | treats tie cells as plain logic, so the      |          | and read gate are kept in synthesis    | on the placed netlist in CI    |
|       | base's 0 can fold into the read multiplexer  |          | and dont_touch in the layout. A forced | and on the final netlists of   |
|       | and leave the TIELO driving an unread net.   |          | read on a gate-level netlist shows     | the base and the ECO; seen to  |
|       | Every base check passes and the dry run      |          | each bit reaching reg_rdata            | fail on a bit tied to 0 and on |
|       | fails, with the repair needing new base      |          | (specification 14.1).                  | a gate cut from the            |
|       | layers.                                      |          |                                        | multiplexer (run 021)          |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-29 | The own floorplan and scan check failed on a | Medium   | Every spare carries the prefix spare\_ | Floorplan and scan check on    |
|       | flip-flop without scan and on a scan flop in |          | and the check leaves out exactly that  | the spared placement in CI;    |
|       | no chain, so about 70 spare flip-flops off   |          | prefix. Full scan covers every         | seen to fail on a functional   |
|       | the chains failed it in make signoff and in  |          | functional flip-flop (specification    | flop left unstitched and on a  |
|       | CI.                                          |          | 14.2).                                 | spare with another prefix      |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-30 | A dont_touch spare flip-flop stops the tree  | Medium   | Spares are LOCKED after legalisation   | Clock-tree stage of both       |
|       | builder, and the layout tool will not        |          | and left out of repair. Only           | grades with spares (runs 021,  |
|       | connect or disconnect a pin of a dont_touch  |          | combinational spares and tie cells are | 022), and the dry run's ECO    |
|       | instance, which the ECO must do to the tie   |          | dont_touch. The ECO lifts dont_touch   | stage (run 023)                |
|       | pairs and spares.                            |          | on exactly the cells that it           |                                |
|       |                                              |          | reconnects and sets it again after.    |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-31 | The placement check of CI fails on every     | Medium   | The check accepts an unclocked         | Placement check of both grades |
|       | unclocked register pin, and each spare       |          | register pin of a spare alone          | in CI, which failed on the     |
|       | flip-flop's tied clock is one, so CI failed  |          | (flow/check_place.tcl).                | first spared placement         |
|       | at global placement once spares were in.     |          |                                        |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+

4. Review of the compact derivative
===================================

The plan of the derivative of the specified block (specification, section
15) was reviewed before its layout work, in one independent pass by a
reviewer who had no part in writing it. The reviewer read the requirements
and the whole plan, with the derivative under review, worked its area,
pin, timing, power, clock, spare and build budgets through with the plan's
own figures, and showed five faults, DR-32 to DR-36. The plan first put the
derivative at 60% starting utilization and moved to 55% after DR-32. The
cell area of the lane strip was then measured on the release 1.2 layout to
size the outline.

The table below lists these findings and one fault that the work showed,
DR-37. The plan was fixed for each of them except DR-33, for which the
reason is given.

+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| ID    | Failing case                                 | Severity | Fix                                    | Covered by                     |
+=======+==============================================+==========+========================================+================================+
| DR-32 | The macro columns do not shrink and take     | High     | The outline is derived from the lane   | The derivative's placed and    |
|       | about 137 um of the core's width at any      |          | strip at 55% starting utilization, a   | routed runs (runs 026 and      |
|       | size. At 60% the core loses 23% of its area  |          | die of 191.808 x 159.840 um, 16%       | 027): strip density, global    |
|       | and the lane strip falls to about 43 x 149   |          | smaller. The strip of 49.14 x 155.52   | routing overflow and the       |
|       | um. Its cells then fill it to 62 to 71%      |          | um is filled to 51% by the base's      | shifter table against the      |
|       | before repair, clock tree, hold buffers and  |          | cells. The estimate column stands      | base's                         |
|       | spares, against 38% in the base, while the   |          | against the sector buffers' keep-out   |                                |
|       | rest of the core empties. The placer would   |          | and the syndrome rows are fenced as a  |                                |
|       | push lanes past the estimate column, as in   |          | band through the strip (specification  |                                |
|       | the 212 um shifter wires of release 1.0.     |          | 15.2, 15.3 and 15.5).                  |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-33 | The requirements fix 46% starting            | High as  | None. fec_decoder keeps its 46%        | The release run of make        |
|       | utilization at RTL freeze and let no target  | raised   | outline, its locked die-area goal and  | signoff for fec_decoder (run   |
|       | be relaxed, and the derivative starts at     |          | its signed-off layout, which make      | 028), whose outline goal is    |
|       | 55%.                                         |          | signoff rebuilds byte for byte. The    | unchanged                      |
|       |                                              |          | derivative is a second hard macro      |                                |
|       |                                              |          | beside it, held to every other target  |                                |
|       |                                              |          | by the same locked limits, with its    |                                |
|       |                                              |          | die-area goal in its own               |                                |
|       |                                              |          | configuration. The documents call it a |                                |
|       |                                              |          | derivative of the specified block      |                                |
|       |                                              |          | (specification 15.1 and 15.2).         |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-34 | The plan scaled the drop by the strap count, | Medium   | The drop is estimated by current       | The derivative's sign-off drop |
|       | 19 to 17 straps of each rail, but the drop   |          | density, and the strap pitch over the  | check (run 027)                |
|       | follows the current density. The same power  |          | strip is tightened only if the         |                                |
|       | in 84% of the core and the lanes' current in |          | measured drop needs it, since each     |                                |
|       | 75% of their area raise the density over the |          | strap there takes shifter tracks       |                                |
|       | lanes by about a third, so the base's 1.17%  |          | (specification 15.6).                  |                                |
|       | becomes about 1.6%, and 2.1% at a bound of   |          |                                        |                                |
|       | 1.8 times. Both are within 3%.               |          |                                        |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-35 | With the derivative signed off by a command  | Medium   | make signoff keeps its meaning for the | The release runs of all three  |
|       | of its own, a plain make signoff can pass    |          | specified block and its ECO. A miss of | builds (runs 028, 029 and 030) |
|       | while the derivative misses a target, and    |          | any build stands in signoff/pending    |                                |
|       | the miss need not reach the pending list.    |          | under its configuration's name, the    |                                |
|       |                                              |          | README gives each build's verdict, and |                                |
|       |                                              |          | each build has its own release run     |                                |
|       |                                              |          | from a fresh clone (specification      |                                |
|       |                                              |          | 15.8).                                 |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-36 | Spans centred as before put the centre of    | Low      | Pins keep their rules relative to the  | The floorplan check of pin     |
|       | the 71 m_axis pins at about 74 um on the     |          | macros, and the m_axis group starts at | sides and positions, seen to   |
|       | shorter east edge. That is beside the        |          | the sector buffers' keep-out and stays | fail on the base's placed DEF  |
|       | sector-buffer pair, which reaches 86 um with |          | within 10 um north of it               | checked as the derivative (on  |
|       | its keep-out, rather than north of it, so    |          | (specification 15.3).                  | outline, utilization and       |
|       | the port registers stand 12 um across the    |          |                                        | estimate-column gap), and the  |
|       | keep-out.                                    |          |                                        | m_axis port paths in the       |
|       |                                              |          |                                        | derivative's sign-off (run     |
|       |                                              |          |                                        | 027)                           |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
| DR-37 | With the estimate column against the sector  | Low      | The spare step counts a cell over a    | The derivative's placement     |
|       | buffers' keep-out, global placement left a   |          | macro or its keep-out at the nearest   | (run 026), and the spare       |
|       | cell of the sector writer over u_sector_buf0 |          | point outside every keep-out, where    | placement of the 1.0 GHz base, |
|       | at (113.8, 55.7 um). The spare step found no |          | legalisation puts it (specification    | which the rebuild of run 028   |
|       | place for a cluster within its 25 um reach   |          | 15.7).                                 | repeats byte for byte          |
|       | and stopped (FLW-0875) in the first          |          |                                        |                                |
|       | placement of the derivative.                 |          |                                        |                                |
+-------+----------------------------------------------+----------+----------------------------------------+--------------------------------+
