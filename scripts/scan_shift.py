#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py
# Scan shift simulation through every chain
# ------------------------------------------------------------------
import argparse
import os
import re
import shlex
import subprocess
import sys

PASS_LINE   = re.compile(r"^SCAN SHIFT PASS (\d+) chains$")
CHAIN_LINE  = re.compile(r"^chain (\d+) \((\d+) flip-flops, parity (\d)\): (\d+) bits returned$")
ERROR_LINE  = re.compile(r"^(ERROR|FATAL|Error|%Error)")
TOKEN       = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DIRECTIONS  = ("input", "output", "inout")
LINK_DEPTH  = 64


class ParseError(Exception):
    pass


# ------------------------------------------------------------------
# Lexing
# ------------------------------------------------------------------
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def statements(text):
    statement = []
    for line_number, line in enumerate(text.split("\n"), 1):
        for token in TOKEN.findall(line):
            if token == ";":
                yield line_number, statement
                statement = []
            else:
                statement.append(token)
    if statement:
        raise ParseError(f"text after the last ';': {' '.join(statement[:6])}")


def modules(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    for found in re.finditer(r"^[ \t]*module\s+(\\\S+|\w+)(.*?)^[ \t]*endmodule\b", text, flags=re.S | re.M):
        first_line = text.count("\n", 0, found.start()) + 1
        yield found.group(1), first_line, found.group(0)


# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------
def read_models(paths):
    cells = {}
    for path in paths:
        for name, _, body in modules(path):
            ports = {}
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
            for found in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[[^\]]*\])?\s*"
                                     r"([A-Za-z_][\w$]*(?:\s*,\s*(?!input|output|inout)[A-Za-z_][\w$]*)*)", body):
                for port in re.split(r"\s*,\s*", found.group(3)):
                    ports[port] = found.group(1)
            gates = re.findall(r"^\s*(\w+)\s*(?:\w+\s*)?\(([^;]*)\)\s*;", body, flags=re.M)
            gates = [(kind, [pin.strip() for pin in pins.split(",")]) for kind, pins in gates
                     if kind not in DIRECTIONS + ("module", "wire", "reg", "assign")]
            kind = "cell"
            inputs = [port for port, direction in ports.items() if direction == "input"]
            outputs = [port for port, direction in ports.items() if direction == "output"]
            if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1 and gates[0][1] == outputs + inputs:
                kind = {"buf": "buffer", "not": "inverter"}.get(gates[0][0], "cell")
            elif "SI" in inputs and "SE" in inputs and len(outputs) == 1 and outputs[0] in ("Q", "QN"):
                kind = "scan"
            cells[name] = {"ports": ports, "kind": kind, "outputs": outputs, "inputs": inputs}
    return cells


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------
def net_bits(tokens, position):
    """Bits of one expression from tokens[position], and the position after it."""
    token = tokens[position]
    if token == ")":
        return [], position
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            more, position = net_bits(tokens, position)
            bits += more
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width = int(token.split("'")[0] or 1)
        return [f"constant:{token}"] * width, position + 1
    if not re.match(r"\\|[A-Za-z_]", token):
        raise ParseError(f"'{token}' is not a net")
    if position + 1 < len(tokens) and tokens[position + 1] == "[":
        if tokens[position + 3] == "]":
            return [f"{token}[{int(tokens[position + 2])}]"], position + 4
        if tokens[position + 3] == ":" and tokens[position + 5] == "]":
            high, low = int(tokens[position + 2]), int(tokens[position + 4])
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)], position + 6
        raise ParseError(f"select of {token} is not understood")
    return [token], position + 1


