.. ------------------------------------------------------------------
.. release_notes.rst
.. Release notes of fec_decoder 1.0
.. ------------------------------------------------------------------

==============================
fec_decoder Release 1.0 Notes
==============================

1. Release
==========

Release 1.0 hands over ``fec_decoder``, the read-path FEC decoder of the
archival optical-disc controller, as one flat ASAP7 macro at 1.0 GHz with
32 flip lanes and nine SRAM macros. It holds the RTL and its testbench,
the reference model and its cases, the constraints of both modes, the
synthesis, floorplan, grid, scan, clock-tree and routing scripts, the
sign-off configuration with the specification's locked limits, and the
records of every run that decided something. ``make views`` writes the
hand-off views (GDS, LEF, Liberty at SS and FF for both modes, netlist,
SPEF, SDC and the shifter path table) from the routed layout, as the
integration notes describe.

The layout of the release was signed off by the whole sign-off run of
run 011, which ended in SIGNOFF PASS and recorded its figures in
``runs/signoff.csv``, and again by the release run from a clean checkout
(run 012, section 5).

2. Targets and results
======================

The table compares the specification's targets with the figures of
run 011. Sign-off measured them unless the last column names another
source.

=============================================  ===============================  ===============================  =========================
Target                                         Specification                    Run 011                          Source
=============================================  ===============================  ===============================  =========================
Setup at SS, 0.63 V, 100 C, 5% OCV, 1.0 GHz    slack >= 0                       +72.7 ps                         sign-off, func SS
Hold at SS and FF, both modes                  slack >= 0                       +9.1 ps (func and shift, FF)     sign-off
Register-port clock                            250 MHz                          met                              sign-off
Sector interval at the pass limit              <= 3,456 cycles                  3,456 cycles                     bench ``test=workload``
Cells                                          about 50,000                     45,767 synthesized, 53,574       sign-off
                                                                                placed
Outline                                        1.2:1, fixed at RTL freeze       209.304 x 174.420 um             sign-off, floorplan check
Starting utilization                           46%                              45.96%                           floorplan check
SLVT share                                     <= 28% of cells                  3.05%                            ``scripts/slvt_share.py``
Static IR drop with the specified SRAM power   <= 3% per rail                   1.17% (estimate)                 sign-off
Signal and power layers                        M1 to M7, M8 and M9 power        as specified                     sign-off
DRC, LVS, routing                              clean                            clean                            sign-off
Port skew at the port registers                50 ps for clk (sign-off)         8.3 ps                           sign-off
Line and branch coverage                       >= 90%                           100% and 99.7%                   sign-off
Mutants, all and control                       26 of 30, 14 of 20               27 of 30, 19 of 20               sign-off
Scan                                           16 chains, one domain each       16 chains, 6,295 flip-flops      scan shift simulation
Unknown control outputs after reset            none                             none, RTL and routed netlist     four-state simulation
=============================================  ===============================  ===============================  =========================

3. Known limits and open items
==============================

The limits below stand in the release. None fails a check, and each is
written down where its cause is recorded.

* The SRAM macros have typical-only Liberty views, so sign-off derates
  their cell delays by 10% and every path through a macro is an estimate.
  Their power is the specification's estimate, and the GDS holds empty
  cells in their place (integration notes, section 8).
* Four mutants survive: a core-reset term of a syndrome-row clock-gate
  enable, a channel-buffer read select, the settings acknowledge and an
  equivalent case of the RS solver's locator. The test plan gives the
  reason for each (``tb/README.rst``, section 6).
* The workload's RS traffic is almost all errors-only decoding. In the
  model's run of case ``workload``, 383 of its 384 RS codewords have an
  overflowed erasure list, so the sustained run measures the solver's
  errors-only path. Erasure decoding is covered by the shorter cases.
* The thinnest hold margin is +9.1 ps at FF, on direct scan hops between
  neighbouring flip-flops of the counter bank, whose capture leaf is
  19 ps later than the launch leaf. The flow repairs hold to 10 ps
  (run 011).
* The worst setup path, the 32-bit codeword counter, moved from +159.6 ps
  to +72.7 ps between runs 010 and 011 because repair chose other cells
  for it. The flow gives it no margin of its own (run 011, section 5).
* The Makefile pins the layout stages at twelve threads. Builds at four,
  eight and twelve threads gave the same routed DEF byte for byte
  (run 013). Other counts were not tried.
* The placer put the syndrome rows in the north half of the lane array
  and the lanes in the south half, not the central band of the
  specification's section 9.3, which only the pass-through's regions
  enforce. Every shifter path meets setup (``fec_decoder_shifter_paths.tsv``
  in the views).
* The kit has no LVS deck, so sign-off's LVS traces the GDS's metal to the
  cells' pins and extracts no device. The kit has no antenna rules.
* Equivalence is proved with ``scan_en`` and ``test_mode`` low. The scan
  path is covered by the scan shift simulation only.
* The hand-off views time the block's port paths at FF up to 9.4 ps
  more pessimistically than sign-off, because the layout tool's timer,
  which writes the Liberty views, differs there (integration notes,
  section 9).
* LANES is fixed at 32. The 16-lane build that the requirements accept is
  not in the RTL, and its cell count of about 31,500 is an estimate from
  unit syntheses (run 001).

4. Closed in this release
=========================

The outline is set in the flow and no longer follows the netlist
(run 010). The scan input hold repair got the margin that routing takes
from its long pin wires (run 011). The ``!write_last`` control mutant is
caught by a back-to-back case at the pass limit. The hand-off SDCs stand
alone, Liberty views exist for both modes, and ``make check-views`` holds
the views to sign-off. The full shifter path table is part of the views.

5. Release run
==============

Release 1.0 is commit ``5952b4b``. A ``make signoff``
from a fresh clone of it, with an empty build folder and an empty home
folder, rebuilt the layout that run 011 recorded, byte for byte, and ended
in SIGNOFF PASS with 29 checks, the record check included, with the
project's own checks and the view check passing (run 012, 20 min 43 s).
The same commit passed continuous integration in 7 min 52 s. The commits
after it add only records, documents and a Makefile comment.
