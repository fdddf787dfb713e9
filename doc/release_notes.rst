.. ------------------------------------------------------------------
.. release_notes.rst
.. Release notes of fec_decoder
.. ------------------------------------------------------------------

==========================
fec_decoder Release Notes
==========================

1. Release 1.3
==============

Release 1.3 adds a compact derivative of ``fec_decoder`` for chips that
need the decoder in less area. The routed 1.0 GHz base of release 1.2
leaves much of its outline unused. Global routing fills 19.48% of its
signal tracks, and its lane strip holds cells at 38% density. The
derivative lays out the same netlist, with the same nine macros,
constraints, clocks, port budgets and locked limits at 1.0 GHz, in an
outline of 191.808 x 159.840 um, 16.0% smaller. The area is recovered by
the floorplan alone. ``fec_decoder`` keeps its outline and its signed-off
layout, and the derivative is a second hard macro beside it. The release
also changes the metal-only ECO stage, which now runs again by content,
leaves its verdicts to sign-off and writes hand-off views. The 1.0 GHz
base and the 1.2 GHz grade rebuild byte for byte with the changed scripts
(run 026).

The changes of the release are listed below.

* ``GRADE=compact`` selects the derivative in every make target. It has
  its own settings (``flow/config_compact.mk``), build and view folders
  (``build/flow_compact``, ``build/views_compact``) and sign-off
  configuration (``signoff/fec_decoder-compact.toml``), which includes the
  locked limits and adds a die-area goal of 30,659 um2. It lays out the
  1.0 GHz build's synthesized netlist and has no synthesis of its own.
  ``make signoff GRADE=compact`` builds it and signs it off with its own
  checks and views.
* The derivative's estimate column stands against the sector buffers'
  keep-out (``ESTIMATE_COLUMN_GAP`` 4.32 um instead of 10.8 um), and its
  syndrome rows are fenced as the band of the 1.2 GHz grade through the
  middle of the lane strip. Its grid is the mesh of ``fec_decoder`` at the
  same pitches, with 17 ``VDD`` and 18 ``VSS`` straps on M9.
* ``scripts/check_floorplan.py --outline compact`` requires the
  derivative's frozen die, 55% starting utilization within 0.5% and the
  estimate column's gap of 4.32 um. In every build it holds the
  ``m_axis`` pins to the macros rather than to coordinates: the group must
  start at the sector buffers' keep-out and stay within 10 um north of it.
* ``scripts/strip_density.py`` reports the placed density of the lane
  strip and of each region around it. ``make strip-report`` runs it on the
  legal placement and ``make strip-report-final`` on the final DEF.
* ``flow/macro_place.tcl`` moves a macro whose nearest M5 track inside its
  pin edge is closer than a quarter pitch (12 nm) toward its pins, until
  the edge lies halfway between tracks. In the derivative an M5 track
  2 nm inside the pin edge of ``u_rs_syn_rf`` had left 315 M4 spacing
  faults (run 026). Only ``u_sector_buf0`` and ``u_rs_syn_rf`` of the
  derivative move, by 0.022 um, and no macro of the specified outline
  moves.
* The spare step counts a cell that global placement leaves over a macro
  or its keep-out at the nearest point outside every keep-out, where
  legalisation puts it (DR-37). ``scripts/spare_report.py`` reads the
  legal placement (``3_place.def``) in every build, because such cells
  had read a worst reach of 28.2 um on the global placement.
* Continuous integration takes the derivative through global placement,
  its floorplan check, spare report, equivalence, early run and SLVT share
  (``make test-compact``).
* The metal-only ECO stage runs again only when the content of the base
  files that it reads changes, by a SHA-256 stamp, and no longer when only
  their dates change. It gives no verdict of its own and logs the touched
  nets and the shapes removed and added on each layer. The frozen check of
  the ECO's sign-off run judges the cells, pins and held layers.
  ``make views-eco-NAME`` writes the ECO's GDS, DEF, netlist and SPEF as
  hand-off views (integration notes, section 12).
* Specification section 15 gives the plan of the derivative, DR-32 to
  DR-37 of the design review its findings, and section 13 of the
  integration notes what a chip needs to place it.

2. Targets and results
======================

The table below compares the area and the lane strip of the derivative
with those of ``fec_decoder``. The starting utilizations are counted on
the release 1.2 netlist (specification, section 15.2). The routed figures
of ``fec_decoder`` come from run 021 and those of the derivative from run
026.

