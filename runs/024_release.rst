.. ------------------------------------------------------------------
.. 024_release.rst
.. Release runs of 1.2 from a fresh clone
.. ------------------------------------------------------------------

=====================================
Runs 024 and 025: Release Runs of 1.2
=====================================

1. Runs
=======

The release commit ``7da8431`` was cloned three times into folders of
their own outside the project, each with an empty build folder, and run
with an empty home folder and a bare path::

    env -i HOME=$EMPTY PATH=/usr/local/bin:/usr/bin:/bin make signoff              # run 024, 1.0 GHz and its ECO
    env -i HOME=$EMPTY PATH=/usr/local/bin:/usr/bin:/bin make signoff GRADE=1g2    # run 025, 1.2 GHz
    env -i HOME=$EMPTY PATH=/usr/bin:/bin sh .ci/run                               # continuous integration

The three ran side by side, each at the twelve threads that the Makefile
pins, so their times are longer than a run alone. None of the clones had
the specification's lock folder beside it, so sign-off's lock check was
not applicable there. It passes in the project's own checkout.

2. Run 024, 1.0 GHz base and metal ECO
======================================

The flow rebuilt the base of run 021 byte for byte (``6_final.def`` MD5
``06e597dcb0ac56f292c8126585851c87``), and its sign-off ended in SIGNOFF
PASS with the record of run 021 met::

    PASS  design       14 of 14 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fec_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks passed: four-state reset on the RTL and the routed
netlist, scan shift through 16 chains of 6,295 flip-flops, the forced read
of the revision bits (0x00010200), SLVT 2.06%, spare cells (81 clusters,
2.03%, worst 20.1 um) and the floorplan and scan targets. The view check
passed within 0.6 ps of sign-off. The starting utilization of the
synthesized netlist in the frozen outline was 45.97%.

In the same make run the ECO ``metal1`` was then applied to a patched
copy, synthesized and run on the base database. It moved bit 0's read
gate with the same wiring change as run 023 (one M2 shape and two V1
cuts on the two tie nets, ``6_final.def`` MD5
``cefb0e1ab7d2f9cb735865a83b828d24``, equal to run 023's), and its
sign-off ended in SIGNOFF PASS with the frozen check, its goals and the
record of run 023 met::

    PASS  bench        16 of 16 items passed, 196 s
    PASS  frozen       14 of 14 items passed, 460 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fec_decoder-metal1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS metal read: 8 bits of 6_final.v, REVISION 00010201

The bench read 0x00010201 from the patched copy, and the forced read of
the ECO's netlist expected the patched bench's value. The whole make run,
base and ECO, ended with exit 0 after 61 min 35 s.

3. Run 025, 1.2 GHz base
========================

The flow rebuilt the grade's base of run 022 byte for byte (``7_eco.def``
MD5 ``dd4d769058b4753a3832d927fb7bc586``), and sign-off ended in SIGNOFF
PASS with the record of run 022 met, the ``control_latency`` run passing
at 0.8333 ns::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fec_decoder-1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks passed (four-state reset, scan shift, forced read
0x00010200, SLVT 2.61%, spare cells with 84 clusters, 2.08% and worst
18.8 um, floorplan, scan and band targets), and so did the view check.
The run ended with exit 0 after 45 min 0 s.

4. Continuous integration
=========================

``.ci/run`` passed with exit 0 in 22 min 2 s beside the two release runs,
with the spare report and the forced read of the revision bits on both
grades' placements. Run alone on an earlier commit of the release work
(before the spare report joined it), it took 11 min 19 s.
