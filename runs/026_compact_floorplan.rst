.. ------------------------------------------------------------------
.. 026_compact_floorplan.rst
.. First layouts of the compact derivative
.. ------------------------------------------------------------------

==================================================
Run 026: First Layouts of the Compact Derivative
==================================================

1. Run
======

The compact derivative (specification section 15) was laid out from the
1.0 GHz build's synthesized netlist (MD5 ``b98bb6b8518edb60e4197f476be1ad86``)
in the outline of 191.808 x 159.840 um, at twelve threads, with
``make final GRADE=compact``. The floorplan report gives the starting
utilization of the fixed outline::

    Floorplan: cells 6065.6 um2, macros 9962.2 um2, core 187.488 x 155.520 um, die 191.808 x 159.840 um (1.2000)
    Floorplan: starting utilization 54.97% (outline frozen at 55%)
    Syndrome band: 14252 cells, 1864 um2, in x 42.970 to 81.308, y 35.640 to 124.200 um (328 rows), 55% full

Three attempts were needed to reach a clean route. Each was judged at
placement or at global and detailed routing, and each fix below went into
the next attempt.

2. Spare step beyond its reach
==============================

The first global placement stopped in the spare-cell step::

    [ERROR FLW-0875] Cells near 113.8, 55.7 um remain beyond the reach of every spare cluster.

The point lies over ``u_sector_buf0``. With the estimate column against
the sector buffers' keep-out there is no channel between them, so the
sector writer's cells that global placement leaves over the macro have no
row within the 20 um that the step plans for. In the specified outline the
10.8 um writer channel held such rows. The step now counts a cell that it
cannot cover, where that cell lies over a macro or its keep-out, at the
nearest point outside every keep-out, which is where legalisation puts it.
The fallback runs only where the step would otherwise stop, so the 1.0 GHz
base, which never reached it, keeps its spare placement (section 4).

The spare report then read a worst reach of 28.2 um on the global
placement, from the same cells over the macro, and 16.4 um on the legal
placement. The spare report therefore reads the legal placement
(``3_place.def``) in every build.

3. Spacing faults at a register file
====================================

The second attempt routed with 315 faults, all on M4 at the east pin
edge of ``u_rs_syn_rf`` (x 134.75 um, y 94 to 126 um)::

    [WARNING DRT-9910] 315 violations are left after 4 rounds; this layout does not close.
    Violations left: 105 Lef58SpacingEndOfLine on M4, 105 Metal Spacing on M4,
    53 Corner Spacing on M4, 51 Lef58EolKeepOut on M4, 1 Cut Spacing on V4.

Each fault pairs a pin net with VDD or VSS. The register file's pins face
east on M4, and the router reaches them through V4 on the vertical M5
tracks. In the derivative the narrower core put an M5 track 2 nm inside
that pin edge, and the vias on it met the macro's own M4 supply bars. In
the specified outline the same edge lies 26 nm from the nearest track
inside it. ``flow/macro_place.tcl`` now moves a macro whose nearest M5
track inside the pin edge is closer than a quarter pitch (12 nm) towards
its pins, until the edge lies halfway between tracks::

    Macro placement: u_sector_buf0.u_macro moved +0.022 um off the M5 track 0.002 um inside its pins
    Macro placement: u_rs_syn_rf.u_macro moved +0.022 um off the M5 track 0.002 um inside its pins

In the specified outline every pin edge has its nearest inside track at
16 nm or more, so no macro moves there.

4. Builds of release 1.2 unchanged
==================================

Every shared script changed by this work (``flow/macro_place.tcl``,
``flow/spare_cells.tcl``, ``flow/config.mk``, ``flow/flow.mk``) was run
on fresh copies of the 1.0 GHz base and of the 1.2 GHz grade with the
frozen outline. Both rebuilt byte for byte, ``6_final.def`` MD5
``06e597dcb0ac56f292c8126585851c87`` (run 021) and ``7_eco.def`` MD5
``dd4d769058b4753a3832d927fb7bc586`` (run 022).

5. Third attempt
================

The third attempt routed clean. Global routing used 26.70% of the signal
tracks, against 19.48% in the 1.0 GHz base of run 021::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M3              717727        240015           33.44%             0 /  1 /  5
    M4              537990        146192           27.17%             0 /  0 /  0
    M7              492951        160437           32.55%             0 /  0 /  0
    Total          3453685        922254           26.70%             0 /  1 /  5
    [INFO GRT-9011] Tightest area (144.8, 33.1) (147.1, 35.3) um: 105% of what detailed routing can fill; 0.1% of the die is above 100%.

