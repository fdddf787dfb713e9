#!/usr/bin/env python3
# ------------------------------------------------------------------
# metal_read.py
# Forced read of the metal revision bits
# ------------------------------------------------------------------
import argparse
import os
import re
import shlex
import subprocess
import sys

from scan_shift import ParseError, read_models, read_netlist

METAL_BITS  = 8
READ_GATE   = re.compile(r"^\\?u_config_regs\.g_metal\[(\d+)\]\.u_metal_bit\.u_read$")
READ_LINE   = re.compile(r"^metal read (none|bit \d+|released) value (\S+) expected ([0-9a-fA-F]{8})$")
PASS_LINE   = re.compile(r"^METAL READ PASS (\d+) bits$")
ERROR_LINE  = re.compile(r"^(ERROR|FATAL|Error|%Error)")
TIE_LEVELS  = {"u_tie_low": 0, "u_tie_high": 1}


# ------------------------------------------------------------------
# Bits in the netlist
# ------------------------------------------------------------------
def drivers(design, cells):
    """Net to the instances that drive it."""
    driven = {}
    for name, (cell, pins) in design["instances"].items():
        for pin in cells[cell]["outputs"]:
            for net in pins.get(pin, []):
                driven.setdefault(net, []).append(name)
    for source, target in design["aliases"]:
        driven.setdefault(target, []).append(f"assign from {source}")
    return driven


def loads(design, cells):
    """Net to the number of input pins that it reaches."""
    count = {}
    for cell, pins in design["instances"].values():
        for pin in cells[cell]["inputs"]:
            for net in pins.get(pin, []):
                count[net] = count.get(net, 0) + 1
    for source, _ in design["aliases"]:
        count[source] = count.get(source, 0) + 1
    return count


def find_bits(design, cells):
    driven = drivers(design, cells)
    reached = loads(design, cells)
    bits, failures = {}, []
    for name, (cell, pins) in design["instances"].items():
        found = READ_GATE.match(name)
        if not found:
            continue
        index = int(found.group(1))
        prefix = name[:-len("u_read")]
        net = pins.get("A", [])
        output = pins.get("Y", [])
        if index in bits:
            failures.append(f"bit {index}: two read gates")
            continue
        if len(net) != 1 or net[0].startswith("constant:"):
            failures.append(f"bit {index}: pin A of {name} is {net[0].split(':')[-1] if net else 'open'}, not a net")
            continue
        net = net[0]
        driver = driven.get(net, [])
        level = None
        if len(driver) == 1 and driver[0].startswith(prefix):
            level = TIE_LEVELS.get(driver[0][len(prefix):])
        bits[index] = {
            "gate":   name,
            "net":    net,
            "driver": driver,
            "level":  level,
            "loads":  reached.get(output[0], 0) if len(output) == 1 else 0,
        }
    for index in range(METAL_BITS):
        if index not in bits and not any(failure.startswith(f"bit {index}:") for failure in failures):
            failures.append(f"bit {index}: no read gate u_config_regs.g_metal[{index}].u_metal_bit.u_read")
    extra = sorted(index for index in bits if index >= METAL_BITS)
    if extra:
        failures.append(f"read gates beyond bit {METAL_BITS - 1}: {extra}")
    return bits, failures


def reference(net):
    """Hierarchical reference to a net of the netlist under the bench's dut.
    An escaped name is taken whole, brackets included."""
    if net.startswith("\\"):
        return f"dut.{net} "
    return f"dut.{net}"


