.. ------------------------------------------------------------------
.. 007_passthrough_band.rst
.. Pass-through stages fenced under their pins, signed off again
.. ------------------------------------------------------------------

================================================
Run 007: Pass-Through Band and Recorded Sign-Off
================================================

1. Cause
========

The floorplan check of the plan's pass-through band, added to
``scripts/check_floorplan.py``, failed on run 004's layout::

    pass-through stage 1 reaches 157.41 um from the north edge (at most 12.96)

The placer had put both register stages of the write-path bus at the
south. The whole north-to-south run then lay inside the 0.55 ns input
budget of ``wp_in``, not in the cycle between the stages that the
specification gives it (section 9.5).

2. Fix
======

``flow/passthrough_band.tcl`` puts each stage into a region of 40 rows at
its pin edge before the first placement, found from the stage's instances
and pin positions. The layout of commit ``75bbd32`` was rebuilt (``make
final views THREADS=12``) and signed off with ``--record``, which ended in
SIGNOFF PASS with 28 checks passed and renewed ``runs/signoff.csv``.

3. Before and after
===================

The table compares the recorded sign-off figures of run 004 and this run.

========================  ==========  ==========
Figure                    Run 004     Run 007
========================  ==========  ==========
setup, func, SS           +51.9 ps    +115.9 ps
setup, shift, SS          +383.2 ps   +331.8 ps
hold, func, FF            +9.7 ps     +9.1 ps
hold, shift, FF           +9.7 ps     +5.4 ps
clock latency, SS         233.6 ps    227.6 ps
clock skew                18.8 ps     21.7 ps
clock slew, TT            26.2 ps     32.4 ps
placed cells              52,386      53,586
cell area                 7,102 um2   7,220 um2
wire length               480,751 um  495,993 um
static IR drop            1.17%       1.17%
power, workload           85.96 mW    86.13 mW
========================  ==========  ==========

The stage paths, timed in a session of the project's own on the two
layouts, are given below in ps at the slow corner.

==========================  ============  ============  ===========
Path                        Setup before  Setup after   Hold after
==========================  ============  ============  ===========
``wp_in`` pins to stage 1   +102.2        +188.1        +64.2
Stage 1 to stage 2          +691.0        +453.0        +131.8
Stage 2 to ``wp_out`` pins  +246.5        +201.4        +120.3
==========================  ============  ============  ===========

The short input wires now need hold buffers, because the input budget's
minimum delay is zero: 785 on the ``wp_in`` paths against 117 before,
which account for most of the 1,200 added cells. Part of the block's setup
gain may be placement variation between two runs. The worst hold is now in
shift mode at FF (+5.4 ps), on a path outside the pass-through that this
run did not trace.
