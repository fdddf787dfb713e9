#!/usr/bin/env python3
# ------------------------------------------------------------------
# strip_density.py
# Placed density of the lane strip and floorplan regions
# ------------------------------------------------------------------
import argparse
import fnmatch
import gzip
import re
import sys

KEEP_OUT    = 2.16
BAND_REGION = "syndrome_band"
MAX_LISTED  = 10

# Macro groups by instance name, with the count the floorplan places
MACRO_GROUPS = [
    ("channel",  "*u_chan_buf*",   2),
    ("estimate", "*u_est_rf*",     3),
    ("sector",   "*u_sector_buf*", 2),
    ("syndrome", "*u_rs_syn_rf*",  1),
    ("erasure",  "*u_rs_era_rf*",  1),
]

# Fill, decap and well-tap cells are left out of the cell area, and
# spare and tie cells count as logic
NOT_COUNTED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
NOT_COUNTED_NAMES   = re.compile(r"^(FILL|DECAP|TAPCELL)")

SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
STATUSES = ("PLACED", "FIXED", "COVER")


class ParseError(Exception):
    pass


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = inner = None
        table = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name, inner = words[1], None
                    table = masters if words[0] == "MACRO" else sites
                    table[name] = {"size": None, "class": None}
                elif name is None:
                    continue
                elif words[0] in ("PIN", "OBS") and inner is None:
                    inner = words[1] if len(words) > 1 else "OBS"
                elif words[0] == "END" and inner is not None:
                    if inner == "OBS" or words[1:2] == [inner]:
                        inner = None
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
                elif inner is None and words[0] == "SIZE" and len(words) >= 4:
                    table[name]["size"] = (float(words[1]), float(words[3]))
                elif inner is None and words[0] == "CLASS" and table[name]["class"] is None:
                    table[name]["class"] = " ".join(words[1:]).rstrip(" ;")
    if not masters:
        raise ParseError("no cells in the LEF files")
    return masters, sites


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------
def number(word):
    try:
        return int(word)
    except ValueError:
        raise ParseError(f"'{word}' is not an integer")


# Statements of one section up to its END line, each as a list of words
# without the closing ';'
def section_statements(handle, section):
    words = []
    for line in handle:
        tokens = line.split()
        if not tokens:
            continue
        if not words and tokens[0] == "END":
            if tokens[1:2] != [section]:
                raise ParseError(f"END {' '.join(tokens[1:2])} inside {section}")
            return
        words.extend(tokens)
        if words[-1].endswith(";"):
            words[-1] = words[-1][:-1]
            yield [word for word in words if word]
            words = []
    raise ParseError(f"no END {section}")


def skip_section(handle, section):
    for line in handle:
        stripped = line.lstrip()
        if stripped.startswith("END") and stripped.split()[:2] == ["END", section]:
            return
    raise ParseError(f"no END {section}")


def read_def(path, masters, sites):
    design = {"units": None, "rows": [], "components": {}, "regions": {}}
    declared = None
    ended = False
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        words = []
        for line in handle:
            tokens = line.split()
            if not tokens or (not words and tokens[0].startswith("#")):
                continue

            # Sections
            if not words and tokens[0] in SECTIONS:
                section = tokens[0]
                if section == "COMPONENTS":
                    declared = number(tokens[1]) if len(tokens) > 1 else None
                    for statement in section_statements(handle, section):
                        read_component(design, statement)
                elif section == "REGIONS":
                    for statement in section_statements(handle, section):
                        read_region(design, statement)
                else:
                    skip_section(handle, section)
                continue
            if not words and tokens[0] == "BEGINEXT":
                skip_section(handle, "ENDEXT")
                continue
            if not words and tokens[:2] == ["END", "DESIGN"]:
                ended = True
                break

            # Single statements
            words.extend(tokens)
            if not words[-1].endswith(";"):
                continue
            statement = [word for word in words[:-1] + [words[-1][:-1]] if word]
            words = []
            if statement[0] == "UNITS":
                if len(statement) < 4:
                    raise ParseError("UNITS is not understood")
                design["units"] = number(statement[3])
            elif statement[0] == "ROW":
                read_row(design, statement, sites)

    if not ended:
        raise ParseError("no END DESIGN, so the DEF is cut short")
    if design["units"] is None:
        raise ParseError("no UNITS")
    if not design["rows"]:
        raise ParseError("no rows")
    if declared is None or not design["components"]:
        raise ParseError("no components")
    if len(design["components"]) != declared:
        raise ParseError(f"{len(design['components'])} components read, {declared} declared")
    return design


def read_row(design, statement, sites):
    if len(statement) < 6 or design["units"] is None:
        raise ParseError(f"row '{' '.join(statement[:3])}' is not understood")
    site = sites.get(statement[2], {}).get("size")
    if site is None:
        raise ParseError(f"row {statement[1]} on site {statement[2]}, which no LEF defines")
    x, y = number(statement[3]), number(statement[4])
    columns = lines = 1
    step_x = step_y = 0
    if len(statement) > 6:
        if statement[6] != "DO" or len(statement) < 10 or statement[8] != "BY":
            raise ParseError(f"row {statement[1]} is not understood")
        columns, lines = number(statement[7]), number(statement[9])
        if len(statement) > 10:
            if statement[10] != "STEP" or len(statement) < 13:
                raise ParseError(f"row {statement[1]} is not understood")
            step_x, step_y = number(statement[11]), number(statement[12])
    if columns < 1 or lines < 1:
        raise ParseError(f"row {statement[1]} holds no sites")
    width, height = (round(size * design["units"]) for size in site)
    design["rows"].append((x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))