def write_forces(path, netlist, bits):
    lines = [
        f"// Metal bit nets of {os.path.basename(netlist)}",
        f"localparam int METAL_BITS = {len(bits)};",
        "",
        "task force_metal(input int bit_index, input bit level);",
        "  case (bit_index)",
    ]
    for index in sorted(bits):
        target = reference(bits[index]["net"])
        lines.append(f"    {index}: if (level) force {target} = 1'b1; else force {target} = 1'b0;")
    lines += [
        "    default: $fatal(1, \"no metal bit %0d\", bit_index);",
        "  endcase",
        "endtask",
        "",
        "task release_metal(input int bit_index);",
        "  case (bit_index)",
    ]
    for index in sorted(bits):
        lines.append(f"    {index}: release {reference(bits[index]['net'])};")
    lines += [
        "    default: $fatal(1, \"no metal bit %0d\", bit_index);",
        "  endcase",
        "endtask",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------
def simulate(arguments, out_dir):
    run_file = os.path.join(out_dir, "run.f")
    with open(run_file, "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(out_dir)}\n")
        for path in arguments.models + [arguments.netlist, arguments.bench]:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(f"+metal_expected={arguments.expected:08x}\n")
    command = shlex.split(arguments.simulator) + [run_file]
    log_path = os.path.join(out_dir, "sim.log")
    with open(os.path.join(out_dir, "sim.cmd"), "w") as handle:
        handle.write(shlex.join(command) + "\n")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout,
                                    env=dict(os.environ, TMPDIR="/tmp"))
        status = result.returncode
    except subprocess.TimeoutExpired:
        return [f"simulation timed out after {arguments.timeout} s (log {log_path})"], {}
    except OSError as error:
        return [f"simulator cannot start: {error}"], {}

    failures, reads, passed = [], {}, None
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    for line in lines:
        found = READ_LINE.match(line)
        if found:
            reads[found.group(1)] = found.group(2).lower()
            continue
        found = PASS_LINE.match(line)
        if found:
            passed = int(found.group(1))
            continue
        if ERROR_LINE.match(line):
            failures.append(line)
    if status != 0:
        failures.append(f"simulator exit {status} (log {log_path})")
    if passed != METAL_BITS:
        failures.append(f"no 'METAL READ PASS {METAL_BITS} bits' line (log {log_path})")
    return failures, reads


# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------
def judge(expected, bits, reads):
    rows, failures = [], []
    cases = [("none", None)] + [(f"bit {index}", index) for index in range(METAL_BITS)] + [("released", None)]
    for label, index in cases:
        want = expected if index is None else expected ^ (1 << index)
        read = reads.get(label)
        if read is None:
            verdict = "not read"
        elif not re.fullmatch(r"[0-9a-f]{8}", read):
            verdict = "unknown bits"
        elif int(read, 16) == want:
            verdict = "ok"
        else:
            changed = int(read, 16) ^ expected
            flipped = [str(position) for position in range(32) if changed >> position & 1]
            verdict = f"flips {','.join(flipped) or 'nothing'}"
        if verdict != "ok":
            failures.append(f"{label}: read {read or 'nothing'}, expected {want:08x} ({verdict})")
        bit = bits.get(index, {})
        driver = ",".join(bit.get("driver", [])) or ("-" if index is None else "none")
        if index is not None and bit.get("level") is not None:
            driver = f"tie {'high' if bit['level'] else 'low'}"
        rows.append((label, bit.get("net", "-"), driver, str(bit.get("loads", "-")), read or "-",
                     f"{want:08x}", verdict))
    return rows, failures


def print_table(rows):
    header = ("case", "net at u_read/A", "driver", "Y loads", "read", "expected", "result")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser(description="Read REVISION on a netlist with each metal bit forced in turn")
    parser.add_argument("netlist")
    parser.add_argument("--expected", type=lambda text: int(text, 16), default=0x00010200,
                        help="REVISION of the netlist unforced, in hex")
    parser.add_argument("--top", default="fec_decoder")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command that takes a file list next")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=300)
    arguments = parser.parse_args()

    try:
        for path in arguments.models + [arguments.netlist, arguments.bench]:
            if not os.path.isfile(path):
                raise ParseError(f"no file {path}")
        cells = read_models(arguments.models)
        design = read_netlist(arguments.netlist, arguments.top, cells)
    except (OSError, ParseError) as error:
        print(f"FAIL metal read cannot run: {error}")
        return 2

    bits, failures = find_bits(design, cells)
    for index, bit in sorted(bits.items()):
        if bit["level"] is None:
            driver = ", ".join(bit["driver"]) or "nothing"
            failures.append(f"bit {index}: net {bit['net']} is driven by {driver}, not by one tie cell of its own bit")
        elif bit["level"] != arguments.expected >> index & 1:
            failures.append(f"bit {index}: net {bit['net']} is tied {bit['level']}, "
                            f"the expected value has {arguments.expected >> index & 1}")
        if bit["loads"] == 0:
            failures.append(f"bit {index}: output of {bit['gate']} reaches no input")
    if len(bits) < METAL_BITS or any("not a net" in failure for failure in failures):
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"FAIL metal read: {len(bits)} of {METAL_BITS} bits can be forced, nothing simulated")
        return 1

    out_dir = arguments.out
    os.makedirs(out_dir, exist_ok=True)
    write_forces(os.path.join(out_dir, "metal_forces.svh"), arguments.netlist, bits)
    sim_failures, reads = simulate(arguments, out_dir)
    rows, read_failures = judge(arguments.expected, bits, reads)
    print_table(rows)
    failures += read_failures + sim_failures
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'} metal read: {len(bits)} bits of {os.path.basename(arguments.netlist)}, "
          f"REVISION {arguments.expected:08x}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
