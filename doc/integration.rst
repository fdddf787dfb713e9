.. ------------------------------------------------------------------
.. integration.rst
.. Notes for integrating fec_decoder into the chip
.. ------------------------------------------------------------------

=====================================
Dulnain-FEC Decoder Integration Notes
=====================================

1. Block
========

``fec_decoder`` is the read-path FEC decoder of the archival optical-disc
controller, hardened as one flat ASAP7 macro at 1.0 GHz with nine SRAM
macros inside. It takes two GF(64) symbols a cycle from the read channel
on its west edge and sends corrected 4,096-byte sectors as a 64-bit
AXI4-Stream from its east edge. The write path's 264-bit bus crosses it
from north to south with a fixed latency of two cycles. Its ports,
registers and transfer rules are given in the interface manual, and its
design, floorplan and clocking in the specification.

The block comes in two grades from the same RTL, outline, pins and macros:
the 1.0 GHz build and a 1.2 GHz grade (``clk`` at 0.8333 ns), which is
built with ``GRADE=1g2`` (specification, section 13). Their views have the
same names and ports, and the chip takes the set of the grade it clocks.

The block also comes as a compact derivative, a second hard macro with the
same RTL, netlist, ports, macros, constraints and limits at 1.0 GHz in a
smaller outline, 191.808 x 159.840 um. Its pins keep their sides and order
but not their coordinates. It is built with ``GRADE=compact``
(specification, section 15), and section 13 gives what differs.

The measured figures in these notes come from the sign-off runs of the
recorded layouts of release 1.2, run 021 for the 1.0 GHz build and run
022 for the 1.2 GHz grade in ``runs/``, unless a section names another
run. The derivative's figures come from its own sign-off run, run 027.
Release 1.2 adds the revision register and spare cells to both grades
(sections 11 and 12). Figures that rest on the SRAM macros' views are
estimates (section 8).

2. Views
========

``make views`` builds the hand-off views from the routed design and writes
them to ``build/views/``. ``make views GRADE=1g2`` writes those of the
1.2 GHz grade to ``build/views_1g2/``, and ``make views GRADE=compact``
those of the compact derivative to ``build/views_compact/`` (section 13.7).
``make check-views`` then reads them in a fresh session with the kit's
libraries alone and compares them with the sign-off run of the same build
(section 9). The views are listed below.

+-----------------------------------+----------------------------------------------------------------+
| File                              | Content                                                        |
+===================================+================================================================+
| fec_decoder.gds                   | Routed layout with the standard cells merged. The kit's SRAM   |
|                                   | macros have no layout, so each stands as an empty cell of its  |
|                                   | own name, to be replaced by the real memory                    |
+-----------------------------------+----------------------------------------------------------------+
| fec_decoder.lef                   | Outline, signal pins, supply pins on M9, obstructions on M1    |
|                                   | to M9 over the whole block                                     |
+-----------------------------------+----------------------------------------------------------------+
| fec_decoder_func_SS.lib,          | Timing of functional mode at SS (0.63 V, 100 C) and FF         |
| fec_decoder_func_FF.lib           | (0.77 V, 0 C)                                                  |
+-----------------------------------+----------------------------------------------------------------+
| fec_decoder_shift_SS.lib,         | Timing of scan shift at SS and FF                              |
| fec_decoder_shift_FF.lib          |                                                                |
+-----------------------------------+----------------------------------------------------------------+
| fec_decoder.v                     | Routed netlist with the scan chains and the macros as          |
|                                   | instances                                                      |
+-----------------------------------+----------------------------------------------------------------+
| fec_decoder.def                   | Routed DEF, which the view check compares with the LEF         |
+-----------------------------------+----------------------------------------------------------------+
| fec_decoder_SS.spef,              | Parasitics of the routed layout as the sign-off run extracted  |
| fec_decoder_FF.spef               | them, one file a corner                                        |
+-----------------------------------+----------------------------------------------------------------+
| fec_decoder_func.sdc,             | The block's constraints in functional and scan shift mode,     |
| fec_decoder_shift.sdc             | with their reference registers spelled out                     |
+-----------------------------------+----------------------------------------------------------------+
| fec_decoder_shifter_paths.tsv     | Slack, wire delay and length of every shifter path at SS, per  |
|                                   | block row, direction and endpoint register                     |
+-----------------------------------+----------------------------------------------------------------+