==================================  =================  =================
Quantity                            ``fec_decoder``    Derivative
==================================  =================  =================
Die (um)                            209.304 x 174.420  191.808 x 159.840
Die area (um2)                               36,506.8  30,658.6 (-16.0%)
Core area (um2)                              34,867.8           29,158.1
Starting utilization                           45.97%             54.97%
Lane strip area (um2)                          10,232              7,642
Lane strip density, routed                      38.4%              51.6%
Signal track use at global routing             19.48%             26.70%
==================================  =================  =================

The table below compares the specification's targets with the figures of
the derivative's sign-off run, run 027. Sign-off measured them unless the
last column names another source.

========================================  =============================  ==================================  ==============================
Target                                    Specification                  Derivative, run 027                 Source
========================================  =============================  ==================================  ==============================
Setup at SS, 0.63 V, 100 C, 5% OCV        slack >= 0                     +59.3 ps                            sign-off, func SS
Hold at SS and FF, both modes             slack >= 0                     +8.3 ps (FF)                        sign-off
Register-port clock                       250 MHz                        met                                 sign-off
Sector interval at the pass limit         <= 3,456 cycles                3,456                               bench ``test=workload``
CONTROL latency                           64 cycles                      met (1.0 ns)                        bench ``test=control_latency``
REVISION                                  0x00010200                     0x00010200                          bench, forced read
Cells, synthesized and placed             about 50,000                   45,794, 55,069                      sign-off
Outline of the derivative                 1.2:1, <= 30,659 um2           191.808 x 159.840 um, 30,658.6 um2  sign-off, floorplan check
Starting utilization of the derivative    55%, within 0.5%               54.97%                              floorplan check
Spare share, worst distance to a cluster  about 2%, <= 25 um             2.02%, 17.4 um                      ``scripts/spare_report.py``
Utilization before and after spares       (reported)                     59.03%, 59.53%                      ``scripts/spare_report.py``
SLVT share                                <= 28% of cells                2.80%                               ``scripts/slvt_share.py``
Static IR drop, specified SRAM power      <= 3% per rail                 1.24%                               sign-off (estimate)
Power at TT with the workload             (none)                         86.6 mW                             sign-off (estimate)
DRC, LVS, routing, layers                 clean, M1 to M7 signals        clean                               sign-off
Port skew at the port registers           5% of the clk period           13.4 ps                             sign-off
Line and branch coverage                  >= 90%                         100%, 99.7%                         sign-off
Mutants, all and control                  26 of 30, 14 of 20             26/30, 19/20                        sign-off
Scan                                      16 chains, one domain each     16 chains, 6,295 flip-flops         scan shift simulation
Unknown control outputs after reset       none                           none                                four-state simulation
Hand-off views against sign-off           within 15 ps setup, 5 ps hold  within 0.1 ps                       ``make check-views``
Shifter paths, longest wire, worst slack  (reported)                     347.9 um, +92.2 ps                  shifter table
========================================  =============================  ==================================  ==============================

The runs of the release are listed below.

===  ==================================================================================
Run  Content
===  ==================================================================================
026  First layouts of the derivative: three attempts to a clean route, two floorplans
027  Sign-off of the derivative: FAIL on the record alone, then SIGNOFF PASS, recorded
028  Release run of ``make signoff``: base and ``metal1`` SIGNOFF PASS, exit 0
029  Release run of ``make signoff GRADE=1g2``: SIGNOFF PASS, exit 0
030  Release run of ``make signoff GRADE=compact``: SIGNOFF PASS, exit 0
===  ==================================================================================

3. Review rows
==============

The plan of specification section 15 was reviewed before its layout work.
Its findings DR-32 to DR-36 and one fault found in the work, DR-37, are
rows of the design review: the macro columns that do not shrink, which
moved the plan from 60% to 55% starting utilization (DR-32), the 46%
fixed at RTL freeze, which stays with ``fec_decoder`` (DR-33), the drop
scaled by the strap count instead of the current density (DR-34), a
``make signoff`` that could pass while the derivative misses (DR-35), the
``m_axis`` pins centred beside the sector buffers (DR-36), and the spare
step stopping on a cell over ``u_sector_buf0`` (DR-37).

4. Known limits and open items
==============================

The limits below stand in the release. None fails a check. They hold for
every build unless an item names one.

