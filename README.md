# Dulnain-FEC read-path decoder

`fec_decoder` is the read-path forward error correction block of an archival
optical-disc controller, hardened as one flat ASAP7 macro at 1.0 GHz, with a
1.2 GHz grade built from the same RTL, outline and pins and a compact
derivative of the same netlist in a smaller outline. It takes two GF(64)
hard decisions with reliabilities a cycle from the read channel, decodes
864-symbol quasi-cyclic LDPC codewords by symbol flipping in 32 lanes,
recovers what is left with 128 interleaved RS(36,32) codewords per sector using
the LDPC decoder's unsatisfied checks as erasures, and sends each corrected
4,096-byte sector as a 64-bit AXI4-Stream. A 264-bit write-path bus crosses the
block through two register stages. Nine SRAM macros hold the channel words,
estimates, sectors, syndromes and erasure lists.

![Routed layout of fec_decoder](doc/images/layout.png)

**Status: release 1.3, four databases signed off.** Release 1.3 adds a
compact derivative of the specified block: the same RTL, netlist, macros,
constraints and locked limits at 1.0 GHz in a die of 191.808 x 159.840 um
(30,658.6 um2), 16.0% smaller than the specified 209.304 x 174.420 um
(36,506.8 um2), with the outline derived from the lane strip at 55%
starting utilization (specification section 15). `fec_decoder` keeps its
46% outline, its goals and its signed-off layout. Each build's verdict:

| Build | Command | Verdict | Recorded run | Release run |
|---|---|---|---|---|
| 1.0 GHz base, specified outline | `make signoff` | SIGNOFF PASS | 021 | 028 |
| Metal-only ECO `metal1` on that base | `make signoff` (same run) | SIGNOFF PASS, frozen 14 of 14 | 023 | 028 |
| 1.2 GHz grade, specified outline | `make signoff GRADE=1g2` | SIGNOFF PASS | 022 | 029 |
| Compact derivative, 1.0 GHz | `make signoff GRADE=compact` | SIGNOFF PASS | 027 | 030 |

Release 1.3 is commit `1ed2b68`. From fresh clones of it, with empty
build and home folders, each `make signoff` above rebuilt its layout byte
for byte, ended in SIGNOFF PASS with the record met, and passed the own
checks and the view check (runs 028 to 030, `runs/028_release.rst`). The
pictures show the 1.0 GHz build above, the grade in
`doc/images/layout_1g2.png` and the derivative in
`doc/images/layout_compact.png`, spares in black. Commits after it change
documents, comments, run records and the pending list only, so these runs
stand for them. The release notes (`doc/release_notes.rst`) list what
changed and every known limit.
Release 1.2 is commit `7da8431`, release 1.1 commit `98fd002` and release
1.0 commit `5952b4b`; each still builds from its own commit.

## Targets and results

The table compares the specification's targets with the measured results of
the 1.0 GHz base (run 021, `runs/021_spared_base.rst`), its metal-only ECO
(run 023, `runs/023_metal_eco.rst`), the 1.2 GHz base (run 022,
`runs/022_grade_spared.rst`) and the compact derivative (run 027,
`runs/027_compact_signoff.rst`), whose layouts the release runs 028 to
030 rebuilt byte for byte and signed off with the same figures. Sign-off measured them
unless the last column names another source.