Each Liberty view is written from a session that holds its own mode and
corner only, from the hand-off SDC without its driving cells, so the
chip's own drivers apply. The views model the clock insertion delay inside
the block. The port arcs start or end at registers and pass through no
macro.

The hand-off SDCs are written from the routed session. They count every
port budget from one register clock pin per clock, the one whose arrival
is nearest the mean arrival at the port registers at both SS and FF.
The pins are named in the SDCs themselves. On the layout of run 021 they
are ``u_ldpc_ctrl.bank_flags1[46]`` for ``clk`` and
``u_config_regs.count_capture[12]`` for ``cfg_clk``, on the grade's layout
of run 022 ``g_lane[19].u_lane.estimate_out[2]`` and
``u_cfg_reset_sync.stage_second``, and on the derivative's layout of run
027 ``u_ldpc_ctrl.lane_no_flip[8]`` and ``u_config_regs.count_capture[23]``.
The SDCs need no file of the project or of its sign-off tool.

3. Outline and pins
===================

The outline was fixed at RTL freeze and is set in the flow. The die is
209.304 x 174.420 um (36,506.8 um2), 1.2 times as wide as tall, and the
core lies 2.16 um inside it on every side (204.984 x 170.100 um). The pins
are grouped by edge as below. Coordinates are pin centres from the lower
left corner of the die, as the LEF gives them.

=====  ====================  =====================================  =====  ==========  ==================
Edge   Interface             Ports                                  Layer  Pitch (um)  Range (um)
=====  ====================  =====================================  =====  ==========  ==================
North  Pass-through inputs   wp_in_*                                M5          0.096  x 6.108 to 31.356
North  Register port         reg_*, cfg_clk, cfg_rst_n              M5          0.096  x 100.38 to 107.68
North  Core clock and reset  clk, rst_n                             M5          0.384  x 104.65 to 105.04
South  Pass-through outputs  wp_out_*                               M5          0.096  x 6.108 to 31.356
South  Test                  scan_en, test_mode, scan_in, scan_out  M5          0.384  x 70.72 to 83.39
West   Read channel          rx_*                                   M4          0.096  y 86.22 to 88.14
East   Sector stream         m_axis_*                               M4          0.096  y 88.33 to 95.05
=====  ====================  =====================================  =====  ==========  ==================

Each ``wp_out`` bit leaves at the same x as its ``wp_in`` bit. The block
uses every metal layer from M1 to M9, so no chip signal can be routed over
it, and the LEF obstructs all nine layers over the whole block. The pins
are reached from outside the block's edge. The write path's bus crosses
the block through the pass-through instead (section 6).

4. Clocks and resets
====================

The block has two clocks and two resets, listed below.

=========  =================  =========  ==================================================
Pin        Kind               Frequency  Notes
=========  =================  =========  ==================================================
clk        Clock              1.0 GHz    Core, pass-through, read channel and sector stream,
                                         1.2 GHz in the 1.2 GHz grade
cfg_clk    Clock              250 MHz    Register port, asynchronous to clk
rst_n      Reset, active low             Asynchronous, synchronised inside to clk
cfg_rst_n  Reset, active low             Asynchronous, synchronised inside to cfg_clk
=========  =================  =========  ==================================================

``cfg_clk`` needs no phase relation to ``clk``, and one divided from
``clk``'s source with aligned edges is allowed. ``cfg_clk`` may be stopped
between register accesses and outside its reset. The core keeps decoding
with its copy of ``CONTROL`` meanwhile. ``clk`` may run slower than its
grade's frequency, down to 500 MHz, and every figure in ``clk`` cycles
holds.