def read_netlist(path, top, cells):
    found_top = None
    for name, first_line, body in modules(path):
        if name == top:
            found_top = (first_line, body)
    if found_top is None:
        raise ParseError(f"no module {top} in {path}")
    first_line, body = found_top
    body = re.sub(r"\bendmodule\s*$", "", body)

    design = {"ports": {}, "instances": {}, "aliases": []}
    unknown = {}
    for line_number, statement in statements(body):
        line_number += first_line - 1
        if not statement:
            continue
        head = statement[0]
        try:
            if head in ("module", "wire", "reg", "supply0", "supply1", "tri", "endmodule"):
                continue
            if head in DIRECTIONS:
                rest = [word for word in statement[1:] if word not in ("wire", "reg", "logic")]
                high = low = None
                if rest and rest[0] == "[":
                    high, low = int(rest[1]), int(rest[3])
                    rest = rest[5:]
                for name in [word for word in rest if word != ","]:
                    if high is None:
                        design["ports"][name] = head
                    else:
                        step = -1 if high >= low else 1
                        for bit in range(high, low + step, step):
                            design["ports"][f"{name}[{bit}]"] = head
                continue
            if head == "assign":
                equal = statement.index("=")
                left, _ = net_bits(statement, 1)
                right, end = net_bits(statement, equal + 1)
                if end == len(statement) and len(left) == len(right):
                    design["aliases"] += list(zip(right, left))
                continue
            cell, name = statement[0], statement[1]
            position = 2
            if name == "#":
                raise ParseError("parameters on an instance")
            if statement[position] != "(":
                raise ParseError(f"instance {name} is not understood")
            pins = {}
            position += 1
            while statement[position] != ")":
                if statement[position] != "." or statement[position + 2] != "(":
                    raise ParseError(f"connection of {name} is not by name")
                pin = statement[position + 1]
                bits, position = net_bits(statement, position + 3)
                if statement[position] != ")":
                    raise ParseError(f"pin {pin} of {name} is not understood")
                pins[pin] = bits
                position += 1
                if statement[position] == ",":
                    position += 1
            if position + 1 != len(statement):
                raise ParseError(f"text after the pins of {name}")
            if cell not in cells:
                unknown[cell] = unknown.get(cell, 0) + 1
            design["instances"][name] = (cell, pins)
        except (IndexError, ValueError) as error:
            raise ParseError(f"{path}:{line_number}: statement '{' '.join(statement[:5])}' is not understood ({error})")
        except ParseError as error:
            raise ParseError(f"{path}:{line_number}: {error}")
    if unknown:
        listed = ", ".join(f"{cell} ({count})" for cell, count in sorted(unknown.items())[:5])
        raise ParseError(f"cells without a model: {listed}")
    if not design["instances"]:
        raise ParseError(f"module {top} has no instances")
    return design


# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------
def links(design, cells):
    """Net to (next net, inversion) through buffers, inverters and assigns,
    and net to the scan flip-flops whose SI it drives."""
    onward = {}
    scan_inputs = {}
    scan_outputs = {}
    for name, (cell, pins) in design["instances"].items():
        model = cells[cell]
        if model["kind"] in ("buffer", "inverter"):
            source = pins.get(model["inputs"][0], [])
            target = pins.get(model["outputs"][0], [])
            if len(source) == 1 and len(target) == 1:
                onward.setdefault(source[0], []).append((target[0], model["kind"] == "inverter", name))
        elif model["kind"] == "scan":
            source = pins.get("SI", [])
            target = pins.get(model["outputs"][0], [])
            if len(source) == 1:
                scan_inputs.setdefault(source[0], []).append(name)
            scan_outputs[name] = (target[0] if len(target) == 1 else None, model["outputs"][0] == "QN")
    for source, target in design["aliases"]:
        onward.setdefault(source, []).append((target, False, "assign"))
    return onward, scan_inputs, scan_outputs


def reach(net, onward, scan_inputs, ports):
    """Scan inputs and scan outputs that a net reaches, with the parity of
    the inverters on the way. Functional loads are passed over."""
    flops, outputs = [], []
    stack = [(net, 0, 0)]
    seen = set()
    while stack:
        current, parity, depth = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if depth > LINK_DEPTH:
            raise ParseError(f"more than {LINK_DEPTH} buffers after {net}")
        for flop in scan_inputs.get(current, []):
            flops.append((flop, parity))
        if ports.get(current) == "output" and current.startswith("scan_out["):
            outputs.append((current, parity))
        for target, inverts, _ in onward.get(current, []):
            stack.append((target, parity ^ inverts, depth + 1))
    return flops, outputs


