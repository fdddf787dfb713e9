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