Either reset may be asserted and released at any time, alone or with the
other, and a pulse must cover at least three rising edges of its running
clock. What each reset alone does is given in the interface manual,
section 5. The pass-through is never reset.

The block's clock trees start at its clock pins. The chip's clock tree
must allow for the insertion delay below, the mean arrival at the port
registers that sign-off measured on the layouts of run 021 and run 022.
The spread is the largest distance of a port register's arrival from that
mean over both modes at SS.

=======  =========  ========  ========  ==================================
Grade    Clock      SS        FF        Spread at the port registers, SS
=======  =========  ========  ========  ==================================
1.0 GHz  clk        226.0 ps  133.2 ps  8.5 ps
1.0 GHz  cfg_clk    115.2 ps  62.7 ps   2.6 ps
1.2 GHz  clk        227.0 ps  135.3 ps  9.2 ps
1.2 GHz  cfg_clk    71.2 ps   39.4 ps   0.3 ps
=======  =========  ========  ========  ==================================

The register port is timed against ``cfg_clk`` as it enters the block. A
chip that makes ``cfg_clk`` by dividing another clock must bring that
divided clock to the ``cfg_clk`` pin and time the register port against
it there, not against its source.

5. Port budgets
===============

Each interface leaves the chip the share of the cycle below, in both
directions, counted from the clock at the block's port registers. The
budgets are the same in both grades, since they are the neighbours'
delays. Every output comes from a register, and every input goes to one
except ``rx_valid``, ``m_axis_tready`` and ``wp_in_valid``, which enter a
few gates first (specification, section 11.2). The sign-off constraints
assume a ``BUFx2`` driver and a load of 5 fF at each port. The Liberty
views carry no driver.

========================  ========  ==============  =================
Interface                 Ports     Clock           Outside the block
========================  ========  ==============  =================
Read channel              rx_*      clk                       0.40 ns
Sector stream             m_axis_*  clk                       0.45 ns
Register port             reg_*     cfg_clk                   1.60 ns
Pass-through              wp_*      clk                       0.55 ns
Every port in scan shift  all       clk or cfg_clk             4.0 ns
========================  ========  ==============  =================

At 1.2 GHz the same outside budgets leave the block 0.403 ns on the read
channel, 0.353 ns on the sector stream and 0.253 ns on the pass-through
(specification, section 13.3). In run 022 the tightest port path is
``m_axis_tready`` into the sector drain's registers, at +22.7 ps.

6. Write-path pass-through
==========================

``wp_out_valid`` and ``wp_out_side`` repeat ``wp_in_valid`` and
``wp_in_side`` exactly two ``clk`` cycles later, and ``wp_out_data``
carries ``wp_in_data`` of two cycles before while ``wp_out_valid`` is high
(interface manual, section 6). The pass-through has no ready and no reset,
and a core reset does not disturb it.

The pass-through occupies a band over the west macro column. Its input
pins stand at the west end of the north edge and each output pin lies
directly south of its input pin (section 3). The encoder's bus should
therefore reach the north edge above this band, and the write channel's
bus should leave from the south edge below it. Each side has 0.55 ns of
the cycle outside the block. The input budget's minimum delay is zero, so
the block holds its own hold buffers on every ``wp_in`` bit.

7. Power
========

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are
19 straps of each rail on M9, 1.6 um wide at a pitch of 10.8 um, each over
the full core height, and the chip's grid joins them on M9. M8 and M9
carry nothing but the block's grid.

Sign-off's power of the workload run at TT is 85.9 mW (run 021). The
table below gives its parts as sign-off's power report lists them. The
macros' part has two shares: what their Liberty views give at the
workload's activity, and the specification's estimate for each instance
(6 mW per 256x256, 3 mW per 64x256, 2 mW per 128x64 and 1.5 mW per
64x64), which sign-off adds to it.

