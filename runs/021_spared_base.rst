.. ------------------------------------------------------------------
.. 021_spared_base.rst
.. Sign-off of the 1.0 GHz base with revision bits and spares
.. ------------------------------------------------------------------

===========================================================
Run 021: Sign-off of the 1.0 GHz Base with Spare Cells
===========================================================

1. Run
======

The 1.0 GHz build was laid out again from the RTL with ``REVISION``
(commit ``4a895ea``), its tie pairs placed and locked under the register
port, and 81 spare clusters inserted after global placement (commit
``78c43a2``), at twelve threads. The routed DEF has MD5
``06e597dcb0ac56f292c8126585851c87``. A second build of the same commit,
which make started when a settings file changed, gave the same DEF byte
for byte. The whole sign-off ran with ``--record``::

    signoff run signoff/fec_decoder.toml --record

It ended in SIGNOFF FAIL with 27 checks passed, on the design check
alone::

    FAIL  design       13 of 14 items passed, 74 s
            fail bench/runs: 13 runs (at most 12)
    PASS  slack        36 of 36 items passed, 707 s
    PASS  ir           2 of 2 items passed, 1407 s
    SIGNOFF FAIL fec_decoder (not signed off): 27 passed; failed: design

Sign-off takes at most twelve bench runs from ``design.json``, and the
new ``control_latency`` run was the thirteenth. It is now an extra bench
run of each configuration (commit ``c6a8d15``), which the release run 024
signs off. The run recorded the figures below in ``runs/signoff.csv``.
Two further runs of the grade and the ECO, started beside this one, were
stopped by the kernel's out-of-memory killer during their mutant builds,
so no more than two sign-off runs go side by side.

2. Figures
==========

The table compares run 021 with the release 1.0 layout (run 011).

==============================  ===============  ===============
Figure                          Run 011          Run 021
==============================  ===============  ===============
Setup slack, func SS            +72.7 ps         +83.8 ps
Hold slack, FF                  +9.1 ps          +9.0 ps
Clock skew                      22.7 ps          25.0 ps
Port skew                       8.3 ps           8.5 ps
Clock slew                      32.3 ps          32.2 ps
Insertion delay, clk, SS / FF   227.6 / 134.2    226.0 / 133.2 ps
Cells, synthesized and placed   45,767, 53,574   45,794, 54,799
Standard-cell area              7,228 um2        7,364 um2
Wire length                     496,002 um       477,997 um
Power at TT                     86.1 mW          85.9 mW
Static IR drop                  1.17%            1.17%
Coverage, lines and branches    100%, 99.7%      100%, 99.7%
Mutants, all and control        27/30, 19/20     26/30, 19/20
==============================  ===============  ===============

The 1,134 spare cells add 146.4 um2 (2.03% of the placed cell area), and
the utilization of cells and macros over the core rises from 49.27% to
49.69% (``scripts/spare_report.py`` on the routed DEF). The worst cell is
20.1 um from its nearest cluster and the 95th percentile 10.6 um, within
25 um. The SLVT share of the final netlist is 2.06%. The cluster map is
``runs/021_spare_map.tsv``.

The new surviving mutant holds bit 0's address select at 1 at its read
gate, which is equivalent, because the multiplexer takes the gate only
at address 0x03 (``tb/README.rst``, section 6).

3. Worst paths
==============

The worst setup path is the decision of lane 7 (cycle B of the syndrome
loop), from ``g_lane[7].u_lane.estimate[0]`` to ``delta[3]``, at
+83.8 ps, through the vote's compare and the delta's OA332 gates. The
lanes of 7 and 29 hold the ten worst endpoints. The worst hold path is
the register-port input ``reg_wdata[8]`` into ``overflow_pin`` at FF,
+9.0 ps, at the flow's hold margin.

4. Own checks and views
=======================

The own checks passed on the routed design: four-state reset on RTL and
netlist, scan shift through 16 chains of 6,295 flip-flops with the 81
spare flip-flops left out by prefix, the forced read of the eight
revision bits (0x00010200, each bit flipping alone), SLVT 2.06% and the
floorplan and scan targets.

The first view check failed on func SS setup::

    views: func  SS setup worst slack    68.5 ps, sign-off    83.8 ps, difference  15.2 ps of 15
    FAIL views: func SS: setup differs from sign-off's by 15.2 ps, more than 15

Both timers report the same lane path. The layout tool's delay
calculation adds about 5 ps to a gate whose inputs carry one signal, as
if they switched together (AO33x2 67.4 ps against sign-off's 62.4 ps),
which sign-off does not do. The views, the view check and the shifter
table now set the layout tool's timer to time each input alone
(``tools/signoff_timer.tcl``). The check then agreed within 0.6 ps in
every mode and corner::

    views: func  SS setup worst slack    83.7 ps, sign-off    83.8 ps, difference   0.1 ps of 15
    views: func  FF setup worst slack   308.3 ps, sign-off   308.9 ps, difference   0.6 ps of 15

The 9.4 ps by which release 1.0's views read the port paths at FF below
sign-off had the same cause.

The shifter path table of the routed layout (``make views``) is
``runs/021_shifter_paths.tsv``. Its longest shifter wire is 198 um and the
worst shifter slack +112.1 ps (row 2, backward), against 212 um in
release 1.0.

5. New checks seen to fail
==========================

Each check that release 1.2 adds was run on bad inputs before it was
trusted. The inputs were copies of the development builds of this
release (the tie-pair base without spares for the forced read, the 1.1
netlists with spares for the spare checks).

==============================  =====================================================================
Check                           Bad input and what it printed
==============================  =====================================================================
Forced read of the revision     Bit 3's read gate input tied to 1'b0 ("7 of 8 bits can be forced,
bits (``make metal-read``)      nothing simulated"). Bit 3's gate output cut from the multiplexer
                                ("flips nothing"). Bits 2 and 3 swapped at the multiplexer ("bit 2
                                flips 3"). A wrong expected value, a missing netlist and a
                                simulator time-out.
Spare report                    A cluster without its XOR2 ("cluster 040 lacks xor2"), 10 clusters
(``scripts/spare_report.py``)   deleted (worst distance 53.6 um), 50 deleted (share 0.87%), a spare
                                moved into a fence without its group, no spares, a cut DEF (exit 2).
Floorplan and scan check        A functional flop's scan input cut (362 flops in no chain), the
                                spare prefix removed from the settings (83 flip-flops without
                                scan), a spare renamed out of its prefix (one flop without scan).
Placement check                 Failed on the first spared placement on the spare flip-flops' tied
                                clock pins (DR-31), before it learned the spare prefix.
Metal ECO stage                 Held layers limited to M3 ("held layers changed: V3, M4"), a
                                blocked pin ("routing violations left"), a patch that does not
                                apply.
Bench, registers run            The release 1.1 RTL (0x03 reads 0), the METAL 1 RTL with the base
                                bench, 0x03 answered through the slow counter path, a writable
                                REVISION.
Bench, control_latency run      Starts placed at 10 cycles, and a crossing slowed past 64 cycles.
==============================  =====================================================================