* The SRAM macros have typical-only Liberty views, so every path through
  a macro, their power and the drop are estimates, and the GDS holds empty
  cells in their place (integration notes, sections 7 and 8). At 1.2 GHz
  the locked SRAM estimates are not scaled to the clock. Scaled by hand,
  the grade's drop would read about 1.43%.
* The derivative starts at 55%, not at the 46% fixed at RTL freeze, and
  is therefore a derivative of the specified block rather than the block
  itself. ``fec_decoder`` keeps 46% and its locked die-area goal (DR-33).
* The derivative's shifter wires are longer than those of the 1.0 GHz
  base: the longest endpoint wire is 347.9 um against 198.0 um, the mean
  137.4 um against 117.6 um, and the worst shifter slack +92.2 ps against
  +112.1 ps. About half of the lanes' registers lie outside the lane
  strip, most beyond the estimate column above the sector buffers, and the
  forward rotation's cells follow them. Two floorplans that pull the lanes
  back were routed and not taken (run 026): a placement density of 0.65
  lost 20 ps of setup and still left lanes outside the strip, and a fence
  of the lanes beside the band raised global-routing overflow from 5 to
  308 tracks and the mean shifter wire from 138 to 159 um.
* The derivative reads the same ``REVISION`` as ``fec_decoder``,
  0x00010200, because its RTL is unchanged, so software cannot tell the
  two layouts apart. A chip that needs to must carry its own
  identification.
* The metal-only ECO flow starts from the 1.0 GHz base alone. Only pin
  moves exist so far, and a patch onto spares was not tried. The stage has
  no fallback for a fix that needs neighbours ripped up. The ECO's LEF,
  Liberty views and SDCs are the base's, which serves a fix that moves no
  port and changes no timing arc, as the dry run does.
* ``make signoff`` stops at the first failing step, so a failing base
  hides the ECO's verdict.
* The first case of the "Metal ECO stage" row in run 021's table of
  checks seen to fail (held layers limited to M3) exercised the stage's
  own check of the held layers, which release 1.3 removed. The frozen
  check of the ECO's sign-off run now holds those layers.
* Five mutants survive the two draws, the same in all four
  configurations: a core-reset term of a syndrome-row clock-gate enable,
  a channel-buffer read select, the settings acknowledge, and two
  equivalent ones, the RS solver's case 10 and bit 0's read select of
  ``REVISION`` (``tb/README.rst``, section 6).
* The ``control_latency`` run assumes that an idle decoder starts a
  codeword three ``clk`` edges after its last beat (specification, section
  7.2). A later start would weaken the run without failing it.
* The workload's RS traffic is almost all errors-only decoding (383 of 384
  RS codewords have an overflowed erasure list). Erasure decoding is
  covered by the shorter cases.
* The thinnest hold margins are +9.0 ps (1.0 GHz, the ``reg_wdata[8]``
  input), +9.2 ps (1.2 GHz, scan hops of the pass-through) and +8.3 ps
  (derivative, the ``wp_in_data[73]`` input), within 2 ps of the flow's
  10 ps hold margin. The grade's setup margin is +22.7 ps, on the
  ``m_axis_tready`` input.
* 1.2 GHz: the band did not shorten the shifter paths, and the loop closes
  by synthesis at the grade's clock (release 1.1).
* The Makefile pins the layout stages at twelve threads, at which the
  layouts of releases 1.2 and 1.3 were built. Other counts were not tried
  in either release.
* The kit has no LVS deck, so sign-off's LVS traces the GDS's metal to the
  cells' pins, and it has no antenna rules. Equivalence is proved with
  ``scan_en`` and ``test_mode`` low.
* LANES is fixed at 32. The 16-lane build is not in the RTL.

5. Release runs
===============

Release 1.3 is commit ``1ed2b68``. Each build was rebuilt and signed off
by its own ``make signoff`` from a fresh clone of it, with an empty build
folder and an empty home folder (``runs/028_release.rst``). Every layout
came out byte for byte as its recorded run's, every sign-off ended in
SIGNOFF PASS with its record met, and the own checks and view checks
passed. Continuous integration passed alone on the same commit in 16 min
51 s.