=============================================  ========
Part                                           Power
=============================================  ========
SRAM macros, from their Liberty views          39.4 mW
SRAM macros, the specification's estimates     26.5 mW
Clock network                                   4.1 mW
Sequential cells                                8.4 mW
Combinational cells                             7.5 mW
Total                                          85.9 mW
=============================================  ========

Leakage is 1.2 mW of the total, almost all of it in the macros' views.
The logic takes 20.0 mW and the macros 65.9 mW. The macros' views are
typical-only models of no real memory, so both macro shares, and with
them the total and the drop, are estimates.

The specification gives the block 3% of the supply as its static drop on
each rail. Sign-off measured 1.17% (8.2 mV at 0.70 V) in run 021, from
the block's M9 pins, with both macro shares drawn at the macros. The
chip's own drop from its bumps to those pins adds to the block's. To stay
within the block's 3%, the chip's grid may therefore drop at most 1.83% of
the supply up to the M9 pins, or the chip's budget must account for the
sum of both. An integrator should budget the block's supply at 85.9 mW
until the memories' own power views replace both shares. With the
estimates alone (26.5 mW for the macros) the block would take about
46.5 mW, and its static drop, which follows the current, would be lower.

The 1.2 GHz grade takes 98.4 mW at TT with the workload run at 0.8333 ns
(run 022): 73.6 mW in the macros (Liberty views and estimates), 4.9 mW of
clock network, 10.2 mW of sequential and 9.8 mW of combinational cells.
Its static drop is 1.35% (9.5 mV). The estimates are sign-off's fixed
figures. At the same accesses per cycle they would be 31.8 mW at 1.2 GHz,
which would put the drop at about 1.43% by hand scaling, so the chip's
grid may drop at most about 1.57% of the supply up to the M9 pins for the
grade.

8. SRAM views
=============

The nine macros are the kit's fakeram and fakeregfile macros. Their Liberty
views are typical only and serve both corners, so sign-off derates their
cell delays by 10% (0.90 early, 1.10 late) and every timing figure of a
path through a macro is an estimate. Their power is what their
Liberty views give at the workload's activity plus the specification's
estimates (6 mW per 256x256, 3 mW per 64x256, 2 mW per 128x64 and 1.5 mW
per 64x64), which sign-off adds to each instance (section 7), and they
have no layout, so the GDS holds empty cells in their place. The real memories' views must replace all
three before tape-out, and the block's timing, power and drop must then be
checked again.

9. View check
=============

``make check-views`` runs one session for the abstract and one for each
mode and corner, from the views folder and the kit's libraries alone. It
fails unless the LEF pins equal the routed DEF's ports by name, layer and
position, the obstructions cover M1 to M7 over the core, VDD and VSS lie
on M9, each hand-off SDC loads without any sourced file, each Liberty view
has a pin for every port and an arc for every clocked port, and each mode
and corner gives worst setup within 15 ps and worst hold within 5 ps of
sign-off's figures. The SPEF files are the sign-off run's own extraction.
The layout tool's timer is set to sign-off's delay model for the views
and the check, since by default it times the inputs of a gate that carry
one signal as switching together, which sign-off does not. On the
layouts of run 021 and run 022 every figure agreed within 0.6 ps. ``make check-views
GRADE=1g2`` checks the grade's views against its own sign-off run.

10. Test
========

Scan shift runs both clocks at 10 ns (100 MHz) with ``scan_en`` and
``test_mode`` high. In functional use both inputs are held low. Chain
``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The chains are listed
below.

========  ========  ===================
Chains    Clock     Flip-flops a chain
========  ========  ===================
0 to 14   clk       412 to 414
15        cfg_clk   107
========  ========  ===================

The 6,295 flip-flops were flushed through all 16 chains on the routed
netlist by the project's scan shift simulation. The spare flip-flops (81
in the 1.0 GHz build, 84 in the grade) are in no chain and their clock
pins are tied low (section 11). The macros are not in the
chains, and ``test_mode`` keeps them from being written while the chains
shift.

