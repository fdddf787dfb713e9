.. ------------------------------------------------------------------
.. 003_second_signoff.rst
.. Second whole sign-off run, after the flow fixes
.. ------------------------------------------------------------------

============================================
Run 003: Second Whole Sign-Off
============================================

1. Run
======

The flow of commit ``e608472`` rebuilt the layout from the RTL of commit
``68834c8`` (``make final views``, 2 min 14 s on twelve threads), and the
whole sign-off run took about 11 minutes. Every check that run 002 had
failed now passes. The run ended in SIGNOFF FAIL on one item only, because
``runs/signoff.csv`` did not exist yet. Run 004 repeats it with
``--record``.

2. Causes and fixes
===================

The fixes followed the diagnosis of run 002.

- The scan-enable nets take their own names, so the final netlist reads
  and every loaded net has parasitics.
- ``test_mode`` and ``scan_en`` get kept buffer trees. The stock repair
  skips nets that case analysis holds constant, and sign-off still judges
  their slew.
- After the functional repair the flow reads the shift-mode constraints and
  repairs hold there too, with 25 ps more margin on the scan-input paths.
  A flat margin of 30 ps had closed shift hold at the cost of 4,779
  buffers, against 136 for the scan inputs alone.
- The erasure append of the RS accumulator writes through fixed slices. The
  variable part-select had come out of Yosys as a negative-base select that
  simulated wrongly, so the mutant check's Yosys-read build had failed the
  workload run.
- Six surviving mutants got better tests (a dense-error case, a framing
  error in the second sector buffer, counter reads across a core reset and
  a sideband hold check).

3. Results
==========

The lines below are taken from the sign-off log.

::

    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 19 pin shapes on M9
    ERROR record       runs/signoff.csv has no row for fec_decoder

The table compares the main figures with those of run 002.

========================  =========  =========
Figure                    Run 002    Run 003
========================  =========  =========
setup, func, SS           +48.1 ps   +51.9 ps
hold, func, FF            +9.6 ps    +9.7 ps
hold, shift, SS           -33.9 ps   +30.9 ps
hold, shift, FF           -31.5 ps   +9.7 ps
slew misses, SS           9          0
clock latency, SS         259.6 ps   233.6 ps
clock skew                29.4 ps    18.8 ps
port skew                 9.6 ps     9.5 ps
clock slew, TT            31.0 ps    26.2 ps
placed cells              52,463     52,386
cell area                 7,083 um2  7,102 um2
static IR drop            not run    1.17%
power, workload           not run    85.96 mW
mutants caught            not run    90% and 90%
lines, branches covered   99.5%      100%, 99.7%
========================  =========  =========

4. Unchecked
============

The static drop is fed at the block's 19 supply pin shapes on M9 as ideal
sources, which is how the chip feeds the macro. The chip's own drop comes on
top. The SRAM timing and power figures rest on typical-only views and are
estimates. Glitch power is left out because the activity comes from a
simulation without cell delays. The project's own checks (``make
own-checks``) passed on this layout: the four-state reset simulation on the
RTL and on the final netlist, the scan shift through all 16 chains (6,295
flip-flops), an SLVT share of 3.00% and the floorplan and scan targets.
