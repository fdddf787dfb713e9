.. ------------------------------------------------------------------
.. 016_grade_layout.rst
.. First routed layout of the 1.2 GHz grade and its sign-off
.. ------------------------------------------------------------------

=================================================
Run 016: First Routed Layout of the 1.2 GHz Grade
=================================================

1. Run
======

The grade was built to GDS at twelve threads with the settings of commit
``29bf9ce`` and signed off on its routed ``6_final`` database::

    make final GRADE=1g2                  # 4 min 49 s
    signoff run signoff/fec_decoder-1g2.toml

The flow's own figures after the clock tree were +24.9 ps of setup and
+10.0 ps of hold, and +29.1 ps of setup at the final report. Global
routing left eight gcell edges over their adjusted capacity, each with
free tracks, and detailed routing ended clean.

The sign-off run was stopped after its LVS check, when its make was ended
to move the views to the ECO stage of section 3. The checks that had run
by then are listed below. DRC, IR drop, power, clocks, gate-level
simulation, mutants, goals and the record had not run.

2. Result
=========

Every check that ran passed but the electrical one::

    PASS  bench        16 of 16 items passed, 198 s
    PASS  crossings    8 of 8 items passed, 246 s
    FAIL  electrical   11 of 13 items passed, 325 s
        fail slew/func/SS: 16 pins over; worst g_lane[1].u_lane.u_clock_gate.u_cell/SE 0.356 ns
             (at most 0.32), rebuffer1045/A 0.3558 ns (at most 0.32)
        fail slew/shift/SS: 16 pins over; ...
    PASS  slack        36 of 36 items passed, 333 s
    PASS  lvs          7 of 7 items passed, 524 s

The worst slacks of the run's timing tables are listed below, in ps.

=====  ====  ======  =====
Mode   Cnr   Setup   Hold
=====  ====  ======  =====
func   SS    +27.3   +30.1
func   FF    +144.1  +7.8
shift  SS    +415.3  +30.1
shift  FF    +709.1  +7.8
=====  ====  ======  =====

``scripts/path_classes.py`` gives the worst functional setup at SS by
class: pass-through +27.3 ps, ``m_axis_tready`` into the drain +35.5,
lane decision (B) +36.8, RS solver +37.9, ``ldpc_ctrl`` into rows +45.9,
``rx_valid`` into the packer +56.2, backward shift (C) +60.0, RS
accumulator +67.9, counter bank +73.0 and forward shift (A) +81.2. Every
class of run 014 closes on this layout, the loop by synthesis at the
grade's clock and the band, with no skew applied.

3. Diagnosis and fix
====================

The sixteen pins are the scan-enable subtree of the lane clock gates
behind ``rebuffer1045``, a buffer that timing repair placed. The flow
holds ``scan_en`` by case analysis in both modes, so its timer checks no
limit on that net, and ``flow/cts.tcl`` counts the misses with the test
inputs free only at the placement estimate, where it found none. Routed,
the net is slower than the estimate. Sign-off checks every net, under
case analysis too.

The fix is a scripted ECO round on the routed database (``flow/eco.tcl``),
which is now the grade's last stage (``7_eco``). It frees the test inputs,
repairs the design rules and times again with a fresh extraction, so that
a clean build repeats it without a sign-off run before it. The first round
used the flow's hold margin of 10 ps and put 517 hold buffers on the 9
endpoints between +7.7 and +10 ps, which cost 28 ps of setup (setup
-5.0 ps by its own extraction). Those endpoints meet hold at sign-off, so
the grade's round repairs hold only where it fails (``ECO_HOLD_MARGIN``
0). That round inserted one buffer and resized one cell::

    ECO before: setup 22.8 ps, hold 7.7 ps, shift hold 7.7 ps, 16 slew and 0 load misses
    ECO after: setup 28.5 ps, hold 7.7 ps, shift hold 7.7 ps, 0 slew and 0 load misses

Run 017 signs off the ECO round's database.