===========================  ===  ==============================  ===================================
Build                        Run  Command                         Result
===========================  ===  ==============================  ===================================
1.0 GHz base and ``metal1``  028  ``make signoff``                Both SIGNOFF PASS, 64 min 24 s
1.2 GHz base                 029  ``make signoff GRADE=1g2``      SIGNOFF PASS, 36 min 17 s
Compact derivative           030  ``make signoff GRADE=compact``  SIGNOFF PASS, 36 min 58 s
===========================  ===  ==============================  ===================================

6. Release 1.2
==============

Release 1.2 makes ``fec_decoder`` ready for metal-only fixes. It adds a
read-only ``REVISION`` register with eight metal-programmable bits and
puts about 2% of spare cells into the base layers of both grades, and it
proves a metal-only change on the 1.0 GHz build. A fault found after the
base masks are made can then be fixed in metal, and a part so fixed can
be told from the first one. The register is the only functional change of
the RTL frozen at release 1.0. Outline, macros, pins, clocks, constraints,
port budgets and locked limits are those of release 1.1. Both grades were
laid out again, so their figures were measured again and the record was
renewed.

The changes of the release are listed below.

* ``REVISION`` (0x03) reads 0x00010200 in the base layers: ``MAJOR`` 1,
  ``MINOR`` 2 and ``METAL`` 0. Each ``METAL`` bit is a TIEHI and TIELO
  pair with its own read gate (``rtl/metal_bit.sv``), kept by synthesis,
  dont_touch in the layout and placed locked under the register port.
  The interface manual, the register-map model (``model/register_map.py``)
  and the bench know the register.
* The forced read (``make metal-read``) reads 0x03 on a gate-level netlist
  with each bit's net forced in turn and requires exactly that bit to
  change. It runs in continuous integration on the placed netlist and in
  ``make signoff`` on the final netlists of the base and of each ECO.
* Spare clusters of 14 cells (inverter, buffer, NAND2, NOR2, AND2, OR2,
  XOR2, XNOR2, AOI22, OAI22, AO22 as multiplexer, flip-flop, clock gate
  and their tie cell) are inserted after global placement, denser where
  the logic is denser, legalised with the other cells, locked, and kept
  inside the fenced regions by their rules (``flow/spare_cells.tcl``,
  ``flow/spare_lock.tcl``). ``scripts/spare_report.py`` measures them on
  the placed and final DEF. The floorplan and scan check and the placement
  check leave out exactly the ``spare_`` prefix.
* A metal-only ECO is a stage on the routed base (``flow/metal_eco.tcl``)
  driven by ``eco/NAME.tcl``, with its RTL and bench change as
  ``eco/NAME.patch`` applied to a copy, and its own sign-off configuration
  with a ``[frozen]`` table. ``make signoff`` of the 1.0 GHz build signs
  off the base and then each ECO in the same run. The dry run ``metal1``
  sets ``METAL`` to 1.
* The bench's ``control_latency`` run starts codewords exactly 64 cycles
  after a ``CONTROL`` write and checks that they use the new limit. It
  runs at 1.0 ns in the 1.0 GHz build and its ECO, and at 0.8333 ns in the
  grade's configuration. Sign-off takes at most twelve bench runs from
  ``design.json``, so it is an extra bench run of each configuration.
* The views, the view check and the shifter table set the layout tool's
  timer to sign-off's delay model, which times the inputs of a gate one
  by one (``tools/signoff_timer.tcl``). The view check had failed by
  15.2 ps on the spared 1.0 layout and now agrees within 0.6 ps.
* The grade's repair round matches sign-off's parasitics to its database
  by the SHA-256 of the DEF, not by file dates.
* Specification section 14 gives the plan, and DR-26 to DR-31 of the
  design review its findings.

7. Targets and results of release 1.2
=====================================

The table compares the specification's targets with the three signed-off
databases. Sign-off measured them unless the last column names another
source.