11. Revision and spare cells
============================

``REVISION`` (address 0x03) reads ``MAJOR`` 1 and ``MINOR`` 2 of this
release and ``METAL``, which is 0 in the base layers of both grades and
counts the metal-only revisions of a part (interface manual, section 4.2).
Software that must tell a part fixed in metal from the first one reads
``METAL``. Each bit is a TIEHI and TIELO pair with its read gate, placed in
the top eight rows under the register-port pins (x 103.7 to 104.5 um,
y 170.1 to 172.0 um).

The base layers of both grades hold clusters of spare cells for logic
fixes in metal, about 2% of the placed cell area (specification, section
14.2). Every spare is named ``spare_cNNN_KIND``. Its inputs are tied to
the cluster's own TIELO, its outputs are open, and spare flip-flops and
clock gates are off the clock tree and the scan chains. The maps of the
cluster centres, in die coordinates and with the fenced group that a
cluster belongs to, are generated files in ``runs/``
(``021_spare_map.tsv`` for the 1.0 GHz build, ``022_spare_map_1g2.tsv``
for the grade). The table below gives the spares of each grade.

==============================  ==================  ==================
Figure                          1.0 GHz (run 021)   1.2 GHz (run 022)
==============================  ==================  ==================
Clusters                        81                  84
Spare cells                     1,134               1,176
Spare area                      146.4 um2           151.9 um2
Share of the placed cell area   2.03%               2.08%
Clusters in fenced regions      2 + 2 pass-through  2 + 1 pass-through,
                                                    23 syndrome band
Worst distance to a cluster     20.1 um             18.8 um
95th-percentile distance        10.6 um             10.3 um
==============================  ==================  ==================

12. Metal-only ECO
==================

A fix that the spares and the revision bits can carry is made as a
metal-only ECO on the signed-off base database (specification, section
14.3). The fix is written as a patch of the RTL and bench in ``eco/``
and a list of pin moves in ``eco/NAME.tcl``, with a sign-off
configuration ``signoff/fec_decoder-NAME.toml`` whose ``[frozen]`` table
holds the base's cells, fill, pins, outline and the layers M5 to M9.
``make signoff`` signs off the base and then each ECO, in the same run.
The ECO's GDS, DEF, netlist and parasitics are written to
``build/eco/NAME/results``. After the ECO's sign-off run,
``make views-eco-NAME`` writes its hand-off views to
``build/eco/NAME/views``.

Such a fix needs new masks of the changed layers only. The stage routes
the touched nets on M2 to M4 and logs the shapes that it removed and
added on each layer. The frozen check of the ECO's sign-off run holds
M5 to M9 and V4 to V9 to the base, so a fix needs at most the masks of
M1 to M4 and the vias V0 to V3. The dry run ``metal1``, which sets
``METAL`` to 1 by moving bit 0's read gate onto its TIEHI, changed one
M2 shape and two V1 cuts (run 023), so it needs the M2 and V1 masks
alone. A part built with it reads ``REVISION`` as 0x00010201.

An ECO's views are partly its own and partly the base's, as the table
below shows.

===================================================  ============================
View                                                 Source for the ECO
===================================================  ============================
``fec_decoder.gds``, ``.def``, ``.v``                The ECO's layout and netlist
``fec_decoder_SS.spef``, ``fec_decoder_FF.spef``     The ECO's sign-off run
``fec_decoder.lef``                                  The base's
Liberty views of both modes at SS and FF             The base's
``fec_decoder_func.sdc``, ``fec_decoder_shift.sdc``  The base's
===================================================  ============================

