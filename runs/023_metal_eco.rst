.. ------------------------------------------------------------------
.. 023_metal_eco.rst
.. Dry run of the metal-only ECO on the 1.0 GHz base
.. ------------------------------------------------------------------

=====================================================
Run 023: Metal-Only ECO Dry Run (REVISION METAL 1)
=====================================================

1. Run
======

The dry run ``metal1`` sets ``METAL`` of ``REVISION`` from 0 to 1 on the
routed 1.0 GHz base of run 021 (``6_final.def`` MD5 ``06e597dc...``). Its
patch ``eco/metal1.patch`` changes ``REVISION_METAL`` in
``rtl/config_regs.sv`` and the expected value in the bench, and its
script ``eco/metal1.tcl`` moves bit 0's read gate input from the net of
its TIELO to that of its TIEHI. ``make eco-metal1`` made the patched copy
and its synthesis and ran the ECO stage, whose log reads::

    ECO: u_config_regs.g_metal\[0\].u_metal_bit.u_read/A from _008032_ to _018713_
    ECO: touched nets: _008032_, _018713_
    ECO: other nets with new wiring: 0
    ECO: layer V1       2 shapes removed,     2 added, on 2 nets
    ECO: layer M2       1 shapes removed,     1 added, on 2 nets
    ECO: layers above M4 unchanged

The stage took about 35 s with the GDS merge. The ECO's DEF has MD5
``cefb0e1ab7d2f9cb735865a83b828d24``. Its sign-off ran with
``--record``::

    signoff run signoff/fec_decoder-metal1.toml --record

and ended in SIGNOFF PASS::

    PASS  bench        16 of 16 items passed, 306 s
    PASS  frozen       14 of 14 items passed, 538 s
    PASS  equiv        6 of 6 items passed, 539 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS fec_decoder-metal1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The bench ran on the patched copy, whose register run expects
0x00010201 at 0x03, and the equivalence check compared the ECO's netlist
with the synthesis of the patched RTL. The forced read of the revision
bits on the ECO's netlist read 0x00010201 with nothing forced and
flipped each bit alone.

2. Frozen check and goals
=========================

The table below gives the frozen check's figures against the base DEF,
which are also the ECO configuration's goals.

=================  =======  ====
Figure             Run 023  Goal
=================  =======  ====
cells_added        0        0
cells_removed      0        0
cells_resized      0        0
cells_moved        0        0
nets_rerouted      2        2
=================  =======  ====

``base_layers``, ``pins``, ``outline`` and the layers M5 to M9 with V4 to
V9 passed with no change. The change needs new M2 and V1 masks alone.

3. Timing of the changed nets
=============================

Both re-routed nets are constants and carry no timing arc. The path
through bit 0's read gate runs from the address register ``addr_pin``
through the decode and the gate into ``reg_rdata[0]`` on ``cfg_clk``.
Timed in the layout tool with sign-off's parasitics of run 023 and
sign-off's delay model, it has +3478.2 ps of setup slack at SS and
+259.3 ps of hold slack. The whole design's figures equal the base's:
setup +83.8 ps, hold +9.0 ps, power 85.9 mW and IR drop 1.17%.

4. Not checked
==============

``make views`` was not run on the ECO's database, and the base's LEF and
Liberty views are taken for it (integration notes, section 12). The run
used no logic spare, so no spare was reconnected or timed.