========================================  =======================  ================  ============  ================  ==============================
Target                                    Specification            1.0 GHz, run 021  ECO, run 023  1.2 GHz, run 022  Source
========================================  =======================  ================  ============  ================  ==============================
Setup at SS, 0.63 V, 100 C, 5% OCV        slack >= 0               +83.8 ps          +83.8 ps      +22.7 ps          sign-off, func SS
Hold at SS and FF, both modes             slack >= 0               +9.0 ps           +9.0 ps       +9.2 ps           sign-off
Sector interval at the pass limit         <= 3,456 cycles          3,456             3,456         3,456             bench ``test=workload``
CONTROL latency                           64 cycles                met (1.0 ns)      met (1.0 ns)  met (0.8333 ns)   bench ``test=control_latency``
REVISION                                  0x00010200, ECO ..201    0x00010200        0x00010201    0x00010200        bench, forced read
Cells, synthesized and placed             about 50,000             45,794, 54,799    the same      46,466, 54,817    sign-off
Spare share, worst distance to a cluster  about 2%, <= 25 um       2.03%, 20.1 um    the same      2.08%, 18.8 um    ``scripts/spare_report.py``
Utilization before and after spares       (reported)               49.27%, 49.69%    the same      49.48%, 49.92%    ``scripts/spare_report.py``
Cells changed, nets re-routed by the ECO  none, touched nets only  .                 0, 2          .                 sign-off frozen check
Layers changed by the ECO                 none above M4            .                 M2, V1        .                 sign-off frozen check
Static IR drop, specified SRAM power      <= 3% per rail           1.17%             1.17%         1.35%             sign-off (estimate)
Power at TT with the workload             (none)                   85.9 mW           85.9 mW       98.4 mW           sign-off (estimate)
DRC, LVS, routing, layers                 clean, M1 to M7 signals  clean             clean         clean             sign-off
Port skew at the port registers           5% of the clk period     8.5 ps            8.5 ps        9.2 ps            sign-off
Line and branch coverage                  >= 90%                   100%, 99.7%       100%, 99.7%   100%, 99.7%       sign-off
Mutants, all and control                  26 of 30, 14 of 20       26/30, 19/20      26/30, 19/20  26/30, 19/20      sign-off
========================================  =======================  ================  ============  ================  ==============================

The runs of the release are listed below.

===  ==================================================================================
Run  Content
===  ==================================================================================
021  1.0 GHz base with spares: every check but design passes (13 bench runs), recorded
022  1.2 GHz base with spares: SIGNOFF PASS with 28 checks, recorded
023  Metal-only ECO ``metal1``: SIGNOFF PASS with 29 checks, frozen passing, recorded
024  Release run of the 1.0 GHz base and ``metal1``: both SIGNOFF PASS, records met
025  Release run of the 1.2 GHz base: SIGNOFF PASS, record met
===  ==================================================================================

8. Review rows of release 1.2
=============================

The plan of specification section 14 was reviewed before its RTL and
layout work. Its findings DR-26 to DR-30 and one fault found in the work,
DR-31, are rows of the design review: the bench's map without REVISION
(DR-26), the ECO left out of ``make signoff`` (DR-27), a constant folded
past a kept tie pair (DR-28), spare flip-flops failing the own scan check
(DR-29), dont_touch on spare flip-flops and reconnected pins (DR-30), and
the placement check failing on the spares' tied clocks (DR-31).

9. Known limits of release 1.2
==============================

The limits below stand in the release. None fails a check. They hold for
both grades unless an item names one.

* The SRAM macros have typical-only Liberty views, so every path through
  a macro, their power and the drop are estimates, and the GDS holds empty
  cells in their place (integration notes, sections 7 and 8). At 1.2 GHz
  the locked SRAM estimates are not scaled to the clock. Scaled by hand,
  the grade's drop would read about 1.43%.
* The ECO stage routes the touched nets below M5 and fails if a layer
  above M4 changes or the router re-routes a neighbour. It has no
  fallback for a fix that needs neighbours ripped up, and only pin moves
  exist so far: a patch onto spares was not tried. ``make views`` was not
  run on the ECO's database, and the base's LEF and Liberty serve it.
* The ECO is rebuilt when the base DEF's date changes, even where its
  content does not. ``make signoff`` stops at the first failing step, so
  a failing base hides the ECO's verdict.
* Five mutants survive the two draws, the same in all three
  configurations: a core-reset term of a syndrome-row clock-gate enable, a
  channel-buffer read select, the settings acknowledge, and two equivalent
  ones, the RS solver's case 10 and bit 0's read select of ``REVISION``
  (``tb/README.rst``, section 6). Release 1.1 caught 27 of 30 on a draw
  without the revision bits.
* The ``control_latency`` run assumes that an idle decoder starts a
  codeword three ``clk`` edges after its last beat (specification, section
  7.2). A later start would weaken the run without failing it.
* The workload's RS traffic is almost all errors-only decoding (383 of 384
  RS codewords have an overflowed erasure list). Erasure decoding is
  covered by the shorter cases.
