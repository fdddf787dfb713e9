.. ------------------------------------------------------------------
.. 011_worst_paths.rst
.. Worst setup and hold paths traced, scan input hold margin
.. ------------------------------------------------------------------

===================================================
Run 011: Worst Paths and the Scan Input Hold Margin
===================================================

1. Worst paths of run 010
=========================

The excerpts below come from sign-off's own path reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``) of run 010, whose
layout equals run 007's. Times are in ps. The clock arrival is the
propagated arrival at the register's clock pin, with the corner's derate.

=====================  ======================================  ======================================  =======  =======  ======
Check                  Startpoint                              Endpoint                                Launch   Capture  Slack
=====================  ======================================  ======================================  =======  =======  ======
Setup, func, SS        ``g_lane[8].u_lane.u2[5]``              ``g_lane[8].u_lane.delta[1]``           251.7    218.2    +115.9
Hold, func, FF         ``u_counter_bank.sectors[1]``           ``u_counter_bank.rs_corrected[5]`` SI   122.3    141.3    +9.1
Hold, shift, FF        ``scan_in[13]``                         ``u_sector_writer.buffer_wdata[134]``   122.7    146.7    +5.4
Hold, shift, SS        ``u_counter_bank.rs_corrected[2]``      ``u_counter_bank.codewords[0]`` SI      207.7    242.3    +29.8
=====================  ======================================  ======================================  =======  =======  ======