The tightest spot is again the sector buffers' shared channel. Detailed
routing left no violation, and the flow's final report read +45.3 ps of
setup slack. ``scripts/strip_density.py`` measured the lane strip on the
legal placement and on the routed DEF:

================  ===============  ===============  ===============
Region            Base, routed     Derivative,      Derivative,
                  (run 021)        legal placement  routed
================  ===============  ===============  ===============
Lane strip        38.4%            49.3%            51.6%
Syndrome band     (none)           56.9%            57.0%
Whole core        21.1%            24.0%            25.4%
================  ===============  ===============  ===============

The picture of the routed layout shows the syndrome band filling the
middle of the strip, as planned, and lanes above and below it. Part of
the lanes lies beyond the estimate column, above the sector buffers and
up to about x 130 um, beside the RS syndrome register file (section 6).
The routed layout went to sign-off as run 027.

6. Two more floorplans
======================

The routed picture and the shifter table of run 027 showed lanes outside
the strip: 1,026 of the 2,048 named lane flip-flops lie east of the
strip, 742 of them beyond the estimate column above the sector buffers,
and 17 lanes (0, 2, 4, 6, 7, 8, 10, 12, 15, 16, 18, 20, 22, 24, 26, 28
and 31) have more than half of theirs there. In run 021 only 91 lie
outside the strip. Two floorplans that pull the lanes back were routed
in a copy of the flow and compared with the taken one under the same
parasitics (the flow's own extraction, shifter table from the hand-off
SDC).

The first raises ``PLACE_DENSITY`` from 0.55 to 0.65, so that the rows of
the strip above and below the band, which hold about 1,800 um2 at 0.55,
take more of the lanes. The second keeps 0.55 and fences the lanes, as an
inclusive region ``lane_strip`` of the strip less the band (four boxes),
with every named lane register and its fan-in back to the next register
that the band had not taken: 14,585 cells, 1,981 um2 in 4,247 um2, 47%.
That needed two fixes of the spare steps for a region of several boxes,
which stayed in the copy.

==============================  ===============  ===============  ===============
Figure                          0.55, band       0.65, band       0.55, band and
                                (taken)          (trial)          lane fence
==============================  ===============  ===============  ===============
Lane strip, legal placement     49.3%            50.6%            (not measured)
Global routing overflow         5 tracks         22 tracks        308 tracks
Global routing track use        26.70%           25.86%           30.58%
Die above 100%                  0.1%             0.2%             0.8%
Setup WNS, flow's report        +45.3 ps         +25.5 ps         +44.6 ps
Longest shifter wire            297.4 um         269.7 um         392.4 um
Mean shifter wire               137.9 um         121.5 um         159.0 um
Worst shifter slack             +86.4 ps         +88.0 ps         +92.0 ps
==============================  ===============  ===============  ===============

At 0.65 the lanes still left the strip, up to about x 110 um, and the
worst setup path lost 20 ps. With the lanes fenced, the strip's west
channel became the tightest spot (38.8, 75.2 um) and the shifter wires
grew, because their routes detour around the crowded strip. Neither
floorplan was taken. In the derivative the strip is too narrow to hold
the lanes and route the shifters at once, and spreading part of the
lanes past the estimate column costs less wire and timing than fencing
them in.

7. Checks seen to fail
======================

``scripts/check_floorplan.py --outline compact`` was run on the 1.0 GHz
base's placed DEF with the derivative's settings and failed on the
outline, the starting utilization (46.0%, not 55%) and the estimate
column's gap (10.80 um, not 4.32 um). The new rule on the ``m_axis`` pins
failed on a copy of that DEF with ``m_axis_tvalid`` moved to y = 60 um::

    FAIL m_axis pins span y 60.00 to 95.05 um, not within 10.0 um north of the sector buffers' keep-out at 88.32 um

``scripts/strip_density.py`` failed (exit 2) on a DEF without
``u_chan_buf1``, with a third channel buffer, with a duplicated component,
truncated, with an unparsed component line, with the estimate column moved
west of the channel buffers (a strip -2.730 um wide), without rows, with
an unplaced cell, and with the macro or SL views left out of the LEF list.
