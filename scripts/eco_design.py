#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_design.py
# Design description of an ECO's patched source copy
# ------------------------------------------------------------------

import argparse
import json
import os
import sys

# Keys of design.json that hold paths, and the nested ones
PATH_KEYS  = ("files", "inc", "spec", "model")
BENCH_KEYS = ("files", "inc", "data")
FLOW_KEYS  = ("config", "sdc")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json in the patched copy")
    parser.add_argument("--copy", required=True, help="folder of the copy as sign-off names it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)

    # A path moves into the copy where the copy holds it, and stays as it
    # is otherwise, since the sign-off run reads it from the root
    folder = os.path.dirname(args.design)

    def moved(path):
        if os.path.exists(os.path.join(folder, path)):
            return os.path.join(args.copy, path)
        print(f"eco_design: {path} is not in {args.copy}, kept", file=sys.stderr)
        return path

    def rewrite(table, keys):
        for key in keys:
            value = table.get(key)
            if isinstance(value, str):
                table[key] = moved(value)
            elif isinstance(value, list):
                table[key] = [moved(path) for path in value]

    rewrite(design, PATH_KEYS)
    if design.get("bench"):
        rewrite(design["bench"], BENCH_KEYS)
    if design.get("flow"):
        rewrite(design["flow"], FLOW_KEYS)

    generated = {"generated": f"by scripts/eco_design.py for the patched copy in {args.copy}"}
    with open(args.out, "w") as target:
        json.dump({**generated, **design}, target, indent=2)
        target.write("\n")


if __name__ == "__main__":
    main()
