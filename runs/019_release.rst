.. ------------------------------------------------------------------
.. 019_release.rst
.. Release runs of 1.1 from a fresh clone
.. ------------------------------------------------------------------

=====================================
Runs 019 and 020: Release Runs of 1.1
=====================================

1. Runs
=======

The release commit ``98fd002`` was cloned three times into folders of
their own outside the project, each with an empty build folder, and run
with an empty home folder and a bare path, as a new user would::

    env -i HOME=$EMPTY PATH=/usr/local/bin:/usr/bin:/bin make signoff              # run 019, 1.0 GHz
    env -i HOME=$EMPTY PATH=/usr/local/bin:/usr/bin:/bin make signoff GRADE=1g2    # run 020, 1.2 GHz
    env -i HOME=$EMPTY PATH=/usr/local/bin:/usr/bin:/bin ./.ci/run                 # continuous integration

The three ran side by side on the same machine, each at the twelve
threads that the Makefile pins, so their times are longer than a run
alone. None of the clones had the specification's lock folder beside it,
so sign-off's lock check was not applicable in them. It passes in the
project's own checkout.

2. Run 019, 1.0 GHz
===================

The flow rebuilt the layout of release 1.0 byte for byte (``6_final.def``
MD5 ``5604edf4335a85c4fbfa0f55a2b619aa``, the MD5 of runs 011 to 013), and
sign-off ended in SIGNOFF PASS with every figure of the record within its
bounds::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fec_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's own checks (four-state reset on the RTL and the routed
netlist, scan shift through 16 chains and 6,295 flip-flops, SLVT 3.05%,
floorplan and scan targets) and the view check passed, the views within
2.0 ps of sign-off at SS and 9.4 ps at FF as in run 012. The run took
40 min 14 s, of which 8 min went to the layout.

3. Run 020, 1.2 GHz
===================

The flow rebuilt the grade's layout and its ECO round byte for byte
(``7_eco.def`` MD5 ``3ca2f3203fe30d58b23e4d6381b218ca``, the database that
run 018 signed off), and sign-off ended in SIGNOFF PASS with the record of
run 018 met::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fec_decoder-1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks passed (four-state reset on the RTL and the routed
netlist, scan shift through 16 chains and 6,295 flip-flops, SLVT 4.18%,
floorplan, scan and band targets), and so did the view check, within
1.4 ps of sign-off. The run took 43 min 53 s, of which 10 min went to the
layout and its ECO round.

4. Continuous integration
=========================

``.ci/run`` passed in 19 min 2 s beside the two release runs. Its 1.0
part ended about 10 min 30 s after the start and the grade's part (its
synthesis, placement, floorplan check, equivalence, early run and SLVT
share) took the rest. Run alone from a fresh clone of ``efca14b``, which
differs from the release commit only in records and one cell of the
design review, ``.ci/run`` passed with exit 0 in 12 min 3 s.
