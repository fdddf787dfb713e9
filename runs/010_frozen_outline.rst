.. ------------------------------------------------------------------
.. 010_frozen_outline.rst
.. Outline fixed in the flow, shown on a netlist of another area
.. ------------------------------------------------------------------

========================================
Run 010: Outline Fixed in the Flow
========================================

1. Change
=========

Up to commit ``9540880`` the floorplan hook computed the die from the
synthesized cell area on every run, so any change of synthesis would have
moved the outline that the specification freezes (section 12.3). The
outline is now set in ``flow/config.mk`` as ``DIE_AREA`` (0 0 209.304
174.420) and ``CORE_AREA`` (2.16 2.16 207.144 172.260), the figures of the
first synthesis of the frozen RTL. ``flow/floorplan.tcl`` only reports
the starting utilization that the netlist gives in it, and
``scripts/check_floorplan.py`` fails on an outline or a ``DIE_AREA``
setting that is not the frozen one. The layout stages are pinned at twelve
threads in the Makefile, the count that the recorded layout came from.

2. A netlist of another area
============================

The RTL was synthesized a second time with the core clock at 800 ps in a
copy of the functional SDC (``create_clock -period 800``), in a build
folder of its own, and the flow was run to the floorplan stage on it::

    make -f flow/flow.mk FLOW_WORK=/var/cache/dulnain-fec/alt_outline/flow \
        SYNTH_SDC=.../fec_decoder_func_800ps.sdc NUM_CORES=2 .../2_1_floorplan.odb

The floorplan logs of both netlists are compared below.

=========================  ====================  ====================
Figure                     Frozen netlist        800 ps netlist
=========================  ====================  ====================
Cells                      45,776                46,579
Standard-cell area         6,064.0 um2           6,162.0 um2
Die                        209.304 x 174.420 um  209.304 x 174.420 um
Core                       204.984 x 170.100 um  204.984 x 170.100 um
Starting utilization       45.96%                46.24%
=========================  ====================  ====================

The outline stays and only the utilization moves. The computation that
the hook made before would have given the 800 ps netlist a die of
209.952 x 174.960 um.

3. Floorplan check on bad outlines
==================================

The floorplan check was run on copies of the placed DEF and of
``flow/config.mk`` with the outline changed, and failed on each::

    FAIL outline 209.952 x 174.960 um is not the frozen 209.304 x 174.420 um
    FAIL outline 209.30 x 180.00 um is 1.1628 times as wide as tall
    FAIL DIE_AREA is '0 0 209.952 174.960', not the frozen outline

On the layout of this commit it passed (``make check-floorplan``, outline
209.30 x 174.42 um, starting utilization 45.96%).

4. Same layout
==============

With the frozen outline set in place of the computed one, the rebuilt
layout (``make final`` at twelve threads) and a whole sign-off run on it
gave the figures of run 007 to the last digit: setup +115.9 ps (func, SS),
hold +5.4 ps (shift, FF) and +9.1 ps (func, FF), and SIGNOFF PASS. The
locked limits now carry the die area as a goal of at most 36,507 um2,
which the die of 36,506.8 um2 meets.
