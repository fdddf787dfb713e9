.. ------------------------------------------------------------------
.. 014_grade_first_timing.rst
.. The 1.0 layout timed with the 1.2 GHz constraints
.. ------------------------------------------------------------------

==================================================
Run 014: The 1.0 Layout at the 1.2 GHz Constraints
==================================================

1. Run
======

The first run of the 1.2 GHz grade timed the routed 1.0 layout, rebuilt
byte for byte (``6_final.def`` MD5 ``5604edf4335a85c4fbfa0f55a2b619aa``),
with the grade's functional constraints, in sign-off's timing group and an
output folder of its own::

    signoff run signoff/fec_decoder-1g2.toml -D layout=build/flow --only timing \
        --out build/signoff/run014_1g0_layout

The constraints were those of commit ``cf8bfa6``: ``clk`` at 0.8333 ns,
the port budgets of 1.0 and the crossings bounded at 0.8333 ns. The layout
was repaired to 1.0 ns only, so its misses are upper bounds for the grade.

2. Result
=========

The run ended in SIGNOFF FAIL on the slack check alone, with the other
seven checks of the group passing::

    FAIL  slack        34 of 36 items passed, 276 s
        fail setup/func/SS: -0.094038 ns (at least 0), u_config_regs.u_counter_bank.codewords[0]$_DFF_P_/QN
             to u_config_regs.u_counter_bank.codewords[31]$_DFF_P_/D; 1018 of 14080 endpoints miss, by 35.85 ns in all
        fail output_setup/func/SS: -0.004581 ns (at least 0), u_rx_packer.rx_ready$_DFF_P_/QN to rx_ready;
             1 of 384 endpoints miss, by 0.004581 ns in all

Hold (+9.1 ps at FF), shift mode, clock skew (22.7 ps), port skew
(8.3 ps) and clock slew (32.3 ps) are those of run 011, since the period
moves none of them. The crossing paths meet the bound of 0.8333 ns, the
closest (``count_select`` into ``count_value``) by 164 ps.

``scripts/path_classes.py`` sorts the failing endpoints of
``timing/func/SS/sta.tsv`` into the classes below.

=========================  =========  =========  ==========
Class                      Worst, ps  Endpoints  TNS, ps
=========================  =========  =========  ==========
Counter bank                   -94.0         10      -403.4
RS solver                      -92.1        151    -4,597.4
Lane decision (cycle B)        -80.3        179    -7,374.9
Backward shift (cycle C)       -70.1        546   -20,891.5
RS accumulator                 -66.5         41      -735.3
ldpc_ctrl into rows            -61.9         20      -877.9
ldpc_ctrl into lanes           -59.5         22      -514.2
m_axis_tready into drain       -35.7          2       -52.2
Forward shift (cycle A)        -35.2         26      -218.8
rx_valid into packer           -23.9         14       -98.8
Decoder control                -22.7          7       -87.9
rx_ready                        -4.6          1        -4.6
=========================  =========  =========  ==========

No path through a macro fails. Every class is logic of the 1.0 synthesis,
which was sized for 1.0 ns, so the plan (specification, section 13)
closes them first by synthesis at the grade's clock.