def read_component(design, statement):
    text = " ".join(statement[:4])
    if len(statement) < 3 or statement[0] != "-":
        raise ParseError(f"component statement '{text}' is not understood")
    name, master = statement[1], statement[2]
    if name in design["components"]:
        raise ParseError(f"component {name} appears twice")
    component = {"master": master, "status": "UNPLACED", "at": None, "orient": None}
    for index, word in enumerate(statement[3:], start=3):
        if word not in STATUSES or statement[index - 1] != "+":
            continue
        if len(statement) < index + 6 or statement[index + 1] != "(" or statement[index + 4] != ")":
            raise ParseError(f"component statement '{text}' has no location")
        component["status"] = word
        component["at"] = (number(statement[index + 2]), number(statement[index + 3]))
        component["orient"] = statement[index + 5]
    design["components"][name] = component


def read_region(design, statement):
    if len(statement) < 10 or statement[0] != "-":
        raise ParseError(f"region statement '{' '.join(statement[:4])}' is not understood")
    boxes = []
    index = 2
    while index < len(statement) and statement[index] == "(":
        corners = statement[index:index + 8]
        if len(corners) < 8 or corners[3] != ")" or corners[4] != "(" or corners[7] != ")":
            raise ParseError(f"region {statement[1]} is not understood")
        x0, y0, x1, y1 = (number(corners[k]) for k in (1, 2, 5, 6))
        boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        index += 8
    if not boxes:
        raise ParseError(f"region {statement[1]} has no box")
    design["regions"][statement[1]] = boxes


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------
def placed_box(component, size, units):
    width, height = (round(value * units) for value in size)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def clip(box, frame):
    x0, y0 = max(box[0], frame[0]), max(box[1], frame[1])
    x1, y1 = min(box[2], frame[2]), min(box[3], frame[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


# Area of a union of boxes, slab by slab between their x edges
def union_area(boxes):
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


# ------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------
def find_macros(design, masters):
    faults = []
    groups = {group: [] for group, _, _ in MACRO_GROUPS}
    for name, component in sorted(design["components"].items()):
        master = masters[component["master"]]
        if not (master["class"] or "").startswith("BLOCK"):
            continue
        plain = name.replace("\\", "")
        found = [group for group, pattern, _ in MACRO_GROUPS if fnmatch.fnmatchcase(plain, pattern)]
        if len(found) != 1:
            faults.append(f"macro {name} ({component['master']}) is in no macro group of the floorplan")
            continue
        if component["at"] is None:
            faults.append(f"macro {name} is not placed")
            continue
        groups[found[0]].append((name, placed_box(component, master["size"], design["units"])))
    for group, pattern, count in MACRO_GROUPS:
        if len(groups[group]) != count:
            names = ", ".join(name for name, _ in groups[group]) or "none"
            faults.append(f"{pattern} matches {plural(len(groups[group]), 'macro')}, not {count} ({names})")
    return groups, faults


def build_regions(design, groups, keep_out):
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    boxes = {group: [box for _, box in members] for group, members in groups.items()}
    channel_east = max(box[2] for box in boxes["channel"])
    estimate_west = min(box[0] for box in boxes["estimate"])
    sector = sorted(boxes["sector"])
    sector_west = sector[0][0] - keep_out
    sector_top = max(box[3] for box in sector) + keep_out

    strip = (channel_east + keep_out, core[1], estimate_west - keep_out, core[3])
    regions = [
        ("west column",     [(core[0], core[1], strip[0], core[3])]),
        ("lane strip",      [strip]),
        ("estimate column", [(strip[2], core[1], sector_west, core[3])]),
        ("north-east",      [(sector_west, sector_top, core[2], core[3])]),
        ("sector channel",  [(sector[0][2], core[1], sector[1][0], sector_top)]),
    ]
    if BAND_REGION in design["regions"]:
        regions.append((BAND_REGION.replace("_", " "), design["regions"][BAND_REGION]))
    regions.append(("core", [core]))

    faults = []
    if strip[2] <= strip[0]:
        faults.append(f"lane strip is {(strip[2] - strip[0]) / design['units']:.3f} um wide")
    for name, region_boxes in regions:
        for box in region_boxes:
            if name != "lane strip" and (box[2] <= box[0] or box[3] <= box[1]):
                faults.append(f"region {name} spans x {box[0] / design['units']:.3f} to "
                              f"{box[2] / design['units']:.3f} um, y {box[1] / design['units']:.3f} to "
                              f"{box[3] / design['units']:.3f} um, which is empty")
    return core, regions, faults


# Every counted cell falls in the regions that hold its centre
def measure(design, masters, core, regions, blocked):
    units = design["units"]
    cell_area = {name: 0.0 for name, _ in regions}
    left_out = 0.0
    unplaced = []
    outside = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        cell_class = master["class"] or ""
        if cell_class.startswith("BLOCK"):
            continue
        area = master["size"][0] * master["size"][1]
        if cell_class.startswith(NOT_COUNTED_CLASSES) or NOT_COUNTED_NAMES.match(component["master"]):
            left_out += area
            continue
        if component["at"] is None:
            unplaced.append(name)
            continue
        box = placed_box(component, master["size"], units)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if not (core[0] <= x <= core[2] and core[1] <= y <= core[3]):
            outside.append(name)
        for region, region_boxes in regions:
            if any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in region_boxes):
                cell_area[region] += area

    table = []
    for region, region_boxes in regions:
        area = union_area(region_boxes) / units ** 2
        covered = [c for box in region_boxes for b in blocked for c in [clip(b, box)] if c]
        free = area - union_area(covered) / units ** 2
        table.append((region, region_boxes, cell_area[region], area, free))

    faults = []
    if unplaced:
        faults.append(f"{plural(len(unplaced), 'cell')} not placed, such as {unplaced[0]}")
    if outside:
        faults.append(f"{plural(len(outside), 'cell')} with the centre outside the core, such as {outside[0]}")
    return table, left_out, faults


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole > 0 else "-"


def report(path, design, groups, table, left_out, keep_out):
    units = design["units"]

    def um(value):
        return value / units

    boxes = {group: [box for _, box in members] for group, members in groups.items()}
    print(f"Placed density of {path}")
    print()
    print(f"keep-out {keep_out:g} um, channel buffers end at x {um(max(b[2] for b in boxes['channel'])):.3f} um, "
          f"estimate column at x {um(min(b[0] for b in boxes['estimate'])):.3f} to "
          f"{um(max(b[2] for b in boxes['estimate'])):.3f} um, sector buffers from x "
          f"{um(min(b[0] for b in boxes['sector'])):.3f} um up to y {um(max(b[3] for b in boxes['sector'])):.3f} um")
    print(f"cells count in the region of their centre, with spare and tie cells, without fill, decap "
          f"and tap cells ({left_out:,.0f} um2)")
    print()
    print(f"{'region':<16} {'x from':>8} {'x to':>8} {'y from':>8} {'y to':>8} {'cells um2':>10} "
          f"{'area um2':>10} {'free um2':>10} {'of area %':>10} {'of free %':>10}")
    for region, region_boxes, cells, area, free in table:
        x0, y0 = min(b[0] for b in region_boxes), min(b[1] for b in region_boxes)
        x1, y1 = max(b[2] for b in region_boxes), max(b[3] for b in region_boxes)
        print(f"{region:<16} {um(x0):>8.3f} {um(x1):>8.3f} {um(y0):>8.3f} {um(y1):>8.3f} {cells:>10,.0f} "
              f"{area:>10,.0f} {free:>10,.0f} {percent(cells, area):>10} {percent(cells, free):>10}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--keep-out", type=float, default=KEEP_OUT)
    parser.add_argument("--max-strip-density", type=float, metavar="PCT")
    arguments = parser.parse_args()

    try:
        masters, sites = read_lefs(arguments.lef)
        design = read_def(arguments.def_path, masters, sites)
    except (OSError, EOFError, UnicodeDecodeError, ParseError, IndexError, ValueError) as error:
        print(f"FAIL strip density: cannot read the inputs: {error}")
        return 2

    # Views
    missing = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            missing.setdefault(component["master"], []).append(name)
    if missing:
        for master, names in sorted(missing.items())[:MAX_LISTED]:
            print(f"FAIL {master} has no LEF view with a size ({plural(len(names), 'instance')}, such as {names[0]})")
        if len(missing) > MAX_LISTED:
            print(f"FAIL ... and {len(missing) - MAX_LISTED} more masters")
        print(f"FAIL strip density: {len(missing)} cell masters without a view")
        return 2

    groups, faults = find_macros(design, masters)
    if not faults:
        keep_out = round(arguments.keep_out * design["units"])
        core, regions, faults = build_regions(design, groups, keep_out)
    if not faults:
        blocked = [(b[0] - keep_out, b[1] - keep_out, b[2] + keep_out, b[3] + keep_out)
                   for members in groups.values() for _, b in members]
        table, left_out, faults = measure(design, masters, core, regions, blocked)
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"FAIL strip density: {plural(len(faults), 'fault')} in {arguments.def_path}")
        return 2

    report(arguments.def_path, design, groups, table, left_out, arguments.keep_out)
    strip = next(row for row in table if row[0] == "lane strip")
    density = 100 * strip[2] / strip[3]
    print(f"strip: {strip[2]:,.0f} um2 of cells in {strip[3]:,.0f} um2, {density:.1f}%")
    if arguments.max_strip_density is None:
        return 0
    if density > arguments.max_strip_density:
        print(f"FAIL strip density {density:.1f}% is above {arguments.max_strip_density:g}%")
        return 1
    print(f"PASS strip density {density:.1f}% is within {arguments.max_strip_density:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
