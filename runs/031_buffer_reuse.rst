.. ------------------------------------------------------------------
.. 031_buffer_reuse.rst
.. Sector buffer reuse timeline measured in simulation
.. ------------------------------------------------------------------

==================================================
Run 031: Sector Buffer Reuse at the Pass Limit
==================================================

1. Run
======

The timeline of specification section 7.4 gave solving done at
``E + 2,764`` as 419 + 130 x 18, which is 2,759, and the buffer and
register-file margins and the sink's allowance followed from it. The
timeline was therefore measured on the RTL of commit 6cc1647 (the frozen
RTL with the ``REVISION`` register). The testbench's ``test=workload`` case
ran under Verilator 5.046, the simulator that sign-off's bench check uses,
with a monitor module bound into the testbench. The monitor printed the
cycle of each event below, sampled at the falling edge of ``clk``, and could
force ``m_axis_tready`` low for ``N`` cycles from ``sector_solved`` of
every sector. The four kit cells that the RTL instantiates (two tie cells,
``AND2x2`` and ``ICGx1``) were given behavioural models for this run.
Monitor and models were scratch files and are not part of the repository.

2. Timeline
===========

The table below gives the cycles of sector 0 (``E`` is cycle 3,950 of the
run). The phase column comes from seven more runs in which ``rst_n`` was
held one to seven cycles longer, which moves the accumulator's rotation of
four cycles against the decoder's schedule.

=====================================  ======================================  ===========  ==========================
Event                                  Signal                                  Cycle        Over the four phases
=====================================  ======================================  ===========  ==========================
Last slot of codeword 7                ``u_ldpc_ctrl.issue_end``               E
Read-out starts                        ``u_sector_writer.start``               E + 6
Bank released, flag set copied         ``u_sector_writer.handoff``             E + 31
First and last accumulator step        ``u_rs_accumulator.issue``              E + 34, 417  34 to 35, 416 to 417
Codeword 7 accumulated                 ``sector_accumulated``                  E + 420      419 to 420
Solver's first period                  ``running``, period 0, cycle 0          E + 426      424 to 427
Solving done                           ``sector_solved``                       E + 2,766    2,764 to 2,767
First beat offered                     ``m_axis_tvalid``                       E + 2,770
Drain done                             ``sector_drained``                      E + 3,281    3,279 to 3,282
Sector s + 2 read-out starts           ``u_sector_writer.start``, codeword 0   E + 3,894    3,894
Sector s + 2 takes the slot            ``u_rs_accumulator.accept``             E + 3,919
=====================================  ======================================  ===========  ==========================

Solving starts six cycles after ``sector_accumulated``, not four. The
solver is busy from the next cycle, reads its first word in its own cycle
of the register files' rotation (``E + 423`` here, one to four cycles after
``sector_accumulated``), and starts its first period three cycles after the
read.

3. Sink hold
============

The table below gives the forced hold ``N`` from ``sector_solved``, the
cycles in which ``m_axis_tvalid`` was high and ``m_axis_tready`` low (three
fewer, since the first beat is offered four cycles after
``sector_solved``), and what followed.

=====  ===========  ==============  ================  ==========  =======================================
N      Held cycles  Drain done      Sector s + 2      rx_ready    Bench
=====  ===========  ==============  ================  ==========  =======================================
614    611          E + 3,892       E + 3,894         high        PASS
615    612          E + 3,893       E + 3,894         high        PASS
616    613          E + 3,894       E + 3,895         falls       FAIL, sector interval 3,580 cycles
617    614          E + 3,895       E + 3,896         falls       FAIL
=====  ===========  ==============  ================  ==========  =======================================

Holds of 0, 600, 611, 612 and 613 cycles also passed, and 700 and 1,000
failed. With the read-out one cycle late the sector writer missed the 24
free cycles of the estimate read port. It handed codeword 0 on at
``E + 4,323`` instead of ``E + 3,919``, and the decoder started its next
codeword at ``E + 4,325`` instead of ``E + 4,320``::

    P 7844 drained
    P 7845 wr_start cw 0 buf 0
    P 8273 handoff
    P 8275 dec_start bank 0
    ERROR cycle 25393 time 25393403: sector interval 3580 cycles, above 3456

4. Result
=========

Specification section 7.4 now gives the measured rows with their
derivations, the phase range, a buffer margin of 612 cycles (611 to 614)
and a register-file margin of 1,153 cycles (1,152 to 1,155) in place of 615
and 1,155, and a sink allowance of 611 cycles in all during a drain, which
is 612 in this run. No RTL or test changed. The bench's own runs do not
measure the timeline or the allowance.
