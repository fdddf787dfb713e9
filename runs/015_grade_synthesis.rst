.. ------------------------------------------------------------------
.. 015_grade_synthesis.rst
.. Synthesis of the 1.2 GHz grade and the loop before layout
.. ------------------------------------------------------------------

=====================================================
Run 015: Grade Synthesis and the Loop Before Layout
=====================================================

1. Runs
=======

The frozen RTL was synthesized with the grade's functional constraints
(``clk`` at 0.8333 ns), and the syndrome loop was timed on that netlist
and on two placements of the band::

    make build/flow_1g2/synth/fec_decoder.v GRADE=1g2
    signoff run signoff/fec_decoder-1g2.toml --early build/flow_1g2/synth/fec_decoder.v \
        --out build/signoff/early_1g2_synth
    make loop-slack LOOP_STAGE=synth GRADE=1g2
    make place GRADE=1g2 && make loop-slack LOOP_STAGE=place GRADE=1g2
    make early GRADE=1g2

The first placement (commit ``c2c7b28``) fenced the band across the whole
lane array at 50% fill. The second (commit ``29bf9ce``, after the review)
keeps a 5.4 um channel in front of the macro pins on both sides, at 55%
fill. The same loop script timed the 1.0 placement with the grade's
constraints for comparison.

2. Synthesis
============

Synthesis reports the clock met by its own estimate of the layout::

    [FLOW-040] 46699 cells, 6295 of them registers, area 15961.7; the clock of 833 ps
               is met with 0 ps to spare, by an estimate of the layout

The netlist has 921 more cells than that of the 1.0 build, and its starting
utilization in the frozen outline is 46.31% (45.96% for 1.0). The table
below gives the threshold voltages of both netlists, counted by
``scripts/slvt_share.py``.

=================================  ======  ======  ======
Netlist                            RVT     LVT     SLVT
=================================  ======  ======  ======
1.0 synthesis                      95.2%   3.7%    1.0%
Grade synthesis                    78.0%   13.9%   8.1%
Grade placement, second band       74.0%   21.8%   4.2%
=================================  ======  ======  ======

The scan swap after the floorplan maps the SLVT flip-flops of synthesis to
LVT scan flip-flops, so the placed share is lower than the synthesized one.

3. Early runs
=============

The early run on the synthesized netlist passed the lock, SDC and
constraint checks. Its exceptions check failed the four scan-port
exceptions as matching no path, since the scan ports drive nothing and are
tied until the chains are stitched. 'signoff help early' says that this is
not judged while the chains are unstitched, so the item is listed in
``signoff/pending`` as a tool item, and the early run on the stitched
placement stands in for it. That run passed every check it makes::

    PASS  placement    2 of 2 items passed, 18 s
    PASS  exceptions   3 of 3 items passed, 179 s
    PASS  constrained  19 of 19 items passed, 179 s
    PASS  sdc          23 of 23 items passed, 180 s

4. Syndrome loop
================

The worst slack of each loop cycle over the 32 lanes is listed below, in
ps. The netlist is timed with ideal clocks and no wires, a placement with
ideal clocks and the placement estimate of its wires, before any repair.

=======================================  ======  ======  ======
Design                                   A       B       C
=======================================  ======  ======  ======
1.0 placement at 0.8333 ns               -47.5   -179.4  -69.5
Grade synthesis                          +227.8  +71.1   +197.2
Grade, band across the lane array        +8.4    +31.4   +30.3
Grade, band with pin channels            +30.2   +22.7   +39.0
=======================================  ======  ======  ======

Synthesis at the grade's clock gains about 210 ps on B, which the 1.0
synthesis had sized for 1.0 ns. The band with pin channels is narrower and
taller (49.35 x 72.9 um against 60.15 x 65.9 um), which moved the
placer's lanes and gave A 21.8 ps more and B 8.7 ps less. Every cycle of
every lane closes at placement, so the grade went on to layout.

5. Floorplan check
==================

The band option of ``scripts/check_floorplan.py`` passed on the second
placement (band x 42.970 to 92.324 um, y 50.760 to 123.660 um, 15,330
cells inside). It failed on the 1.0 placement, which has no band, and on
the first placement, whose band has no pin channels::

    FAIL syndrome_band spans x 37.570 to 97.724 um, not the lane array between
         the macros' keep-outs and pin channels
