.. ------------------------------------------------------------------
.. 022_grade_spared.rst
.. Sign-off of the 1.2 GHz grade with revision bits and spares
.. ------------------------------------------------------------------

=========================================================
Run 022: Sign-off of the 1.2 GHz Grade with Spare Cells
=========================================================

1. Run
======

The 1.2 GHz grade was laid out again from the same commits as run 021,
with the syndrome band, the revision tie pairs and 84 spare clusters, 23
of them in the band, at twelve threads. Its ECO round found nothing to
repair::

    ECO before: setup 12.7 ps, hold 9.5 ps, shift hold 9.5 ps, 0 slew and 0 load misses
    ECO: nothing to repair

so ``7_eco.def`` (MD5 ``dd4d769058b4753a3832d927fb7bc586``) is the routed
database with fresh parasitics. The scan-enable slew that run 016 had to
mend did not recur on this placement. The whole sign-off ran with
``--record``, with ``control_latency`` as an extra bench run at
0.8333 ns::

    signoff run signoff/fec_decoder-1g2.toml --record

It ended in SIGNOFF PASS::

    PASS  design       14 of 14 items passed, 83 s
    PASS  slack        36 of 36 items passed, 592 s
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS fec_decoder-1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``control_latency`` run passed at 0.8333 ns, so the CONTROL latency
bound of 64 cycles is now checked at the grade's clock.

2. Figures
==========

The table compares run 022 with the grade of release 1.1 (run 018).

==============================  ===============  ===============
Figure                          Run 018          Run 022
==============================  ===============  ===============
Setup slack, func SS            +29.3 ps         +22.7 ps
Hold slack, FF                  +7.8 ps          +9.2 ps
Clock skew                      30.2 ps          29.0 ps
Port skew                       17.5 ps          9.2 ps
Clock slew                      34.0 ps          33.4 ps
Insertion delay, clk, SS / FF   232.7 / 136.6    227.0 / 135.3 ps
Insertion, cfg_clk, SS / FF     69.5 / 38.7      71.2 / 39.4 ps
Cells, synthesized and placed   46,690, 54,375   46,466, 54,817
Standard-cell area              7,382 um2        7,443 um2
Wire length                     521,930 um       533,157 um
Power at TT                     98.7 mW          98.4 mW
Static IR drop                  1.36%            1.35%
Coverage, lines and branches    100%, 99.7%      100%, 99.7%
Mutants, all and control        27/30, 19/20     26/30, 19/20
==============================  ===============  ===============

The 1,176 spare cells add 151.9 um2 (2.08% of the placed cell area), and
the utilization of cells and macros over the core rises from 49.48% to
49.92%. The worst cell is 18.8 um from its nearest cluster and the 95th
percentile 10.3 um. The cluster map is ``runs/022_spare_map_1g2.tsv``.
Scaled by hand for the SRAM estimates at 1.2 GHz (5.3 mW more, in
proportion to the total), the drop would read about 1.43%.

3. Worst paths
==============

The worst setup path is ``m_axis_tready`` into ``m_axis_tid[0]`` of the
sector drain, +22.7 ps, an input whose budget leaves 0.353 ns inside the
block at this clock and which passes a few gates before its register
(specification, section 13.3). The lane decision of lane 18 (cycle B)
follows at +23.3 ps. The worst hold paths are scan hops between stage-2
registers of the pass-through at FF, +9.2 ps in both modes.

The setup margin is 6.6 ps below run 018's. The placement differs, since
the spares and the tie pairs change the netlist, and the flow's slack was
+12.7 ps after routing against +29.1 ps in a build of the 1.1 netlist at
four threads, which the spares alone took to +11.1 ps. It was not
repaired further, because every check passes.

The shifter path table is ``runs/022_shifter_paths_1g2.tsv``. Its longest
shifter wire is 253 um (row 2, forward) and the worst shifter slack
+43.0 ps (row 2, backward), against 239 um and the band's run 018. The own
checks passed as in run 021, with 84 spare flip-flops left out of the
chains and an SLVT share of 2.61%, and the view check agreed with
sign-off within 0.5 ps in every mode and corner.
