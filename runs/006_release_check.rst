.. ------------------------------------------------------------------
.. 006_release_check.rst
.. make signoff from a clean checkout
.. ------------------------------------------------------------------

=========================================
Run 006: Sign-Off from a Clean Checkout
=========================================

1. Run
======

A fresh clone of commit ``da7769f``, with an empty build folder and an empty
home folder, ran ``make signoff THREADS=12`` (15 min 47 s). It synthesized
the RTL, built the layout to GDS, wrote the views, ran the whole sign-off,
the project's own checks and the shifter report, and exited with status 0.

::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS fec_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    XCHECK PASS
    PASS scan shift: 16 chains, 6295 flip-flops
    PASS SLVT cells are 3.00% of all cells, at most 28%
    PASS floorplan and scan: 0 faults

2. Repeatability
================

The record check found every figure within 2% of ``runs/signoff.csv``, and
the shifter report equalled run 005's to the last digit, so the layout
rebuilds the same from the committed files at twelve threads. The flow was
not rebuilt at another thread count for this run.