* The thinnest hold margins are +9.0 ps (1.0 GHz, the ``reg_wdata[8]``
  input) and +9.2 ps (1.2 GHz, scan hops of the pass-through), at the
  flow's 10 ps hold margin. The grade's setup margin is +22.7 ps, on the
  ``m_axis_tready`` input.
* 1.2 GHz: the band did not shorten the shifter paths, and the loop closes
  by synthesis at the grade's clock (release 1.1).
* 1.2 GHz: the early run on the synthesized netlist reports the four
  scan-port exceptions as matching no path before the chains are stitched.
  The item stands in ``signoff/pending`` as a tool item, and the early run
  on the stitched placement stands in for it.
* The Makefile pins the layout stages at twelve threads, at which the
  release's layouts were built. Other counts were not tried in release 1.2.
* The kit has no LVS deck, so sign-off's LVS traces the GDS's metal to the
  cells' pins, and it has no antenna rules. Equivalence is proved with
  ``scan_en`` and ``test_mode`` low.
* LANES is fixed at 32. The 16-lane build is not in the RTL.

10. Release runs of 1.2
=======================

Release 1.2 is commit ``7da8431``. A ``make signoff`` from a fresh clone
of it, with an empty build folder and an empty home folder, was run once
for each grade (``runs/024_release.rst``).

=======================  ===  ==========================================================  ===========
Build                    Run  Result                                                      Time
=======================  ===  ==========================================================  ===========
1.0 GHz base and metal1  024  Base of run 021 byte for byte, SIGNOFF PASS, then the ECO   61 min 35 s
                              of run 023 byte for byte, SIGNOFF PASS, both records met
1.2 GHz base             025  Base of run 022 byte for byte, SIGNOFF PASS, record met     45 min 0 s
=======================  ===  ==========================================================  ===========

The project's own checks and the view check passed in both, and the
forced read of the ECO's netlist read 0x00010201. Continuous integration
passed on the same commit in 22 min 2 s. The three ran side by side, so
each took longer than it would alone. The commits after the release
commit add only the records of these runs and name the release commit.

11. Release 1.1
===============

Release 1.1 adds a 1.2 GHz grade of ``fec_decoder`` for a faster drive and
corrects three statements of the 1.0 documents. The grade is the frozen
RTL of release 1.0 (LANES 32) in the frozen outline, with the same nine
macros, pins and locked sign-off limits. It differs in implementation
only: synthesis at 0.8333 ns, the syndrome rows fenced as a band through
the middle of the lanes, and an ECO round on the routed database. The
1.0 GHz build is unchanged, and ``make signoff`` without arguments still
rebuilds its signed-off layout byte for byte.

The changes of the release are listed below.

* ``GRADE=1g2`` selects the grade in every make target. It has its own
  functional SDC (``constraints/fec_decoder_func_1g2.sdc``), flow settings
  (``flow/config_1g2.mk``), build and view folders, sign-off configuration
  (``signoff/fec_decoder-1g2.toml``, with a goal on the period) and record
  rows in ``runs/signoff.csv``. Both configurations include the locked
  limits and one shared file of macros, scan, crossings and structure.
* The grade's plan is section 13 of the specification, reviewed before
  its layout work. Its findings are DR-15 to DR-25 of the design review.
* The grade bounds the crossings between ``clk`` and ``cfg_clk`` at one
  receiving period, 0.8333 ns, and the specification states the rule so
  for both builds (DR-17).
* ``make loop-slack`` times the three cycles of the syndrome loop per lane
  on the synthesized, placed or routed design, and
  ``scripts/path_classes.py`` sorts a sign-off timing table by path class.
* The floorplan check holds the grade's band to the lane array, its pin
  channels and the core's mid-height.
* Continuous integration also takes the grade through global placement,
  its floorplan check, equivalence, early run and SLVT share.

12. Corrections to the 1.0 documents
====================================

* The specification's section 9.3 said that the units are placed by
  region and that the syndrome rows run through the middle of the lanes.
  In the 1.0 layout only the pass-through is fenced, and the placer put
  the rows north of the lanes, with shifter wires up to 212 um
  (``runs/012_shifter_paths.tsv``). The section now says so and keeps the
  band as the plan, which the grade builds.
