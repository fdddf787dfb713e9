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

No figure in these notes is a measurement. The sizes, budgets and powers
are targets or estimates, and the measured figures are recorded in
``runs/`` as the runs that give them are made.

2. Views
========

``make views`` builds the hand-off views from the routed design and writes
them to ``build/views/``. They are listed below.

+--------------+--------------------------+----------------------------------------------------------+
| View         | File                     | Content                                                  |
+==============+==========================+==========================================================+
| Layout       | fec_decoder.gds          | Routed layout with the standard cells merged. The kit's  |
|              |                          | SRAM macros have no layout, so each stands as an empty   |
|              |                          | cell of its own name, to be replaced by the real memory  |
+--------------+--------------------------+----------------------------------------------------------+
| Abstract     | fec_decoder.lef          | Outline, signal pins, supply pins on M9, obstructions    |
+--------------+--------------------------+----------------------------------------------------------+
| Timing, slow | fec_decoder_SS.lib       | SS corner, 0.63 V, 100 C                                 |
+--------------+--------------------------+----------------------------------------------------------+
| Timing, fast | fec_decoder_FF.lib       | FF corner, 0.77 V, 0 C                                   |
+--------------+--------------------------+----------------------------------------------------------+
| Netlist      | fec_decoder.v            | Routed netlist with scan chains and the macros as        |
|              |                          | instances                                                |
+--------------+--------------------------+----------------------------------------------------------+
| Parasitics   | fec_decoder_SS.spef,     | Extracted from the routed layout, one file a corner      |
|              | fec_decoder_FF.spef      |                                                          |
+--------------+--------------------------+----------------------------------------------------------+
| Constraints  | fec_decoder_func.sdc,    | The block's constraints in functional and scan shift     |
|              | fec_decoder_shift.sdc    | mode                                                     |
+--------------+--------------------------+----------------------------------------------------------+

Each timing view is written from a session that holds its own corner
only. The views model the clock insertion delay inside the block and put
no driving cell on the clock inputs, so the chip's own clock drivers
apply.

The SRAM macros have typical timing views only. The block's internal paths
through them are signed off with those views derated by 10%, so their
slack is an estimate. The port arcs of the block's timing views start or
end at registers and pass through no macro.

3. Outline and pins
===================

The outline is a rectangle 1.2 times as wide as tall. Its size is fixed at
RTL freeze from the cell area of the first synthesis (specification,
section 9.1). For the expected cell area it lies between 202.3 x 168.6 um
and 215.1 x 179.3 um. The pins are grouped by edge as below, and their
exact places are in the LEF view.

=====  ====================  =====================================  =====
Edge   Interface             Ports                                  Layer
=====  ====================  =====================================  =====
North  Register port         reg_*, cfg_clk, cfg_rst_n              M5
North  Core clock and reset  clk, rst_n                             M5
North  Pass-through inputs   wp_in_*                                M5
South  Pass-through outputs  wp_out_*                               M5
South  Test                  scan_en, test_mode, scan_in, scan_out  M5
West   Read channel          rx_*                                   M4
East   Sector stream         m_axis_*                               M4
=====  ====================  =====================================  =====

The block uses every metal layer from M1 to M9, so no chip signal can be
routed over it. The write path's bus crosses it through the pass-through
instead (section 6).

4. Clocks and resets
====================

The block has two clocks and two resets, listed below.

=========  =================  =========  ==================================================
Pin        Kind               Frequency  Notes
=========  =================  =========  ==================================================
clk        Clock              1.0 GHz    Core, pass-through, read channel and sector stream
cfg_clk    Clock              250 MHz    Register port, asynchronous to clk
rst_n      Reset, active low             Asynchronous, synchronised inside to clk
cfg_rst_n  Reset, active low             Asynchronous, synchronised inside to cfg_clk
=========  =================  =========  ==================================================

Either reset may be asserted and released at any time, alone or with the
other, and a pulse must cover at least three rising edges of its running
clock. What each reset alone does is given in the interface manual,
section 5. The pass-through is never reset.

The port budgets count from the mean clock arrival at the block's
registers, which the timing views include as the clock insertion delay.
The register port is timed against ``cfg_clk`` as it enters the block. A
chip that makes ``cfg_clk`` by dividing another clock must bring that
divided clock to the ``cfg_clk`` pin and time the register port against
it there, not against its source.

5. Port budgets
===============

Each interface leaves the chip the share of the cycle below, in both
directions, counted from the clock at the block's registers. Every port of
the block has a register at its pin. The budgets assume a ``BUFx2`` driver
and a load of 5 fF at each port.

========================  ========  ==============  =================
Interface                 Ports     Clock           Outside the block
========================  ========  ==============  =================
Read channel              rx_*      clk                       0.40 ns
Sector stream             m_axis_*  clk                       0.45 ns
Register port             reg_*     cfg_clk                   1.60 ns
Pass-through              wp_*      clk                       0.55 ns
Every port in scan shift  all       clk or cfg_clk             4.0 ns
========================  ========  ==============  =================

6. Write-path pass-through
==========================

``wp_out_valid`` and ``wp_out_side`` repeat ``wp_in_valid`` and
``wp_in_side`` exactly two ``clk`` cycles later, and ``wp_out_data``
carries ``wp_in_data`` of two cycles before while ``wp_out_valid`` is high
(interface manual, section 6). The pass-through has no ready and no reset,
and a core reset does not disturb it.

The pass-through occupies a band over the west macro column. Its 264 input
pins stand at the west end of the north edge, spread over about 38 um, and
each output pin lies directly south of its input pin on the south edge.
The encoder's bus should therefore reach the north edge above this band,
and the write channel's bus should leave from the south edge below it.
Each side has 0.55 ns of the cycle outside the block.

7. Power
========

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
M9 straps that cross the block, each over its full length, and the chip's
grid joins them on M9. M8 and M9 carry nothing but the block's grid.

The block's own static drop is held to 3% of the supply on each rail,
21 mV at 0.70 V, measured from its M9 pins with the power of the
workload run. The chip's drop up to those pins adds to it and must be
budgeted at the chip. The SRAM power of 26.5 mW in that analysis is an
estimate, because the macros have typical views only.

8. Test
=======

Scan shift runs both clocks at 10 ns (100 MHz) with ``scan_en`` and
``test_mode`` high. In functional use both inputs are held low. Chain
``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 are
clocked by ``clk`` and chain 15 by ``cfg_clk``. The length of each chain
is recorded in ``runs/`` by the run that stitches the chains. The macros
are not in the chains, and ``test_mode`` keeps them from being written
while the chains shift.