The dry run changes only M2 and V1 of two tie nets. Its pins and outline
are those of the base, and the layers above M4 are held, as its frozen
check shows. The LEF's obstructions cover M1 to M9 over the whole block,
so the base's LEF is the ECO's abstract. The moved nets carry constants,
so no timing arc of the block changes and the base's Liberty views serve
the ECO. The patch changes no constraint, and the hand-off SDCs name
neither tie net. The worst slacks of the two sign-off runs agree, as the
table below shows.

=====================  ==============  =============
Worst slack            Base (run 021)  ECO (run 023)
=====================  ==============  =============
Setup, func at SS      +83.8 ps        +83.8 ps
Setup, shift at SS     +370.2 ps       +370.2 ps
Hold, func at FF       +9.0 ps         +9.0 ps
Hold, shift at FF      +9.0 ps         +9.0 ps
=====================  ==============  =============

13. Compact derivative
======================

The compact derivative lays out the netlist of the 1.0 GHz build again in
a smaller outline, for chips that need the decoder in less area
(specification, section 15). Its ports, registers, clocks, resets, port
budgets, constraints and scan chains are those of the preceding sections,
and it runs at 1.0 GHz only. This section gives what differs from
``fec_decoder``, with the figures of the derivative's sign-off run (run
027) and its own checks.

The derivative reads the same ``REVISION`` as ``fec_decoder``
(0x00010200), so software cannot tell the two apart. A chip that must know
which layout it carries has to record that in its own identification. The
metal-only ECO of section 12 is made on the 1.0 GHz build only.

13.1 Outline and pins
---------------------

The die is 191.808 x 159.840 um (30,658.6 um2), 1.2 times as wide as tall
and 16.0% smaller than that of ``fec_decoder``. The core lies 2.16 um
inside it on every side (187.488 x 155.520 um). The macros keep the
placement rules of the specified block, with the estimate column against
the sector buffers' keep-out. Their lower left corners in die coordinates,
as the routed DEF gives them, are listed below.

=====================  ==================  =======  ======  ===========
Instance               Macro               x (um)   y (um)  Orientation
=====================  ==================  =======  ======  ===========
u_chan_buf0.u_macro    fakeram7_64x256       2.160  27.744  FN
u_chan_buf1.u_macro    fakeram7_64x256       2.160  85.344  FN
u_est_rf0.u_macro      fakeregfile_64x64    88.868  98.256  N
u_est_rf1.u_macro      fakeregfile_64x64    88.868  65.952  N
u_est_rf2.u_macro      fakeregfile_64x64    88.868  33.600  N
u_sector_buf0.u_macro  fakeram7_256x256    101.570   2.160  FN
u_sector_buf1.u_macro  fakeram7_256x256    156.398   2.160  N
u_rs_syn_rf.u_macro    fakeregfile_128x64  126.460  94.800  FN
u_rs_era_rf.u_macro    fakeregfile_128x64  156.398  94.800  N
=====================  ==================  =======  ======  ===========

``u_sector_buf0`` and ``u_rs_syn_rf`` stand 0.022 um toward their pins
from the rule's position, so that no M5 track lies just inside their pin
edges (run 026).

The pins keep the sides, order, layers and pitches of section 3, and their
placement follows the macros rather than the coordinates of
``fec_decoder`` (specification, section 15.3). The register port is
centred over the estimate column. The ``m_axis`` group starts at the
sector buffers' keep-out (y 88.32 um) and stays within 10 um north of it,
and the pass-through pins stay over the channel-buffer column, so these
two groups keep the ranges of ``fec_decoder``. The other groups move with
the macros. The pins are grouped by edge as below, with coordinates taken
as in section 3.

=====  ====================  =====================================  =====  ==========  ==================
Edge   Interface             Ports                                  Layer  Pitch (um)  Range (um)
=====  ====================  =====================================  =====  ==========  ==================
North  Pass-through inputs   wp_in_*                                M5          0.096  x 6.108 to 31.356
North  Register port         reg_*, cfg_clk, cfg_rst_n              M5          0.096  x 89.34 to 96.64
North  Core clock and reset  clk, rst_n                             M5          0.384  x 95.92 to 96.30
South  Pass-through outputs  wp_out_*                               M5          0.096  x 6.108 to 31.356
South  Test                  scan_en, test_mode, scan_in, scan_out  M5          0.384  x 61.98 to 74.65
West   Read channel          rx_*                                   M4          0.096  y 78.92 to 80.84
East   Sector stream         m_axis_*                               M4          0.096  y 88.33 to 95.05
=====  ====================  =====================================  =====  ==========  ==================