* The integration notes gave 26.5 mW as the SRAM power of the drop
  analysis. Sign-off's power of run 011 holds 66.0 mW for the macros,
  39.5 mW from their Liberty views at the workload's activity and the
  26.5 mW of the specification's estimates, which sign-off adds to each
  instance, and 20.1 mW for the logic (4.1 mW clock network, 8.5 mW
  sequential, 7.6 mW combinational, with 1.2 mW of leakage in the total).
  Section 7 now gives this breakdown, says that the drop was analysed
  with both macro shares, and what that means for the chip's supply
  budget.
* The README and these notes named a tag for release 1.0, which the
  repository does not carry. Release 1.0 is named by its commit,
  ``5952b4b``, alone.
* The specification said that every input goes to a register at its pin.
  ``rx_valid``, ``m_axis_tready`` and ``wp_in_valid`` enter a few gates
  first (section 11.2, DR-20). This was found in the grade's review.

13. Targets and results of release 1.1
======================================

The table compares the specification's targets with the figures of the
grade's sign-off run, run 018, and of run 011 for the 1.0 GHz build.
Sign-off measured them unless the last column names another source.

=============================================  ==========================  ===========================  ===========================  =========================
Target                                         Specification               1.0 GHz, run 011             1.2 GHz, run 018             Source
=============================================  ==========================  ===========================  ===========================  =========================
Setup at SS, 0.63 V, 100 C, 5% OCV             slack >= 0                  +72.7 ps at 1.0 ns           +29.3 ps at 0.8333 ns        sign-off, func SS
Hold at SS and FF, both modes                  slack >= 0                  +9.1 ps (FF)                 +7.8 ps (FF)                 sign-off
Register-port clock                            250 MHz                     met                          met                          sign-off
Sector interval at the pass limit              <= 3,456 cycles             3,456 cycles                 3,456 cycles                 bench ``test=workload``
Cells, synthesized and placed                  about 50,000                45,767 and 53,574            46,690 and 54,375            sign-off
Outline                                        1.2:1, fixed at RTL freeze  209.304 x 174.420 um         the same                     sign-off, floorplan check
Starting utilization                           46%                         45.96%                       46.31%                       floorplan check
SLVT share                                     <= 28% of cells             3.05%                        4.18%                        ``scripts/slvt_share.py``
Static IR drop with the specified SRAM power   <= 3% per rail              1.17% (estimate)             1.36% (estimate)             sign-off
Power at TT with the workload                  (none)                      86.1 mW (estimate)           98.7 mW (estimate)           sign-off
DRC, LVS, routing, layers                      clean, M1 to M7 signals     clean                        clean                        sign-off
Port skew at the port registers                5% of the clk period        8.3 ps                       17.5 ps                      sign-off
Line and branch coverage                       >= 90%                      100% and 99.7%               100% and 99.7%               sign-off
Mutants, all and control                       26 of 30, 14 of 20          27 of 30, 19 of 20           27 of 30, 19 of 20           sign-off
Scan                                           16 chains, one domain each  16 chains, 6,295 flip-flops  16 chains, 6,295 flip-flops  scan shift simulation
Unknown control outputs after reset            none                        none                         none                         four-state simulation
=============================================  ==========================  ===========================  ===========================  =========================

The grade's runs are listed below.

===  ==================================================================================
Run  Content
===  ==================================================================================
014  The 1.0 layout timed at 0.8333 ns: 1,019 endpoints fail, the worst by 94.0 ps
015  Grade synthesis (46,699 cells, 8.1% SLVT) and the loop at netlist and placement
016  First routed layout: slack passes, the scan-enable net's slew fails (356 ps)
017  ECO round's database: power and IR do not start, the workload is misnamed
018  ECO round's database: SIGNOFF PASS with 28 checks, figures recorded
===  ==================================================================================

14. Known limits of release 1.1
===============================

The limits below stand in the release. None fails a check, and each is
written down where its cause is recorded. They hold for both grades
unless an item names one.

* The SRAM macros have typical-only Liberty views, so sign-off derates
  their cell delays by 10% and every path through a macro is an estimate.
  Their power is what those views give at the workload's activity plus
  the specification's estimates, and the GDS holds empty cells in their
  place (integration notes, sections 7 and 8).
* 1.2 GHz: the locked SRAM estimates are figures at 1.0 GHz and are not
  scaled to the grade's clock. Scaled by hand to 31.8 mW, the drop would
  read about 1.43% (run 018). The drop was not analysed with them.
