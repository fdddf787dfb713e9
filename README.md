# Dulnain-FEC read-path decoder

`fec_decoder` is the read-path forward error correction block of an archival
optical-disc controller, hardened as one flat ASAP7 macro at 1.0 GHz. It takes
two GF(64) hard decisions with reliabilities a cycle from the read channel,
decodes 864-symbol quasi-cyclic LDPC codewords by symbol flipping in 32 lanes,
recovers what is left with 128 interleaved RS(36,32) codewords per sector using
the LDPC decoder's unsatisfied checks as erasures, and sends each corrected
4,096-byte sector as a 64-bit AXI4-Stream. A 264-bit write-path bus crosses the
block through two register stages. Nine SRAM macros hold the channel words,
estimates, sectors, syndromes and erasure lists.

![Routed layout of fec_decoder](doc/images/layout.png)

**Status: signed off, release 1.0.** The layout that the flow of commit
`1586e5c` builds was signed off by the whole sign-off run of run 011 in
`runs/`, which ended in SIGNOFF PASS with 28 checks and recorded its figures.
The die is fixed at 209.304 x 174.420 um (36,506.8 um2) with a core of
204.984 x 170.100 um, and the RTL is frozen at commit `68834c8`. The release
notes (`doc/release_notes.rst`) list what the release holds and every known
limit. Release 1.0 is commit `5952b4b`: `make signoff` from a
clean checkout of it rebuilt the recorded layout byte for byte and ended in
SIGNOFF PASS with 29 checks, the own checks and the view check passing
(run 012).

## Targets and results

The table compares the specification's targets with the measured results of
run 011 (`runs/011_worst_paths.rst`), which sign-off measured unless the last
column names another source.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | slack >= 0 at 1.0 GHz | +72.7 ps | sign-off, func SS |
| Hold at SS and FF, both modes | slack >= 0 | +9.1 ps (func and shift, FF) | sign-off |
| Register-port clock | 250 MHz | met, in the same run | sign-off |
| Sector interval at the pass limit | <= 3,456 cycles | 3,456 cycles | bench `test=workload` |
| Cells | about 50,000, at most 100,000 | 45,767 synthesized, 53,574 placed | sign-off |
| Outline | 1.2:1, fixed at RTL freeze | 209.304 x 174.420 um | sign-off, `scripts/check_floorplan.py` |
| Starting utilization | 46% | 45.96% | `scripts/check_floorplan.py` |
| SLVT share | <= 28% of cells | 3.05% | `scripts/slvt_share.py` |
| Static IR drop, SRAM power as specified | <= 3% per rail | 1.17% | sign-off (estimate, typical-only SRAM views) |
| Signal and power layers | signals M1 to M7, power M8 and M9 | as specified | sign-off routing check |
| DRC, LVS, routing | clean | clean | sign-off |
| Clock skew at port registers | sign-off's limit, 50 ps for clk | 8.3 ps | sign-off |
| Line and branch coverage | >= 90% | 100% and 99.7% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off |
| Scan | 16 chains, one domain each | 16 chains, 6,295 flip-flops flushed | `scripts/scan_shift.py` |
| No unknown control output after reset | none | none, RTL and final netlist | four-state reset simulation |
| Hand-off views against sign-off | setup within 15 ps, hold within 5 ps | pass in both modes at SS and FF, setup within 9.4 ps, hold within 0.1 ps | `make check-views` |

SRAM timing and power rest on typical-only macro views and are estimates.
The open items are listed in section 3 of the release notes.

## Building and testing

The test command, which continuous integration runs, is

    make test

It runs the reference model's self-test, sign-off's lock, design, bench,
coverage and mutant checks, the flow through global placement with its
placement checks, the floorplan and scan target check, equivalence of the
placed netlist with the RTL, sign-off's early run on the placed DEF, the
four-state reset simulation and the SLVT share. `make final` builds the layout
to GDS, `make views` writes the hand-off views into `build/views/`,
`make check-views` checks them against the sign-off run, and `make signoff`
rebuilds everything from a clean checkout and runs the whole sign-off, the
project's own checks and the view check. Every layout stage runs at the
twelve threads of the recorded layout, which the Makefile pins. Builds at four
and eight threads gave the same routed DEF byte for byte (run 013).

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
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | Floorplan, macro, pin, grid, scan, clock-tree and stage scripts |
| `tools/` | Synthesis script, make include and notes of the tools |
| `scripts/` | Floorplan, SLVT and scan-shift checks, layout picture |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Table of runs and a record of each run that decided something |
