#!/usr/bin/env python3
# ------------------------------------------------------------------
# path_classes.py
# Failing setup endpoints of a sign-off run by class
# ------------------------------------------------------------------
import argparse
import fnmatch
import sys

# First match wins: (class, endpoint pattern, startpoint pattern)
CLASSES = [
    ("counter bank",               "u_config_regs.u_counter_bank.*",      "*"),
    ("backward shift (cycle C)",   "g_row*.u_syndrome_row.syndrome*",    "g_lane*.u_lane.delta*"),
    ("ldpc_ctrl into rows",        "g_row*",                              "u_ldpc_ctrl.*"),
    ("forward shift (cycle A)",    "g_lane*.u_lane.u[012]*",              "g_row*"),
    ("ldpc_ctrl into lanes",       "g_lane*",                             "u_ldpc_ctrl.*"),
    ("lane decision (cycle B)",    "g_lane*.u_lane.delta*",               "g_lane*"),
    ("lane, other",                "g_lane*",                             "*"),
    ("syndrome rows, other",       "g_row*",                              "*"),
    ("RS solver",                  "u_rs_solver.*",                       "*"),
    ("RS accumulator",             "u_rs_accumulator.*",                  "*"),
    ("m_axis_tready into drain",   "*",                                   "m_axis_tready"),
    ("sector drain",               "u_sector_drain.*",                    "*"),
    ("rx_valid into packer",       "*",                                   "rx_*"),
    ("rx_ready",                   "rx_ready",                            "*"),
    ("input packer",               "u_rx_packer.*",                       "*"),
    ("decoder control",            "u_ldpc_ctrl.*",                       "*"),
    ("sector writer",              "u_sector_writer.*",                   "*"),
    ("pass-through",               "*",                                   "wp_in*"),
    ("pass-through",               "wp_out*",                             "*"),
    ("pass-through",               "u_write_passthrough.*",               "*"),
    ("register file",              "u_config_regs.*",                     "*"),
]


def classify(endpoint, startpoint):
    end = endpoint.replace("\\", "")
    start = startpoint.replace("\\", "")
    for name, end_pattern, start_pattern in CLASSES:
        if fnmatch.fnmatchcase(end, end_pattern) and fnmatch.fnmatchcase(start, start_pattern):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="sta.tsv of one mode and corner of a sign-off run")
    parser.add_argument("--all", action="store_true", help="every endpoint, not only the failing ones")
    arguments = parser.parse_args()

    classes = {}
    read = 0
    try:
        with open(arguments.table) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != "max" or fields[2] not in ("setup", "output setup"):
                    continue
                if len(fields) < 7:
                    raise ValueError(f"line {number} has {len(fields)} fields")
                read += 1
                slack = float(fields[4]) * 1000.0
                if slack >= 0 and not arguments.all:
                    continue
                name = classify(fields[5].rsplit("/", 1)[0], fields[6].rsplit("/", 1)[0])
                worst, count, total = classes.get(name, (slack, 0, 0.0))
                classes[name] = (min(worst, slack), count + 1, total + min(slack, 0.0))
    except (OSError, ValueError) as error:
        print(f"FAIL path classes: {error}")
        return 2
    if read == 0:
        print(f"FAIL path classes: no setup endpoint in {arguments.table}")
        return 2

    print(f"{'class':28s} {'worst_ps':>9s} {'endpoints':>9s} {'tns_ps':>10s}")
    for name, (worst, count, total) in sorted(classes.items(), key=lambda item: item[1][0]):
        print(f"{name:28s} {worst:9.1f} {count:9d} {total:10.1f}")
    print(f"{sum(count for _, count, _ in classes.values())} endpoints of {read} in "
          f"{len(classes)} classes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
