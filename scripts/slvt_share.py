#!/usr/bin/env python3
# ------------------------------------------------------------------
# slvt_share.py
# Share of super-low threshold cells
# ------------------------------------------------------------------
import argparse
import glob
import gzip
import os
import re
import sys

SLVT_LIMIT_PCT = 28.0
FLAVORS        = ("R", "L", "SL")
KIT_CELL       = re.compile(r"^(\w+)_ASAP7_75t_(\w+)$")
PHYSICAL_ONLY  = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAP)")
DECLARATIONS   = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign")


class ParseError(Exception):
    pass


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_macros(platform):
    names = set()
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words[:2] == ["CLASS", "BLOCK"]:
                    names.add(name)
    return names


def netlist_masters(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    bodies = re.findall(r"\bmodule\s+(\\\S+|\w+)\s*(.*?)\bendmodule\b", text, flags=re.S)
    if not bodies:
        raise ParseError("no module")
    defined = {name for name, _ in bodies}
    masters = []
    for module, body in bodies:
        parts = re.split(r";", body)
        if parts[-1].strip():
            raise ParseError(f"text after the last ';' in {module}")
        for statement in parts[1:-1]:
            words = statement.split()
            if not words or words[0] in DECLARATIONS:
                continue
            found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\(", statement)
            if not found:
                raise ParseError(f"statement '{' '.join(words[:4])}' in {module} is not understood")
            if found.group(1) in defined:
                raise ParseError(f"{module} instantiates module {found.group(1)}: the netlist must be flat")
            masters.append(found.group(1))
    return masters


def def_masters(text):
    found = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, flags=re.S | re.M)
    if not found:
        raise ParseError("no COMPONENTS section")
    expected = int(found.group(1))
    masters = []
    for statement in found.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"component '{' '.join(words[:4])}' is not understood")
        masters.append(words[2])
    if len(masters) != expected:
        raise ParseError(f"COMPONENTS says {expected}, {len(masters)} were read")
    return masters


# ------------------------------------------------------------------
# Count
# ------------------------------------------------------------------
def count(masters, macros):
    counts = {flavor: 0 for flavor in FLAVORS}
    physical = 0
    blocks = 0
    unknown = {}
    for master in masters:
        found = KIT_CELL.match(master)
        if found and found.group(2) in FLAVORS:
            if PHYSICAL_ONLY.match(found.group(1)):
                physical += 1
            else:
                counts[found.group(2)] += 1
        elif master in macros:
            blocks += 1
        else:
            unknown[master] = unknown.get(master, 0) + 1
    return counts, physical, blocks, unknown


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist or DEF")
    parser.add_argument("design", help="Verilog netlist or DEF, optionally gzipped")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    arguments = parser.parse_args()

    try:
        text = read_text(arguments.design)
        is_def = re.search(r"^\s*DESIGN\s+\S+\s*;", text, flags=re.M) is not None
        masters = def_masters(text) if is_def else netlist_masters(text)
        macros = block_macros(arguments.platform)
        if not macros:
            raise ParseError(f"no macro views under {arguments.platform}/lef")
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print(f"FAIL SLVT share cannot run: {error}")
        return 2

    counts, physical, blocks, unknown = count(masters, macros)
    total = sum(counts.values())
    if unknown:
        listed = ", ".join(f"{name} ({number})" for name, number in sorted(unknown.items())[:5])
        print(f"FAIL SLVT share cannot run: cells of no known flavor or macro: {listed}")
        return 2
    if total == 0:
        print(f"FAIL SLVT share cannot run: no standard cells in {arguments.design}")
        return 2

    share = 100.0 * counts["SL"] / total
    print(f"{'flavor':<8}{'cells':>10}{'share':>10}")
    for flavor in FLAVORS:
        print(f"{flavor:<8}{counts[flavor]:>10}{100.0 * counts[flavor] / total:>9.2f}%")
    print(f"{'all':<8}{total:>10}")
    print(f"not counted: {physical} fill, tap and decap cells, {blocks} macros")
    print(f"FIGURE slvt_pct {share:.2f}")
    if share > SLVT_LIMIT_PCT:
        print(f"FAIL SLVT cells are {share:.2f}% of all cells, above {SLVT_LIMIT_PCT:g}%")
        return 1
    print(f"PASS SLVT cells are {share:.2f}% of all cells, at most {SLVT_LIMIT_PCT:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
