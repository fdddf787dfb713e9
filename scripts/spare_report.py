#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_report.py
# Spare-cell count, share and reach of a DEF
# ------------------------------------------------------------------
import argparse
import os
import math
import re
import sys

PREFIX      = "spare_"
REACH       = 25.0
SHARE_RANGE = (1.5, 3.0)

KINDS = [
    ("inv",   "inverter"),
    ("buf",   "buffer"),
    ("nand2", "NAND2"),
    ("nor2",  "NOR2"),
    ("and2",  "AND2"),
    ("or2",   "OR2"),
    ("xor2",  "XOR2"),
    ("xnor2", "XNOR2"),
    ("aoi22", "AOI22"),
    ("oai22", "OAI22"),
    ("ao22",  "two-input mux (AO22)"),
    ("dff",   "D flip-flop"),
    ("icg",   "clock gate"),
    ("tielo", "tie low"),
]
TIE_KIND = "tielo"

# Fill, taps and decaps are no logic that a fix would reach
NOT_LOGIC = re.compile(r"^(FILL|DECAP|TAPCELL)")
NOT_LOGIC_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class ParseError(Exception):
    pass


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    master = {"size": None, "class": "", "inputs": set(), "outputs": set()}
                    masters[words[1]] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    use = "SIGNAL"
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "DIRECTION" and use not in ("POWER", "GROUND"):
                    direction = words[1].rstrip(";")
                    master["inputs" if direction == "INPUT" else "outputs"].add(pin)
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    # USE may follow DIRECTION, so a supply pin leaves again
                    if use in ("POWER", "GROUND"):
                        master["inputs"].discard(pin)
                        master["outputs"].discard(pin)
                    pin = None
    if not masters:
        raise ParseError("no cells in the LEF files")
    return masters


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------
# Statements of one section, each as its text up to the ';'
def statements(handle, first):
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END ") and not text:
            if stripped.split()[1] != first:
                raise ParseError(f"{stripped} inside {first}")
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise ParseError(f"no END {first}")


def read_def(path, masters, prefix):
    design = {"units": None, "rows": [], "components": {}, "nets": {}, "regions": {}, "groups": {}}
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                design["units"] = float(words[3])
            elif head == "ROW":
                site = masters.get(words[2], {}).get("size")
                if site is None or design["units"] is None:
                    raise ParseError(f"row {words[1]} on unknown site {words[2]}")
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]) * int(words[9]), float(words[11])
                design["rows"].append((x, y, x + count * step, y + site[1] * design["units"]))
            elif head == "COMPONENTS":
                for text in statements(handle, "COMPONENTS"):
                    read_component(design, text.split())
            elif head == "NETS":
                for text in statements(handle, "NETS"):
                    name = text.split()[1]
                    pins = CONNECTION.findall(text.split(" + ")[0].rstrip(";"))
                    if any(instance.startswith(prefix) for instance, _ in pins):
                        design["nets"][name] = pins
            elif head == "REGIONS":
                for text in statements(handle, "REGIONS"):
                    corners = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
                    design["regions"][text.split()[1]] = [corners[i] + corners[i + 1] for i in range(0, len(corners) - 1, 2)]
            elif head == "GROUPS":
                for text in statements(handle, "GROUPS"):
                    words = text.rstrip(";").split()
                    members = words[2:words.index("+")] if "+" in words else words[2:]
                    region = words[words.index("REGION") + 1] if "REGION" in words else None
                    design["groups"][words[1]] = {"members": members, "region": region}
            elif head == "END" and len(words) > 1 and words[1] == "DESIGN":
                ended = True
    if not ended:
        raise ParseError("no END DESIGN")
    if design["units"] is None or not design["rows"] or not design["components"]:
        raise ParseError("no units, rows or components")
    return design