* Four mutants survive, the same four in both grades' runs: a core-reset
  term of a syndrome-row clock-gate enable, a channel-buffer read select,
  the settings acknowledge and an equivalent case of the RS solver's
  locator. The test plan gives the reason for each (``tb/README.rst``,
  section 6).
* The workload's RS traffic is almost all errors-only decoding. In the
  model's run of case ``workload``, 383 of its 384 RS codewords have an
  overflowed erasure list, so the sustained run measures the solver's
  errors-only path. Erasure decoding is covered by the shorter cases.
* The thinnest hold margin is +9.1 ps at FF in 1.0 (scan hops in the
  counter bank) and +7.8 ps in the grade (scan hops between stage-2
  registers of the pass-through). The flow repairs hold to 10 ps, and the
  grade's ECO round repairs only what fails (run 016).
* 1.2 GHz: the worst setup path is the ``wp_in`` input of the
  pass-through at +29.3 ps, through the hold buffers that its zero
  minimum input delay needs. The lane decision (cycle B) follows at
  +36.8 ps.
* 1.2 GHz: the band did not shorten the shifter paths. Their longest wire
  is 239 um against 212 um in 1.0, because every path also crosses the
  rotation network inside the band. The loop closes by synthesis at the
  grade's clock (run 018, specification section 13.7).
* 1.2 GHz: the CONTROL latency bound of the interface manual (64 cycles)
  is met with 13 cycles of margin by the specification's reasoning
  (51 cycles). No bench run checks it at 0.8333 ns.
* 1.2 GHz: the early run on the synthesized netlist reports the four
  scan-port exceptions as matching no path, which the sign-off help says
  it does not judge before the chains are stitched. The item stands in
  ``signoff/pending`` as a tool item, and the early run on the stitched
  placement, which passes, stands in for it.
* The Makefile pins the layout stages at twelve threads. Builds at four,
  eight and twelve threads gave the same routed DEF of the 1.0 build byte
  for byte (run 013). The grade was built at twelve only.
* The kit has no LVS deck, so sign-off's LVS traces the GDS's metal to the
  cells' pins and extracts no device. The kit has no antenna rules.
* Equivalence is proved with ``scan_en`` and ``test_mode`` low. The scan
  path is covered by the scan shift simulation only.
* The hand-off views of the 1.0 build time the block's port paths at FF
  up to 9.4 ps more pessimistically than sign-off, because the layout
  tool's timer, which writes the Liberty views, differs there
  (integration notes, section 9). The grade's views are within 1.4 ps.
* LANES is fixed at 32. The 16-lane build that the requirements accept is
  not in the RTL, and its cell count of about 31,500 is an estimate from
  unit syntheses (run 001).

15. Release runs of 1.1
=======================

Release 1.1 is commit ``98fd002``. A ``make signoff`` from a fresh clone
of it, with an empty build folder and an empty home folder, was run once
for each grade (``runs/019_release.rst``).

=======  ===  ===========================================================  ===========
Grade    Run  Result                                                       Time
=======  ===  ===========================================================  ===========
1.0 GHz  019  Layout of run 011 byte for byte, SIGNOFF PASS, record met    40 min 14 s
1.2 GHz  020  Layout of run 018 byte for byte, SIGNOFF PASS, record met    43 min 53 s
=======  ===  ===========================================================  ===========

The project's own checks and the view check passed in both. Continuous
integration passed on the same commit in 19 min 2 s. The three ran side
by side, so each took longer than it would alone. Run alone, continuous
integration took 12 min 3 s. The commits after the
release commit add only the records of these runs and name the
release commit.

16. Release 1.0
===============

Release 1.0 handed over ``fec_decoder`` at 1.0 GHz: the RTL and its
testbench, the reference model and its cases, the constraints of both
modes, the synthesis, floorplan, grid, scan, clock-tree and routing
scripts, the sign-off configuration with the specification's locked
limits, the run records and the views that ``make views`` writes. Its
layout was signed off by run 011 and again from a clean checkout of its
release commit ``5952b4b`` by run 012, which rebuilt the layout byte for
byte and ended in SIGNOFF PASS with 29 checks (20 min 43 s). Its outline
was set in the flow (run 010), the scan input hold repair got the margin
that routing takes from the long test-pin wires (run 011), and the
hand-off views gained stand-alone SDCs, Liberty for both modes and the
view check.