| Target | Specification | 1.0 GHz base, run 021 | Metal ECO, run 023 | 1.2 GHz base, run 022 | Compact derivative, run 027 | Source |
|---|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | slack >= 0 | +83.8 ps at 1.0 ns | +83.8 ps | +22.7 ps at 0.8333 ns | +59.3 ps at 1.0 ns | sign-off, func SS |
| Hold at SS and FF, both modes | slack >= 0 | +9.0 ps (FF) | +9.0 ps | +9.2 ps (FF) | +8.3 ps (FF) | sign-off |
| Register-port clock | 250 MHz | met | met | met | met | sign-off |
| Sector interval at the pass limit | <= 3,456 cycles | 3,456 cycles | 3,456 cycles | 3,456 cycles | 3,456 cycles | bench `test=workload` |
| CONTROL latency | 64 clk cycles | met at 1.0 ns | met | met at 0.8333 ns | met at 1.0 ns | bench `test=control_latency` |
| REVISION | 0x00010200, ECO 0x00010201 | 0x00010200 | 0x00010201 | 0x00010200 | 0x00010200 | bench `test=registers`, forced read |
| Cells | about 50,000, at most 100,000 | 45,794 synthesized, 54,799 placed | the same | 46,466 synthesized, 54,817 placed | 45,794 synthesized, 55,069 placed | sign-off |
| Outline | 1.2:1, fixed at RTL freeze | 209.304 x 174.420 um | the same | the same | 191.808 x 159.840 um, the derivative's own | sign-off, `scripts/check_floorplan.py` |
| Starting utilization | 46%, spares not counted (derivative 55%) | 45.97% | the same | 46.23% | 54.97% | `scripts/check_floorplan.py`, floorplan report |
| Lane strip, routed density | (none) | 38.4% | the same | 42.7% | 51.6% | `scripts/strip_density.py` |
| Spare cells | about 2%, every cell within 25 um of a cluster | 2.03%, worst 20.1 um | the same | 2.08%, worst 18.8 um | 2.02%, worst 17.4 um | `scripts/spare_report.py` |
| Metal-only change | base layers, pins, outline, M5 to M9 unchanged | . | 0 cells changed, 2 nets re-routed on M2 and V1 | . | . | sign-off frozen check |
| SLVT share | <= 28% of cells | 2.06% | the same | 2.61% | 2.80% | `scripts/slvt_share.py` |
| Static IR drop, SRAM power as specified | <= 3% per rail | 1.17% | 1.17% | 1.35% | 1.24% | sign-off (estimate, typical-only SRAM views) |
| Power at TT, workload | (none) | 85.9 mW | 85.9 mW | 98.4 mW | 86.6 mW | sign-off (estimate) |
| Signal and power layers | signals M1 to M7, power M8 and M9 | as specified | as specified | as specified | as specified | sign-off routing check |
| DRC, LVS, routing | clean | clean | clean | clean | clean | sign-off |
| Skew at port registers | 5% of the clk period (50 and 41.7 ps) | 8.5 ps | 8.5 ps | 9.2 ps | 13.4 ps | sign-off |
| Line and branch coverage | >= 90% | 100% and 99.7% | 100% and 99.7% | 100% and 99.7% | 100% and 99.7% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | sign-off |
| Scan | 16 chains, one domain each | 16 chains, 6,295 flip-flops flushed | . | the same | the same | `scripts/scan_shift.py` |
| No unknown control output after reset | none | none, RTL and final netlist | . | the same | the same | four-state reset simulation |
| Hand-off views against sign-off | setup within 15 ps, hold within 5 ps | within 0.6 ps | base views | within 0.5 ps | within 0.1 ps | `make check-views` |

SRAM timing and power rest on typical-only macro views and are estimates.
The open items are listed in the release notes.

## Building and testing

The test command, which continuous integration runs, is

    make test

It runs the reference model's self-test, sign-off's lock, design, bench,
coverage and mutant checks, the flow through global placement with its
placement checks, the floorplan and scan target check, the spare-cell report,
equivalence of the placed netlist with the RTL, sign-off's early run on the
placed DEF, the four-state reset simulation, the forced read of the revision
bits on the placed netlist and the SLVT share, and then the 1.2 GHz grade's
synthesis, placement, floorplan check, spare-cell report, equivalence, early
run and SLVT share, and the same steps for the compact derivative. `make final` builds the layout to GDS, `make views` writes
the hand-off views into `build/views/`, `make check-views` checks them against
the sign-off run, and `make signoff` rebuilds everything from a clean checkout
and runs the whole sign-off, the project's own checks and the view check, and
then, for the 1.0 GHz build, applies each patch in `eco/` to a copy, runs its
metal-only ECO on the base database and signs it off with
`signoff/fec_decoder-NAME.toml` (`build/eco/NAME`). Each target takes
`GRADE=1g2` for the 1.2 GHz grade, which builds in folders of its own
(`build/flow_1g2`, `build/views_1g2`) and signs off with
`signoff/fec_decoder-1g2.toml`, and `GRADE=compact` for the compact
derivative (`build/flow_compact`, `build/views_compact`,
`signoff/fec_decoder-compact.toml`), which lays out the 1.0 GHz build's
synthesized netlist; without either the 1.0 GHz build is made. Every
layout stage runs at the twelve threads of the recorded layouts, which the
Makefile pins. Builds at four and eight threads gave the same routed DEF of
the 1.0 GHz build of release 1.0 byte for byte (run 013); release 1.2 was
built at twelve threads only, and so was release 1.3.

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
| `tb/` | Top-level testbench, reset, scan and revision-bit checks |
| `eco/` | Metal-only ECOs: the RTL and bench patch and the pin moves of each |
| `tests/cases/` | Bench cases generated by the model |
| `constraints/` | SDC of the functional and scan-shift modes, and the 1.2 GHz grade's functional SDC |
| `flow/` | Floorplan, macro, pin, grid, scan, spare-cell, clock-tree, stage and ECO scripts, settings of each build |
| `tools/` | Synthesis script, make includes, timer setting and notes of the tools |
| `scripts/` | Floorplan, SLVT, scan-shift, spare-cell and revision-bit checks, lane-strip, loop and shifter reports, layout picture |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Table of runs and a record of each run that decided something |
