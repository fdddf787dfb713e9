.. ------------------------------------------------------------------
.. 004_recorded_signoff.rst
.. Whole sign-off run that recorded the figures
.. ------------------------------------------------------------------

==========================================
Run 004: Recorded Whole Sign-Off
==========================================

1. Run
======

Run 003's layout was signed off again, unchanged, with ``signoff run
signoff/fec_decoder.toml --record`` (11 min 6 s). The run wrote its 15 main
figures into ``runs/signoff.csv`` and ended in SIGNOFF PASS. The figures
equal those of run 003.

::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fec_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2. Not judged
=============

Sign-off judges no antenna rule on ASAP7, which has none, and extracts no
device in LVS, since the kit has no LVS deck (the GDS's metal and vias are
traced to the cells' pins). The macros are black boxes taken as their LEF
pins. The record check compares nothing in the run that writes the file.
The next whole run from a clean checkout compares its figures with it.