def trace_chain(chain, design, onward, scan_inputs, scan_outputs, member_of):
    port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
    if design["ports"].get(port_in) != "input" or design["ports"].get(port_out) != "output":
        return None, f"chain {chain}: no ports {port_in} and {port_out}"
    net, parity, members = port_in, 0, []
    while True:
        flops, outputs = reach(net, onward, scan_inputs, design["ports"])
        after = members[-1] if members else port_in
        if len(flops) == 1 and not outputs:
            flop, link_parity = flops[0]
            if flop in member_of:
                return None, f"chain {chain}: {flop} is already in chain {member_of[flop]}"
            member_of[flop] = chain
            members.append(flop)
            net, inverts = scan_outputs[flop]
            parity ^= link_parity ^ inverts
            if net is None:
                return None, f"chain {chain}: {flop} has no output net"
        elif not flops and [port for port, _ in outputs] == [port_out]:
            parity ^= outputs[0][1]
            break
        else:
            reached = [flop for flop, _ in flops][:3] + [port for port, _ in outputs][:3]
            return None, f"chain {chain}: after {after} the chain reaches {reached or 'nothing'}"
    if not members:
        return None, f"chain {chain}: no flip-flop between {port_in} and {port_out}"
    return {"chain": chain, "length": len(members), "parity": parity,
            "first": members[0], "last": members[-1]}, None


def trace_chains(design, cells, chain_count):
    onward, scan_inputs, scan_outputs = links(design, cells)
    chains, failures, member_of = [], [], {}
    for chain in range(chain_count):
        found, failure = trace_chain(chain, design, onward, scan_inputs, scan_outputs, member_of)
        if found:
            chains.append(found)
        else:
            failures.append(failure)
    outside = len(scan_outputs) - len(member_of)
    return chains, failures, outside


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------
def simulate(arguments, chains, out_dir):
    run_file = os.path.join(out_dir, "run.f")
    with open(run_file, "w") as handle:
        for path in arguments.models + [arguments.netlist, arguments.bench]:
            handle.write(os.path.abspath(path) + "\n")
        for chain in chains:
            handle.write(f"+scan_length_{chain['chain']}={chain['length']}\n")
            handle.write(f"+scan_parity_{chain['chain']}={chain['parity']}\n")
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

    failures = []
    returned = {}
    passed = None
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    for line in lines:
        found = CHAIN_LINE.match(line)
        if found:
            returned[int(found.group(1))] = int(found.group(4))
            continue
        found = PASS_LINE.match(line)
        if found:
            passed = int(found.group(1))
            continue
        if ERROR_LINE.match(line):
            failures.append(line)
    if status != 0:
        failures.append(f"simulator exit {status} (log {log_path})")
    if passed != arguments.chains:
        failures.append(f"no 'SCAN SHIFT PASS {arguments.chains} chains' line (log {log_path})")
    for chain in chains:
        if returned.get(chain["chain"], 0) < 1:
            failures.append(f"chain {chain['chain']} returned no pattern")
    return failures, returned


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="fec_decoder")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command that takes a file list next")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=900)
    arguments = parser.parse_args()

    try:
        for path in arguments.models + [arguments.netlist, arguments.bench]:
            if not os.path.isfile(path):
                raise ParseError(f"no file {path}")
        cells = read_models(arguments.models)
        if not any(model["kind"] == "scan" for model in cells.values()):
            raise ParseError("no scan flip-flop among the models")
        design = read_netlist(arguments.netlist, arguments.top, cells)
    except (OSError, ParseError) as error:
        print(f"FAIL scan shift cannot run: {error}")
        return 2

    chains, failures, outside = trace_chains(design, cells, arguments.chains)
    for chain in chains:
        print(f"chain {chain['chain']:2d}  {chain['length']:5d} flip-flops  parity {chain['parity']}  "
              f"{chain['first']} ... {chain['last']}")
    flops = sum(chain["length"] for chain in chains)
    print(f"FIGURE scan_chains {len(chains)}")
    print(f"FIGURE scan_flops {flops}")
    print(f"FIGURE scan_flops_outside_chains {outside}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"FAIL scan shift: {len(failures)} chains cannot be traced, nothing simulated")
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    failures, returned = simulate(arguments, chains, arguments.out)
    if returned:
        print(f"FIGURE scan_bits_returned {sum(returned.values())}")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'} scan shift: {len(chains)} chains, {flops} flip-flops")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
