.. ------------------------------------------------------------------
.. 009_own_checks.rst
.. The project's own checks and the bad inputs they failed on
.. ------------------------------------------------------------------

=================================================
Run 009: Own Checks Seen to Fail on Bad Inputs
=================================================

1. Checks
=========

The project's own checks cover what sign-off does not measure. Each was run
once on a deliberately bad input while it was written, and failed. The
table lists the bad inputs. The checks are also written to fail when they
cannot run (a missing tool or file, an unparsed line, a crash or a
time-out).

==============================  ==========================================================================
Check                           Bad inputs that made it fail
==============================  ==========================================================================
``scripts/check_floorplan.py``  ``rx_valid`` moved to the east edge, a wrong macro orientation, a macro in
                                another's keep-out, a broken chain, a chain ending on a synchroniser's
                                first stage, a flip-flop on the wrong clock, the top routing layer set to
                                M8, a truncated DEF, a missing file, and the placer's unfenced
                                pass-through (run 007)
``flow/check_place.tcl``        A misspelled port in the SDC, scan-port exceptions removed (unconstrained
                                endpoints), macros overlapping or outside the core, unconnected supply
                                pins of new buffers
Equivalence job                 One inverter swapped for a buffer in the placed netlist
Four-state reset simulation     The sector stream's sideband without reset (found in the RTL and fixed),
                                ``rx_ready`` without reset, a netlist without reset logic, a missing
                                simulator, a missing netlist, a forced time-out
``scripts/scan_shift.py``       ``scan_en`` tied low on one flip-flop, a clock gate blocked in test mode,
                                a chain output through an AND gate, a forked chain, a wrong chain parity,
                                a truncated or missing netlist, a missing or crashing simulator
``scripts/slvt_share.py``       Every third cell turned SLVT (32.8%), a cut-off DEF, an unknown cell
                                flavour, an unparsed statement, an empty or missing file
``scripts/shifter_report.tcl``  A register pattern that matches nothing, a missing DEF, a wire-length
                                line it could not parse
``model/code_table.py``         A code table with a forced 4-cycle, a singular parity part
==============================  ==========================================================================

2. Not written
==============

No own script measures the clock skew and insertion delay at the port
registers, because sign-off's clocks check measures both (``port_skew_ns``
and ``clock_latency_ns``), and the project writes no copy of a sign-off
check. No flat timing across a hierarchy is needed, since the block is one
flat level.
