.. ------------------------------------------------------------------
.. 012_release.rst
.. Release run of 1.0 from a clean checkout
.. ------------------------------------------------------------------

==========================================
Run 012: Release 1.0 from a Clean Checkout
==========================================

1. Run
======

A fresh clone of commit ``5952b4b``, the release commit, with no build
folder and an empty home folder, ran the README's command with no
arguments::

    env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/tmp/emptyhome2 TMPDIR=/tmp make signoff

It exited with status 0 after 20 min 43 s. It synthesized the RTL, built
the layout to GDS at the twelve threads that the Makefile pins, ran the
whole sign-off, wrote the hand-off views from it, and ran the project's
own checks and the view check::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fec_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    XCHECK PASS
    XCHECK PASS
    PASS scan shift: 16 chains, 6295 flip-flops
    PASS SLVT cells are 3.05% of all cells, at most 28%
    PASS floorplan and scan: 0 faults
    VIEWS PASS abstract
    VIEWS PASS func SS
    VIEWS PASS func FF
    VIEWS PASS shift SS
    VIEWS PASS shift FF

The same commit passed continuous integration (``.ci/run`` in a fresh
clone with a bare ``PATH`` and an empty home folder) in 7 min 52 s.

2. Same layout
==============

The routed DEF of this run equals the one that run 011 signed off and
recorded, byte for byte (MD5 ``5604edf4335a85c4fbfa0f55a2b619aa``), and
sign-off's record check found every figure within its tolerance of
``runs/signoff.csv``. The table gives the main figures.

========================  ==========  ==========
Figure                    Run 011     Run 012
========================  ==========  ==========
setup, func, SS           +72.7 ps    +72.7 ps
hold, func and shift, FF  +9.1 ps     +9.1 ps
placed cells              53,574      53,574
cell area                 7,228 um2   7,228 um2
wire length               496,002 um  496,002 um
static IR drop            1.17%       1.17%
power, workload           86.13 mW    86.13 mW
========================  ==========  ==========

3. Views against sign-off
=========================

The view check read the hand-off views alone and compared them with this
run's sign-off figures::

    views: 735 LEF pins equal the DEF ports by name, layer and position
    views: VDD and VSS pins on M9 only
    views: obstructions cover the core on M1 M2 M3 M4 M5 M6 M7
    views: func  SS setup worst slack    70.7 ps, sign-off    72.7 ps, difference   2.0 ps of 15
    views: func  SS hold  worst slack    28.6 ps, sign-off    28.6 ps, difference   0.0 ps of 5
    views: func  FF setup worst slack   303.3 ps, sign-off   312.7 ps, difference   9.4 ps of 15
    views: func  FF hold  worst slack     9.1 ps, sign-off     9.1 ps, difference   0.0 ps of 5
    views: shift SS setup worst slack   330.5 ps, sign-off   330.8 ps, difference   0.3 ps of 15
    views: shift SS hold  worst slack    28.6 ps, sign-off    28.6 ps, difference   0.0 ps of 5
    views: shift FF setup worst slack   670.9 ps, sign-off   671.1 ps, difference   0.1 ps of 15
    views: shift FF hold  worst slack     9.1 ps, sign-off     9.1 ps, difference   0.0 ps of 5

While the check was written, it was run on copies of run 010's views
with one fault each (``make check-views VIEWS_DIR=...``), and failed on
each with exit status 2::

    FAIL views: fec_decoder_func.sdc line 44 sources a file: source /opt/signoff/sdc.tcl
    FAIL views: fec_decoder_func_SS.lib: no pin rx_valid
    FAIL views: pin clk at {M5 104.84 174.336 104.864 174.42} in the LEF, {M5 104.64 174.336 104.664 174.42} in the DEF

It also failed on an M3 obstruction cut short, a Liberty pin without
timing arcs, an SDC without ``set_propagated_clock``, a missing or partial
sign-off report and a time-out of 0.5 s. On run 011's layout the first
version of the views, with the layout tool's own extraction, failed the
check on shift-mode setup (17.1 ps from sign-off against 15), which led
the views to carry sign-off's parasitics (commit ``a03cf4f``).

4. Shifter paths
================

The views hold the slack, wire delay and length of every shifter path,
timed at the slow corner on sign-off's parasitics. The release run's copy
is committed as ``runs/012_shifter_paths.tsv``, a generated file that
names its generator in its first line. Its summary per block row and
direction, over the 192 endpoint registers of each, is given below.

===  =========  =====  ===========  ==========  ==========  ==========  ==========  ==========
Row  Direction  Paths  Worst slack  Worst wire  Mean wire   Longest     Mean        Worst lane
                       (ps)         delay (ps)  delay (ps)  wire (um)   wire (um)
===  =========  =====  ===========  ==========  ==========  ==========  ==========  ==========
0    forward    192    +146.6       25.9        17.3        203.3       148.5       14
0    backward   192    +104.2       28.3        21.2        211.1       174.1       30
1    forward    192    +131.5       28.9        14.3        179.3       124.3       29
1    backward   192    +99.6        25.5        20.4        206.4       172.3       30
2    forward    192    +264.4       28.5        12.4        167.6       106.8       13
2    backward   192    +90.8        25.7        18.8        212.4       174.5       13
===  =========  =====  ===========  ==========  ==========  ==========  ==========  ==========

The backward direction, loop cycle C, binds in every row, with 90.8 ps
left at the slow corner in row 2.

5. Not run
==========

The layout was built at twelve threads only. The real memories' views,
an LVS deck and antenna rules do not exist in the kit, so the checks that
need them ran as the release notes describe.