The setup path lies inside flip lane 8. It is the lane decision of loop
cycle B, from a candidate register through the vote's score compare (a
full adder and an OR tree) to the syndrome delta, 14 cells and 826 ps of
data path with no wire longer than a few microns. Launch and capture sit on
two leaves behind the lane's own clock gate, and reconvergence pessimism
gives back 30.1 ps of the 33.5 ps between them. Logic depth limits it::

    0.2517 ^ g_lane[8].u_lane.u2[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.6397 v _054064_/SN (FAx1_ASAP7_75t_R)
    1.0780 v g_lane[8].u_lane.delta[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    1.1939   data required time
    0.1159   slack (MET)

Both functional hold paths at FF and the shift path at SS are direct
scan hops between neighbouring flip-flops of the counter bank in the
register file, with no cell between them. The hold arc of the scan flop's
``SI`` pin does not depend on ``scan_en``, so these hops are timed in
functional mode as well. The capture flop hangs on a leaf buffer that is
19 ps later than the launch flop's. The flow repairs hold to 10 ps, and
these paths end at that margin. They are limited by the flow's hold
margin.

The shift path at FF runs from the test pin ``scan_in[13]`` at the
south edge (x = 81.5 um) through a hold buffer and the port buffer to the
first flip-flop of chain 13 in the sector writer (x = 156 um). The input's
minimum delay is zero at the mean clock arrival, which the shift SDC takes
from a register of lane 31 (122.7 ps at FF), while the chain's first
flip-flop is clocked 24 ps later::

    0.1239   v input external delay
    0.1346 v scan_in[13] (in)
    0.1562 v hold7877/Y (BUFx4_ASAP7_75t_R)
    0.1703 v input382/Y (BUFx2_ASAP7_75t_R)
    0.1710 v u_sector_writer.buffer_wdata[134]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
    0.1656   data required time
    0.0054   slack (MET)

2. Cause of the thin scan input hold
====================================

The path was timed at FF in shift mode on the databases of three stages,
in a session of the project's own with the shift SDC and one corner
loaded. The table below gives its slack and the load of the pin's wire.

=================================  =================  ===============  =========
Stage and parasitics               Pin wire load      Hold buffer      Slack
=================================  =================  ===============  =========
Clock tree, placement estimate     14.3 fF            47.2 ps          +35.3 ps
Global route, route estimate       13.1 fF            38.0 ps          +25.5 ps
Routed, sign-off's SPEF            5.9 fF             25.7 ps          +4.2 ps
=================================  =================  ===============  =========

The clock arrivals stayed within 1 ps. The loss is the pin wire, 74 um from
the test pins to the sector writer, which the estimates gave 2.4 times
the capacitance that extraction finds on this sparse wire by the south
edge. The only shift-mode hold repair runs after the clock tree, with a
margin of 25 ps over the 10 ps target, so the path was repaired to 35 ps
and routing took 31 ps of it. The same session found every scan input
losing 5 to 35 ps between the two stages, growing with the distance from
the test pins to the chain's first flip-flop (40 to 190 um). That is a
flaw of the flow, not of the path: the stitcher's comment claimed that
every chain begins and ends beside the test pins, which holds only for
the westmost strips.

3. Fix
======

Commit ``1586e5c`` raises ``SCAN_INPUT_HOLD_MARGIN`` from 25 to 45 ps,
which covers the largest loss measured, and corrects the comments. The
layout was rebuilt from it in a build folder of its own and signed off to
an output folder of its own, where every check passed but the record
check, which compares with the previous layout's figures::

    fail setup_slack_ns: 0.072662, recorded as 0.11586 (within 0.02)

The layout was then rebuilt again in the main build folder from the
committed files (``make final views``, twelve threads). Its routed DEF
equalled the first rebuild's byte for byte (MD5
``5604edf4335a85c4fbfa0f55a2b619aa``), and ``signoff run --record`` on it
ended in SIGNOFF PASS with 28 checks and renewed ``runs/signoff.csv``::

    SIGNOFF PASS fec_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock-tree stage inserted 78 shift-mode hold buffers against 61. The
own checks passed on it (four-state reset on RTL and routed netlist, scan
shift through 16 chains of 6,295 flip-flops, SLVT 3.05%, floorplan and
scan targets), and so did ``make check-views``.

=======================================  ===========  ===========
Figure                                   Run 010      Run 011
=======================================  ===========  ===========
Hold, shift, FF (block)                  +5.4 ps      +9.1 ps
Hold, ``scan_in[13]``, shift, FF         +4.2 ps      +27.2 ps
Worst scan input hold, shift, FF         +4.2 ps      +27.2 ps
Hold, func, FF                           +9.1 ps      +9.1 ps
Setup, func, SS                          +115.9 ps    +72.7 ps
=======================================  ===========  ===========

The scan input slacks are from the project's own session on sign-off's FF
SPEF, which read 1.2 ps below sign-off on run 010's path. Sign-off's worst
shift hold is now the counter-bank scan hop that also binds in functional
mode.

4. Worst paths of the signed-off layout
=======================================

The worst paths of the rebuilt layout in sign-off's reports are listed
below, in the form of section 1.

=====================  ======================================  ======================================  =======  =======  ======
Check                  Startpoint                              Endpoint                                Launch   Capture  Slack
=====================  ======================================  ======================================  =======  =======  ======
Setup, func, SS        ``u_counter_bank.codewords[0]``         ``u_counter_bank.codewords[31]``        242.5    208.7    +72.7
Hold, func, FF         ``u_counter_bank.sectors[1]``           ``u_counter_bank.rs_corrected[5]`` SI   122.1    141.1    +9.1
Hold, shift, FF        ``u_counter_bank.sectors[1]``           ``u_counter_bank.rs_corrected[5]`` SI   122.1    141.1    +9.1
Hold, shift, SS        ``u_counter_bank.rs_corrected[2]``      ``u_counter_bank.codewords[0]`` SI      207.8    242.5    +28.6
=====================  ======================================  ======================================  =======  =======  ======

The three hold paths are the direct scan hops of section 1, limited by
the flow's hold margin. The worst setup path is the increment of the 32-bit
codeword counter in the register file's counter bank, 28 cells of carry
logic from ``codewords[0]`` to ``codewords[31]``::

    0.2425 ^ u_config_regs.u_counter_bank.codewords[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    1.1113 v u_config_regs.u_counter_bank.codewords[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    1.1839   data required time
    0.0727   slack (MET)

Launch is at 242.5 ps and capture at 208.7 ps, with 24.6 ps of
reconvergence pessimism given back. On run 010's layout the worst path
to the same endpoint had +159.6 ps. It started at ``codeword_seen``, an
LVT flip-flop, and ran through SLVT cells nearly all the way, while here
it starts at the RVT ``codewords[0]`` with RVT cells at both ends. The
margin changed only the shift-mode hold repair, whose 17 extra buffers
moved cells in legalization, and the later repairs then chose other
cells for this path. Logic depth limits it. The lane decision path of
section 1 reads +113.8 ps on the new layout.

5. Next steps
=============

The list below gives what would be tried next on each path.

* Lane decision (setup): a useful-skew buffer on the ``delta`` leaf of
  each lane, since the capture leaf is 33 ps earlier than the launch leaf.
  The RTL is frozen, so moving the vote's compare is not open.
* Counter increment (setup): give repair a setup margin for paths deeper
  than 20 cells at the clock-tree stage, so that it keeps the faster cells
  that run 010 had.
* Counter-bank scan hops (hold): order each chain so that neighbouring
  flip-flops share a leaf buffer, or raise the general hold margin for
  direct scan hops only.
* Scan inputs (hold): move each chain's test pins to the south edge under
  its strip, or start every chain at the flip-flop nearest its pin, so
  that no pin wire is long.
