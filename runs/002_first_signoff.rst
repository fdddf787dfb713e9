.. ------------------------------------------------------------------
.. 002_first_signoff.rst
.. First layout to GDS and first whole sign-off run
.. ------------------------------------------------------------------

===========================================
Run 002: First Layout and Whole Sign-Off
===========================================

1. Run
======

The flow of commit ``ca5fd46`` took the RTL of commit ``3145f60`` from
synthesis to GDS in about four minutes on eight threads (``make final``).
The whole sign-off run (``signoff run signoff/fec_decoder.toml``) then took
10 min 50 s and ended in SIGNOFF FAIL with 17 checks passed.

The flow's own final report gave a setup slack of +35.4 ps and a hold slack
of +10.1 ps at its corners, no router violation and a static drop of 1.0%
on VDD at the slow corner.

2. Sign-off results
===================

The lines below are taken from the sign-off log.

::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 9 pins over; worst rebuffer1047/A 0.5724 ns (at most 0.32)
    FAIL  parasitics   0 of 3 items passed
            fail SS: 215 of 54298 loaded nets have no or partial parasitics: scan_en_leaf_0_0, ...
    FAIL  slack        33 of 36 items passed
            fail hold/shift/SS: -0.033879 ns (at least 0), scan_in[6] to g_lane[22].u_lane.u0[0]$_DFF_P_/SI
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    ERROR equiv        yosys exited with 1: ... Cannot add cell `\scan_en_leaf_0_0' because a
                       signal with the same name was already created
    ERROR mutants      with no mutant on, run test=workload ... does not pass on the RTL as Yosys reads it

The main figures of the run are given in the next table.

======================  ===========  ======================  ===========
Figure                  Value        Figure                  Value
======================  ===========  ======================  ===========
setup, func, SS         +48.1 ps     hold, func, FF          +9.6 ps
setup, shift, SS        +394.7 ps    hold, shift, SS         -33.9 ps
clock latency, SS       259.6 ps     clock skew              29.4 ps
port skew               9.6 ps       clock slew, TT          31.0 ps
placed cells            52,463       cell area               7,083 um2
utilization             49.3%        wire length             484,493 um
router violations       0            DRC violations          0
lines covered           99.5%        branches covered        99.4%
======================  ===========  ======================  ===========

3. Diagnosis
============

Four causes explain every failure.

- The scan-enable buffer tree named each output net like its buffer. The
  written netlist then declared one name twice, which stopped every check
  that reads the final netlist (equiv, rtl, structure, crossings, gatesim on
  the final netlist, power and ir) and left those 215 nets without
  parasitics.
- ``test_mode`` is held by case analysis in both modes, so the flow's repair
  never buffered it. One INVx1 at the south edge drove the test-mode gating
  of all nine macro wrappers, with 0.57 ns of slew.
- The flow repairs hold in functional mode only. In shift mode the path
  from each ``scan_in`` pin to the first flip-flop of its chain was 34 ps
  short of hold at every corner.
- The RTL as Yosys reads it sets ``m_axis_tuser[1]`` on the third sector of
  the workload, which the RTL itself does not. The cause is being traced.

4. Fixes
========

The scan-enable nets take a name of their own, ``test_mode`` gets a buffer
tree, and the flow repairs hold in shift mode after the tree. Run 003
records the result.
