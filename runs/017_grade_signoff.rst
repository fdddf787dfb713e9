.. ------------------------------------------------------------------
.. 017_grade_signoff.rst
.. Sign-off of the 1.2 GHz grade after its ECO round
.. ------------------------------------------------------------------

===================================================
Runs 017 and 018: Sign-off of the 1.2 GHz Grade
===================================================

1. Runs
=======

Both runs signed off the ECO round's database (``7_eco``) of the grade,
built at twelve threads from commit ``80a3bbe`` (run 016, section 3)::

    signoff run signoff/fec_decoder-1g2.toml --record

Run 017 ended in SIGNOFF FAIL with 26 checks passed, because the power
and IR checks could not start::

    ERROR power        0 of 1 items passed, 225 s
        error run: power.workload is plusargs, or one of the bench's runs: test=workload, ...

The configuration named the grade's workload by the run name of its extra
bench run, which the power check does not look up. It now names the
bench's workload run with the period argument added (``test=workload
+period_ns=0.8333``), and the bench takes the first period argument it is
given. Run 018, on the same database, ended in SIGNOFF PASS with 28 checks
passed and recorded the grade's figures in ``runs/signoff.csv`` under
``fec_decoder-1g2``::

    PASS  slack        36 of 36 items passed, 319 s
    PASS  power        4 of 4 items passed, 782 s
    PASS  ir           2 of 2 items passed, 1084 s
    PASS  drc          3 of 3 items passed, 1140 s
    PASS  mutants      2 of 2 items passed, 1150 s
    PASS  clocks       16 of 16 items passed, 1172 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS fec_decoder-1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2. Figures
==========

The table below gives the main figures of run 018 beside those of the
1.0 build (run 011).

==============================  ==============  ==============
Figure                          1.0 (run 011)   1.2 (run 018)
==============================  ==============  ==============
Clock period, clk               1.0 ns          0.8333 ns
Setup slack, func SS            +72.7 ps        +29.3 ps
Hold slack, FF                  +9.1 ps         +7.8 ps
Clock skew                      22.7 ps         30.2 ps
Port skew                       8.3 ps          17.5 ps
Clock slew                      32.3 ps         34.0 ps
Insertion delay, clk, SS        227.6 ps        232.7 ps
Cells, synthesized and placed   45,767, 53,574  46,690, 54,375
Standard-cell area              7,228 um2       7,382 um2
Wire length                     496,002 um      521,930 um
Power at TT                     86.1 mW         98.7 mW
Static IR drop                  1.17%           1.36%
SLVT share, final netlist       3.05%           4.18%
Coverage, lines and branches    100%, 99.7%     100%, 99.7%
Mutants, all and control        27/30, 19/20    27/30, 19/20
Sector interval                 3,456 cycles    3,456 cycles
==============================  ==============  ==============

The power of run 018 splits into 73.6 mW for the macros (their Liberty
views at the workload's activity at 0.8333 ns, plus the 26.5 mW of the
locked estimates), 4.9 mW of clock network, 10.2 mW of sequential and
9.9 mW of combinational cells. Scaled by hand for the estimates at
1.2 GHz (31.8 mW, 5.3 mW more) in proportion to the total, the drop
would read about 1.43%, within 3% (specification, section 13.9).

3. Worst paths
==============

The worst setup path runs from ``wp_in_data[9]`` into stage 1 of the
pass-through, through the input buffer and three hold buffers that the
zero minimum input delay needs at FF, with the stage's gated clock
arriving 42.7 ps after the mean::

    Startpoint: wp_in_data[9] (input port clocked by clk)
    Endpoint: u_write_passthrough.north_data[9]$_DFF_P_
          0.5500    0.7996 v input external delay
          0.0428    0.8502 v input649/Y (BUFx4_ASAP7_75t_R)
          0.0411    0.8914 v hold7526/Y (BUFx4_ASAP7_75t_R)
          0.0415    0.9328 v hold7527/Y (BUFx4_ASAP7_75t_R)
          0.0312    0.9640 v hold8950/Y (BUFx2_ASAP7_75t_R)
                    1.0427 ^ u_write_passthrough.north_data[9]$_DFF_P_/CLK
                    0.0293   slack (MET)

The worst hold (+7.8 ps, FF, both modes) is a direct scan hop between two
stage-2 registers of the pass-through (``wp_out_data[218]`` into the scan
input of ``wp_out_data[193]``).

The worst functional setup at SS by class, from ``scripts/path_classes.py``,
is listed below in ps.

==========================  =====  ==========================  =====
Class                       Slack  Class                       Slack
==========================  =====  ==========================  =====
Pass-through                +29.3  Backward shift (cycle C)    +60.0
Lane decision (cycle B)     +36.8  RS accumulator              +67.9
m_axis_tready into drain    +37.5  Counter bank                +73.0
RS solver                   +37.9  Forward shift (cycle A)     +81.2
ldpc_ctrl into rows         +45.9  Decoder control             +87.0
rx_valid into packer        +58.2  ldpc_ctrl into lanes        +93.1
==========================  =====  ==========================  =====

``make loop-slack GRADE=1g2`` times the loop per lane with the sign-off
parasitics and propagated clocks: the worst lanes leave +81.3 ps in A,
+36.4 ps in B and +59.7 ps in C, and the smallest sum of one lane's three
cycles is +197.1 ps. No skew was applied to the loop's registers.

The hand-off's shifter table of the grade is copied to
``runs/017_shifter_paths_1g2.tsv`` (generated, with its generator named in
its first line). Its paths are not shorter than those of the 1.0 layout
(``runs/012_shifter_paths.tsv``), as the table below shows, because each
path also crosses the rotation network inside the band.

=========  ==========================  ==========================
Direction  1.0: longest, worst slack     1.2: longest, worst slack
=========  ==========================  ==========================
Forward    203.2 um, +131.5 ps         232.3 um, +81.3 ps
Backward   212.3 um, +90.8 ps          238.8 um, +59.7 ps
=========  ==========================  ==========================

The mean wire length over both directions is 148 um in 1.0 and 154 um in
the grade. The loop closes by synthesis at the grade's clock, as DR-16
expected, and not by shorter wires.

4. Layout
=========

The picture below shows the grade's routed layout with the band of
syndrome rows through the middle of the lanes.

.. image:: ../doc/images/layout_1g2.png

5. Not checked
==============

The drop was not analysed with the scaled SRAM estimates, only scaled by
hand. Sign-off's ``bench_sector_cycles`` is read from the bench runs at
1.0 ns. The workload run at 0.8333 ns, started by hand from sign-off's
bench build with the same arguments as the extra bench run, passed and
printed ``FIGURE sector_cycles 3456``.