The chip must therefore place the derivative with its own LEF, since the
LEF of ``fec_decoder`` matches neither its outline nor its pins. As in
``fec_decoder``, the LEF obstructs M1 to M9 over the whole block.

13.2 Clocks
-----------

The derivative's clock trees follow the same plan and start at the same
pins. The insertion delay and the spread at the port registers, measured
as in section 4, are compared with those of the 1.0 GHz build in the
table below. The chip's clock tree must allow for the derivative's own
figures.

=============  =========  ========  ========  ==================================
Build          Clock      SS        FF        Spread at the port registers, SS
=============  =========  ========  ========  ==================================
1.0 GHz build  clk        226.0 ps  133.2 ps  8.5 ps
1.0 GHz build  cfg_clk    115.2 ps  62.7 ps   2.6 ps
Derivative     clk        236.4 ps  139.4 ps  13.4 ps
Derivative     cfg_clk    75.9 ps   41.4 ps   0.4 ps
=============  =========  ========  ========  ==================================

Both spreads stay within the specification's limit of 5% of the clock
period.

13.3 Power and drop
-------------------

The derivative has the grid of ``fec_decoder`` at the same strap pitch.
Its narrower core takes 17 straps of ``VDD`` and 18 of ``VSS`` on M9, 1.6
um wide at a pitch of 10.8 um over the full core height, and these are its
supply pins.

Sign-off's power of the workload run at TT is 86.6 mW, against 85.9 mW for
the 1.0 GHz build. It is made up of 66.0 mW in the macros (Liberty views
and the specification's estimates), 4.1 mW of clock network, 8.5 mW of
sequential and 8.1 mW of combinational cells.

Sign-off measured a static drop of 1.24% (8.7 mV) on ``VDD`` over its 17
pin shapes and 1.11% on ``VSS`` over its 18, with the worst point at
``u_est_rf0``. The 1.0 GHz build drops 1.17%. The plan had estimated about
1.6% from the higher current density over the narrower lane strip
(specification, section 15.6). The measured drop did not need a tighter
strap pitch, so the pitch is that of ``fec_decoder``. The macros' power
rests on their typical-only views and the specification's estimates, so
the power and the drop are estimates (section 8). To stay within the
block's 3%, the chip's grid may drop at most 1.76% of the supply up to the
derivative's M9 pins.

13.4 Timing
-----------

The derivative is signed off under the same constraints and port budgets
as ``fec_decoder`` (section 5). The worst slacks of its sign-off run are
compared with those of the 1.0 GHz build in the table below.

=====================  =======================  ====================
Worst slack            1.0 GHz build (run 021)  Derivative (run 027)
=====================  =======================  ====================
Setup, func at SS      +83.8 ps                 +59.3 ps
Setup, shift at SS     +370.2 ps                +379.1 ps
Hold, func at FF       +9.0 ps                  +8.3 ps
Hold, shift at FF      +9.0 ps                  +8.3 ps
=====================  =======================  ====================

The derivative's worst setup path lies inside the RS solver, from
``u_rs_solver.cycle[3]`` to ``u_rs_solver.modified[2][2]``. Its worst hold
path runs from the ``wp_in_data[73]`` input into the pass-through's first
stage.

``make check-views GRADE=compact`` read the derivative's views alone. Its
735 LEF pins equal the routed DEF's ports by name, layer and position,
``VDD`` and ``VSS`` lie on M9 only, and the obstructions cover the core on
M1 to M7. The worst slacks of the views agreed with sign-off within 0.1 ps
in every mode and corner, as the table below shows.

===============  ===========  ==============  ==========  =============
Mode and corner  Setup views  Setup sign-off  Hold views  Hold sign-off
===============  ===========  ==============  ==========  =============
func, SS         59.4 ps      59.3 ps         32.3 ps     32.2 ps
func, FF         306.6 ps     306.6 ps        8.3 ps      8.3 ps
shift, SS        379.1 ps     379.1 ps        32.3 ps     32.2 ps
shift, FF        693.4 ps     693.5 ps        8.3 ps      8.3 ps
===============  ===========  ==============  ==========  =============

13.5 Shifter paths
------------------

The derivative's shifter table (``fec_decoder_shifter_paths.tsv`` in its
views, kept as ``runs/027_shifter_paths_compact.tsv``) lists the same
1,344 paths as that of ``fec_decoder``. The table below sums up its
endpoint paths beside those of the 1.0 GHz build.

