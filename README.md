# Dulnain-FEC read-path decoder

`fec_decoder` is the read-path forward error correction block of an archival
optical-disc controller, hardened as one flat ASAP7 macro at 1.0 GHz, with a
1.2 GHz grade built from the same RTL, outline and pins. It takes two GF(64)
hard decisions with reliabilities a cycle from the read channel, decodes
864-symbol quasi-cyclic LDPC codewords by symbol flipping in 32 lanes,
recovers what is left with 128 interleaved RS(36,32) codewords per sector using
the LDPC decoder's unsatisfied checks as erasures, and sends each corrected
4,096-byte sector as a 64-bit AXI4-Stream. A 264-bit write-path bus crosses the
block through two register stages. Nine SRAM macros hold the channel words,
estimates, sectors, syndromes and erasure lists.

![Routed layout of fec_decoder](doc/images/layout.png)

**Status: release 1.1, both grades signed off.** The 1.0 GHz layout is the
one that release 1.0 signed off (run 011), and its flow still rebuilds it byte
for byte. The 1.2 GHz grade (`GRADE=1g2`, specification section 13) was
signed off by the whole sign-off run of run 018, which ended in SIGNOFF PASS
with 28 checks and recorded its figures; its layout is
`doc/images/layout_1g2.png`. The die is fixed at 209.304 x 174.420 um
(36,506.8 um2) and the RTL is frozen at commit `68834c8` in both grades. The
release notes (`doc/release_notes.rst`) list what changed and every known
limit. Release 1.1 is commit `98fd002`: `make signoff` from a clean checkout
of it, once for each grade, rebuilt both recorded layouts byte for byte and
ended in SIGNOFF PASS with the record met, the own checks and the view check
passing (runs 019 and 020). Release 1.0 is commit `5952b4b`.

## Targets and results

The table compares the specification's targets with the measured results of
the 1.0 GHz build (run 011, `runs/011_worst_paths.rst`) and of the 1.2 GHz
grade (run 018, `runs/017_grade_signoff.rst`). Sign-off measured them unless
the last column names another source.

| Target | Specification | 1.0 GHz, run 011 | 1.2 GHz, run 018 | Source |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | slack >= 0 | +72.7 ps at 1.0 ns | +29.3 ps at 0.8333 ns | sign-off, func SS |
| Hold at SS and FF, both modes | slack >= 0 | +9.1 ps (FF) | +7.8 ps (FF) | sign-off |
| Register-port clock | 250 MHz | met | met | sign-off |
| Sector interval at the pass limit | <= 3,456 cycles | 3,456 cycles | 3,456 cycles | bench `test=workload` |
| Cells | about 50,000, at most 100,000 | 45,767 synthesized, 53,574 placed | 46,690 synthesized, 54,375 placed | sign-off |
| Outline | 1.2:1, fixed at RTL freeze | 209.304 x 174.420 um | the same | sign-off, `scripts/check_floorplan.py` |
| Starting utilization | 46% | 45.96% | 46.31% | `scripts/check_floorplan.py` |
| SLVT share | <= 28% of cells | 3.05% | 4.18% | `scripts/slvt_share.py` |
| Static IR drop, SRAM power as specified | <= 3% per rail | 1.17% | 1.36% | sign-off (estimate, typical-only SRAM views) |
| Power at TT, workload | (none) | 86.1 mW | 98.7 mW | sign-off (estimate) |
| Signal and power layers | signals M1 to M7, power M8 and M9 | as specified | as specified | sign-off routing check |
| DRC, LVS, routing | clean | clean | clean | sign-off |
| Skew at port registers | sign-off's limit, 5% of the clk period (50 and 41.7 ps) | 8.3 ps | 17.5 ps | sign-off |
| Line and branch coverage | >= 90% | 100% and 99.7% | 100% and 99.7% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | sign-off |
| Scan | 16 chains, one domain each | 16 chains, 6,295 flip-flops flushed | the same | `scripts/scan_shift.py` |
| No unknown control output after reset | none | none, RTL and final netlist | the same | four-state reset simulation |
| Hand-off views against sign-off | setup within 15 ps, hold within 5 ps | setup within 9.4 ps, hold within 0.1 ps | setup within 1.4 ps, hold within 0.0 ps | `make check-views` |

SRAM timing and power rest on typical-only macro views and are estimates.
The open items are listed in the release notes.

## Building and testing

The test command, which continuous integration runs, is

    make test

It runs the reference model's self-test, sign-off's lock, design, bench,
coverage and mutant checks, the flow through global placement with its
placement checks, the floorplan and scan target check, equivalence of the
placed netlist with the RTL, sign-off's early run on the placed DEF, the
four-state reset simulation and the SLVT share, and then the 1.2 GHz grade's
synthesis, placement, floorplan check, equivalence, early run and SLVT share.
`make final` builds the layout to GDS, `make views` writes the hand-off views
into `build/views/`, `make check-views` checks them against the sign-off run,
and `make signoff` rebuilds everything from a clean checkout and runs the whole
sign-off, the project's own checks and the view check. Each target takes
`GRADE=1g2` for the 1.2 GHz grade, which builds in folders of its own
(`build/flow_1g2`, `build/views_1g2`) and signs off with
`signoff/fec_decoder-1g2.toml`; without it the 1.0 GHz build is made. Every
layout stage runs at the twelve threads of the recorded layouts, which the
Makefile pins. Builds at four and eight threads gave the same routed DEF of
the 1.0 GHz build byte for byte (run 013).

The project needs the installed `signoff` command, which is its sign-off, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Python 3
with the KLayout module (for the layout picture), tcllib (for the view check)
and the tools named in `tools/README.rst`, which also says which tool runs
each step. `build/` may be a link to a folder elsewhere.

## Contents

| Folder | Content |
|---|---|
| `doc/` | Specification, interface manual, design review table, integration notes, release notes |
| `model/` | Python reference model, code-table generator and case generator |
| `rtl/` | SystemVerilog RTL, one module per file, and its file list |
| `macros/` | Simulation models of the four SRAM macros |
| `tb/` | Top-level testbench, reset and scan checks |
| `tests/cases/` | Bench cases generated by the model |
| `constraints/` | SDC of the functional and scan-shift modes, and the 1.2 GHz grade's functional SDC |
| `flow/` | Floorplan, macro, pin, grid, scan, clock-tree and stage scripts |
| `tools/` | Synthesis script, make include and notes of the tools |
| `scripts/` | Floorplan, SLVT and scan-shift checks, loop and shifter reports, layout picture |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Table of runs and a record of each run that decided something |
