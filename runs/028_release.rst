.. ------------------------------------------------------------------
.. 028_release.rst
.. Release runs of 1.3 from a fresh clone
.. ------------------------------------------------------------------

====================================
Runs 028 to 030: Release Runs of 1.3
====================================

1. Runs
=======

The release commit ``1ed2b68`` was cloned into three folders of their
own outside the project, each with an empty build folder, and each build
was run with an empty home folder and a bare path::

    env -i HOME=$EMPTY PATH=/usr/local/bin:/usr/bin:/bin make signoff                # run 028, 1.0 GHz and its ECO
    env -i HOME=$EMPTY PATH=/usr/local/bin:/usr/bin:/bin make signoff GRADE=1g2      # run 029, 1.2 GHz
    env -i HOME=$EMPTY PATH=/usr/local/bin:/usr/bin:/bin make signoff GRADE=compact  # run 030, compact derivative

Runs 028 and 030 ran side by side, and run 029 started when run 030
ended, each at the twelve threads that the Makefile pins, so their times
are longer than a run alone. None of the clones had the specification's
lock folder beside it, so sign-off's lock check was not applicable
there. It passes in the project's own checkout. Continuous integration
ran alone on the same commit before them.

2. Run 028, 1.0 GHz base and metal ECO
======================================

The flow rebuilt the base of run 021 byte for byte (``6_final.def`` MD5
``06e597dcb0ac56f292c8126585851c87``) with the scripts that release 1.3
changed, and its sign-off ended in SIGNOFF PASS with the record of run
021 met::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fec_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks passed (four-state reset on the RTL and the routed
netlist, scan shift through 16 chains of 6,295 flip-flops, the forced
read 0x00010200, SLVT 2.06%, spare cells with 81 clusters, 2.03% and
worst 20.1 um, floorplan, pin and scan targets), and the view check
passed within 0.1 ps of sign-off.

In the same make run the ECO ``metal1`` was applied to a patched copy,
synthesized and run on the base database. Its stage logged the same
change as run 023::

    ECO: u_config_regs.g_metal\[0\].u_metal_bit.u_read/A from _008032_ to _018713_
    ECO: other nets with new wiring: 0
    ECO: layer V1       2 shapes removed,     2 added, on 2 nets
    ECO: layer M2       1 shapes removed,     1 added, on 2 nets

and its DEF equals run 023's (MD5 ``cefb0e1ab7d2f9cb735865a83b828d24``).
Its sign-off ended in SIGNOFF PASS with the frozen check, its goals and
the record of run 023 met, ``make views-eco-metal1`` wrote its GDS, DEF,
netlist and parasitics to ``build/eco/metal1/views``, and the forced read
of its netlist gave the patched value::

    PASS  frozen       14 of 14 items passed, 476 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fec_decoder-metal1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS metal read: 8 bits of 6_final.v, REVISION 00010201

The whole make run, base and ECO, ended with exit 0 after 64 min 24 s.

3. Run 029, 1.2 GHz base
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
18.8 um, floorplan, scan and band targets), and so did the view check,
within 0.5 ps of sign-off. The run ended with exit 0 after 36 min 17 s.

4. Run 030, compact derivative
==============================

The flow rebuilt the derivative of run 027 byte for byte (``6_final.def``
MD5 ``883ab12814da5cd383ed18b6414dbfd4``), on the 1.0 GHz build's
synthesized netlist that it made in the same run, and sign-off ended in
SIGNOFF PASS with the record of run 027 met::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fec_decoder-compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks passed (four-state reset on the RTL and the routed
netlist, scan shift through 16 chains, the forced read 0x00010200, SLVT
2.80%, spare cells, the floorplan check with the derivative's outline),
and so did the view check, within 0.1 ps of sign-off. The run ended with
exit 0 after 36 min 58 s.

5. Continuous integration
=========================

``.ci/run`` passed with exit 0 in 16 min 51 s, alone on the machine, from
a fresh clone of ``1ed2b68`` with an empty home folder and a bare path. It
now takes the compact derivative through placement as well, which added
about 5 minutes to the 11 min 19 s of release 1.2.