def read_component(design, words):
    if len(words) < 3 or words[0] != "-":
        raise ParseError(f"component '{' '.join(words[:4])}' is not understood")
    component = {"master": words[2], "status": None, "at": None, "orient": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            component["status"] = word
            component["at"] = (float(words[index + 2]), float(words[index + 3]))
            component["orient"] = words[index + 5]
    design["components"][words[1].replace("\\", "")] = component


# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------
def cell_box(component, master, units):
    width, height = (size * units for size in master["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


# Distance from each point to its nearest centre, searched ring by ring
# over a grid of buckets
def nearest_distances(points, centres, bucket):
    grid = {}
    for x, y in centres:
        grid.setdefault((int(x // bucket), int(y // bucket)), []).append((x, y))
    ring_limit = max(abs(a) for key in grid for a in key) + 2
    distances = []
    for x, y in points:
        column, tier = int(x // bucket), int(y // bucket)
        best = math.inf
        ring = 0
        while ring * bucket <= best + bucket and ring <= 4 * ring_limit:
            for dx in range(-ring, ring + 1):
                for dy in range(-ring, ring + 1):
                    if max(abs(dx), abs(dy)) != ring:
                        continue
                    for cx, cy in grid.get((column + dx, tier + dy), ()):
                        best = min(best, math.hypot(x - cx, y - cy))
            ring += 1
        distances.append(best)
    return distances


def measure(design, masters, prefix, reach):
    units = design["units"]
    faults = []
    cells = []
    cell_area = macro_area = 0.0
    spares = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise ParseError(f"no LEF view of {component['master']}")
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
            continue
        if name.startswith(prefix):
            spares[name] = component
            continue
        if NOT_LOGIC.match(component["master"]) or master["class"] in NOT_LOGIC_CLASSES:
            continue
        cell_area += area
        if component["at"] is not None:
            x0, y0, x1, y1 = cell_box(component, master, units)
            cells.append(((x0 + x1) / 2 / units, (y0 + y1) / 2 / units))
    if not spares:
        return None, ["no spare cells with the prefix " + prefix]

    # Clusters and kinds
    kinds = {kind: {"count": 0, "area": 0.0, "cells": set()} for kind, _ in KINDS}
    clusters = {}
    for name, component in sorted(spares.items()):
        found = re.match(re.escape(prefix) + r"c(\d+)_(\w+)$", name)
        if not found or found.group(2) not in kinds:
            faults.append(f"spare {name} is not named {prefix}cNNN_KIND")
            continue
        cluster, kind = found.groups()
        master = masters[component["master"]]
        if component["at"] is None:
            faults.append(f"spare {name} is not placed")
            continue
        clusters.setdefault(cluster, {})
        if kind in clusters[cluster]:
            faults.append(f"cluster {cluster} holds two of {kind}")
        clusters[cluster][kind] = name
        kinds[kind]["count"] += 1
        kinds[kind]["area"] += master["size"][0] * master["size"][1]
        kinds[kind]["cells"].add(component["master"])
    for cluster, members in sorted(clusters.items()):
        missing = [kind for kind, _ in KINDS if kind not in members]
        if missing:
            faults.append(f"cluster {cluster} lacks {', '.join(missing)}")
    for kind, figures in kinds.items():
        if len(figures["cells"]) > 1:
            faults.append(f"spare {kind} cells differ ({', '.join(sorted(figures['cells']))}), so some were resized")

    # Wiring: every input on the cluster's own tie net, every output open
    pin_nets = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pin_nets[(instance.replace("\\", ""), pin)] = net
    for cluster, members in sorted(clusters.items()):
        tie = members.get(TIE_KIND)
        tie_net = pin_nets.get((tie, "L")) if tie else None
        if tie_net is None:
            faults.append(f"cluster {cluster} has no tie net")
        elif not tie_net.startswith(prefix) or any(not i.startswith(f"{prefix}c{cluster}_")
                                                   for i, _ in design["nets"][tie_net]):
            faults.append(f"tie net {tie_net} of cluster {cluster} is not its own")
        for kind, name in members.items():
            master = masters[spares[name]["master"]]
            for pin in sorted(master["inputs"]):
                if pin_nets.get((name, pin)) != tie_net:
                    faults.append(f"{name}/{pin} is not on the tie net of cluster {cluster}")
            if kind != TIE_KIND:
                for pin in sorted(master["outputs"]):
                    if (name, pin) in pin_nets:
                        faults.append(f"{name}/{pin} drives {pin_nets[(name, pin)]}")

    # Fences: grouped spares inside their region, others outside every region
    group_of = {}
    for group, entry in design["groups"].items():
        for member in entry["members"]:
            group_of[member.replace("\\", "")] = group
    for name, component in sorted(spares.items()):
        box = cell_box(component, masters[component["master"]], units) if component["at"] else None
        group = group_of.get(name)
        if box is None:
            continue
        if group:
            region = design["groups"][group]["region"]
            inside = any(box[0] >= r[0] and box[1] >= r[1] and box[2] <= r[2] and box[3] <= r[3]
                         for r in design["regions"].get(region, []))
            if not inside:
                faults.append(f"spare {name} of group {group} lies outside region {region}")
        else:
            for region, boxes in design["regions"].items():
                if any(box[0] < r[2] and r[0] < box[2] and box[1] < r[3] and r[1] < box[3] for r in boxes):
                    faults.append(f"spare {name} lies in region {region} without joining its group")
    cluster_groups = {}
    for cluster, members in clusters.items():
        groups = {group_of.get(name) for name in members.values()}
        if len(groups) > 1:
            faults.append(f"cluster {cluster} is split between groups {sorted(map(str, groups))}")
        cluster_groups[cluster] = groups.pop()

    # Reach from every placed logic cell to the nearest cluster centre
    centres = []
    for cluster, members in sorted(clusters.items()):
        boxes = [cell_box(spares[n], masters[spares[n]["master"]], units) for n in members.values()]
        centres.append((sum(b[0] + b[2] for b in boxes) / 2 / len(boxes) / units,
                        sum(b[1] + b[3] for b in boxes) / 2 / len(boxes) / units))
    distances = sorted(nearest_distances(cells, centres, 10.0)) if centres and cells else []
    if not distances:
        faults.append("no placed cells or clusters to measure the reach")
    worst = distances[-1] if distances else math.inf
    percentile = distances[max(0, math.ceil(0.95 * len(distances)) - 1)] if distances else math.inf
    if worst > reach:
        faults.append(f"a cell lies {worst:.1f} um from the nearest cluster, over {reach:g} um")

    # Share and utilization
    spare_area = sum(figures["area"] for figures in kinds.values())
    share = 100.0 * spare_area / cell_area if cell_area else math.inf
    if not SHARE_RANGE[0] <= share <= SHARE_RANGE[1]:
        faults.append(f"spares take {share:.2f}% of the placed cell area, outside "
                      f"{SHARE_RANGE[0]:g} to {SHARE_RANGE[1]:g}%")
    rows = design["rows"]
    core = (max(r[2] for r in rows) - min(r[0] for r in rows)) * (max(r[3] for r in rows) - min(r[1] for r in rows))
    core /= units * units
    statuses = {}
    for component in spares.values():
        statuses[component["status"]] = statuses.get(component["status"], 0) + 1

    cluster_map = [(cluster, centre[0], centre[1], cluster_groups[cluster] or "-")
                   for (cluster, _), centre in zip(sorted(clusters.items()), centres)]

    figures = {"kinds": kinds, "clusters": len(clusters), "spares": len(spares), "spare_area": spare_area,
               "map": cluster_map,
               "cell_area": cell_area, "macro_area": macro_area, "core": core, "share": share,
               "worst": worst, "percentile": percentile, "cells": len(cells), "statuses": statuses,
               "fenced": {group: sum(1 for g in cluster_groups.values() if g == group)
                          for group in sorted(design["groups"])}}
    return figures, faults


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
def report(path, figures, reach):
    print(f"Spare cells of {path}")
    print()
    print(f"{'kind':<7} {'function':<22} {'cell':<24} {'count':>6} {'area um2':>9}")
    for kind, function in KINDS:
        entry = figures["kinds"][kind]
        cells = ", ".join(sorted(entry["cells"])) or "-"
        print(f"{kind:<7} {function:<22} {cells:<24} {entry['count']:>6} {entry['area']:>9.2f}")
    print(f"{'total':<7} {'':<22} {'':<24} {figures['spares']:>6} {figures['spare_area']:>9.2f}")
    print()
    core, macros, cells, spares = figures["core"], figures["macro_area"], figures["cell_area"], figures["spare_area"]
    placement = ", ".join(f"{count} {status}" for status, count in sorted(figures["statuses"].items(), key=str))
    fenced = ", ".join(f"{count} in {group}" for group, count in figures["fenced"].items()) or "no regions"
    lines = [
        ("clusters", f"{figures['clusters']} ({fenced})"),
        ("spare placement", placement),
        ("placed cells", f"{cells:.1f} um2 without spares, fill, taps and decaps"),
        ("spare share", f"{figures['share']:.2f}% of the placed cells"),
        ("utilization", f"{100 * (cells + macros) / core:.2f}% before spares, "
                        f"{100 * (cells + spares + macros) / core:.2f}% after (cells and macros over the core)"),
        ("free core", f"{100 * cells / (core - macros):.2f}% before spares, "
                      f"{100 * (cells + spares) / (core - macros):.2f}% after (cells over the core less macros)"),
        ("reach", f"worst {figures['worst']:.1f} um, 95th percentile {figures['percentile']:.1f} um "
                  f"over {figures['cells']} cells, limit {reach:g} um"),
    ]
    for label, text in lines:
        print(f"{label:<16} {text}")


# Cluster centres in die coordinates, for the integration notes
def write_map(path, def_path, cluster_map):
    with open(path, "w") as handle:
        handle.write(f"# Spare clusters of {os.path.basename(def_path)}, generated by scripts/spare_report.py --map\n")
        handle.write("cluster\tx_um\ty_um\tgroup\n")
        for cluster, x, y, group in cluster_map:
            handle.write(f"{cluster}\t{x:.2f}\t{y:.2f}\t{group}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default=PREFIX)
    parser.add_argument("--reach", type=float, default=REACH)
    parser.add_argument("--map", dest="map_path")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        design = read_def(arguments.def_path, masters, arguments.prefix)
        figures, faults = measure(design, masters, arguments.prefix, arguments.reach)
    except (OSError, ParseError, IndexError, ValueError, KeyError) as error:
        print(f"FAIL spare cells: cannot read the inputs: {error}")
        return 2

    if figures:
        report(arguments.def_path, figures, arguments.reach)
        if arguments.map_path:
            write_map(arguments.map_path, arguments.def_path, figures["map"])
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL ... and {len(faults) - 20} more")
    if faults:
        print(f"FAIL spare cells: {len(faults)} faults")
        return 1
    print(f"PASS spare cells: {figures['clusters']} clusters, {figures['share']:.2f}% of the placed cells, "
          f"worst reach {figures['worst']:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