===================  ===================================  ==================================
Figure               1.0 GHz build (run 021)              Derivative (run 027)
===================  ===================================  ==================================
Longest wire         198.0 um (row 2, backward, lane 10)  347.9 um (row 0, forward, lane 1)
Mean wire            117.6 um                             137.4 um
Worst shifter slack  +112.1 ps (row 2, backward, lane 6)  +92.2 ps (row 2, backward, lane 0)
===================  ===================================  ==================================

The wires are longer because global placement put about half of the
lanes' registers (1,026 of 2,048) outside the lane strip (specification,
section 15.4), most of them beyond the estimate column above the sector
buffers and as far east as the RS syndrome register file. The cells of
the forward rotation follow them, so paths to lanes inside the strip grow
as well. Every shifter path still has at least 92 ps of slack. A
placement density of 0.65 and a fence holding the lanes in the strip
were routed and not taken (run 026).

13.6 Test, revision bits and spares
-----------------------------------

The 16 scan chains of section 10 hold 412 to 415 flip-flops in each
``clk`` chain, and the project's scan shift simulation flushed all 6,295
flip-flops through them on the derivative's routed netlist. The tie pairs
of the revision bits stand under the register port at x 92.6 to 93.5 um,
y 155.5 to 157.4 um. The base layers hold 81 spare clusters of 1,134
cells, 2.02% of the placed cell area, and every cell lies within 17.4 um
of a cluster. The map of the cluster centres is
``runs/027_spare_map_compact.tsv``.

13.7 Views
----------

``make views GRADE=compact`` writes the derivative's views to
``build/views_compact/``, with the file names of section 2. They describe
the derivative's own layout, so they are not interchangeable with the
views of ``fec_decoder``. The LEF, GDS, DEF and SPEF hold another outline,
other pin positions and other wiring, and the Liberty views and SDCs hold
the derivative's own timing and reference registers. A chip takes the
whole set of the block that it places.

14. Make targets
================

The table below gives the make target that writes or checks each
hand-off item.

============================  ===============================================================
Target                        Result
============================  ===============================================================
``make final``                Routed layout and GDS in the flow's build folder
``make views``                Every file of section 2 in ``build/views/``
``GRADE=1g2``                 Added to any target, the same for the 1.2 GHz grade, in
                              ``build/flow_1g2/`` and ``build/views_1g2/``
``GRADE=compact``             Added to any target, the same for the compact derivative, in
                              ``build/flow_compact/`` and ``build/views_compact/``
``make check-views``          The view check of section 9
``make views-eco-NAME``       The GDS, DEF, netlist and SPEF of the ECO ``NAME`` in
                              ``build/eco/NAME/views``, after its sign-off run (section 12)
``make strip-report``         Placed density of the lane strip and of each region around it,
                              on the legal placement
``make strip-report-final``   The same on the final DEF
``make signoff``              All of the above from a clean checkout, the whole sign-off run
                              and the project's own checks
============================  ===============================================================
