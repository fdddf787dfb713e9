.. ------------------------------------------------------------------
.. 008_release_check.rst
.. make signoff from a clean checkout of the fenced layout
.. ------------------------------------------------------------------

==============================================
Run 008: Final Sign-Off from a Clean Checkout
==============================================

1. Run
======

A fresh clone of commit ``62ccfe5``, with an empty build folder and an empty
home folder, ran ``make signoff THREADS=12`` (14 min 7 s) and exited with
status 0. It synthesized the RTL, built the layout with the pass-through
band to GDS, wrote the views, and ran the whole sign-off, the project's own
checks and the shifter report.

::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS fec_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    XCHECK PASS
    PASS scan shift: 16 chains, 6295 flip-flops
    PASS SLVT cells are 3.32% of all cells, at most 28%
    PASS floorplan and scan: 0 faults

The record check found every figure within 2% of run 007's, so this is the
signed-off layout.

2. Shifter paths
================

The shifter report of this layout is given below, in the form of run 005
(worst path into each of the 192 endpoint registers of a row and
direction, slow corner).

===  =========  =====  ===========  ==========  ==========  ==========  ==========  ==========
Row  Direction  Paths  Worst slack  Worst wire  Mean wire   Longest     Mean        Worst lane
                       (ps)         delay (ps)  delay (ps)  wire (um)   wire (um)
===  =========  =====  ===========  ==========  ==========  ==========  ==========  ==========
0    A          192    +145.5       23.7        16.8        207.1       146.2       6
0    C          192    +115.9       27.6        16.9        190.7       142.4       22
1    A          192    +149.0       21.7        12.6        173.9       120.0       13
1    C          192    +139.0       23.4        14.3        184.2       125.7       10
2    A          192    +252.9       23.2        11.9        166.9       106.6       13
2    C          192    +127.0       25.6        14.0        189.5       118.0       27
===  =========  =====  ===========  ==========  ==========  ==========  ==========  ==========

Cycle C still binds in every row, now with 115.9 ps left at the slow
corner, which is also the block's worst setup slack.
