#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py
# Placed design held to the floorplan and scan targets
# ------------------------------------------------------------------
import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys

TARGET_ASPECT      = 1.2

# Frozen die and starting utilization of each outline. compact is the
# derivative of release 1.3.
OUTLINES = {
    "specified": ((209.304, 174.420), 0.46),
    "compact":   ((191.808, 159.840), 0.55),
}
SCAN_CHAINS        = 16
CHAIN_DOMAINS      = ["clk"] * 15 + ["cfg_clk"]
SYNC_FIRST_STAGE   = "*sync*stage_first*"
SIGNAL_LAYERS      = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS       = ["M8", "M9"]
SUPPLY_PIN_LAYER   = "M9"

PIN_SIDES = [
    ("rx_*",       "west"),
    ("m_axis_*",   "east"),
    ("reg_*",      "north"),
    ("wp_in_*",    "north"),
    ("wp_out_*",   "south"),
    ("clk",        "north"),
    ("cfg_clk",    "north"),
    ("rst_n",      "north"),
    ("cfg_rst_n",  "north"),
    ("scan_*",     "south"),
    ("test_mode",  "south"),
]

# Pass-through stages and the edge of their pins. The regions of
# passthrough_band.tcl are 40 rows (10.8 um) deep from the core edge,
# which lies 2.16 um inside the die, so every cell of a stage ends
# within 12.96 um of its die edge.
BAND_DEPTH = 12.96
BAND_STAGES = [
    ("stage 1", "north", "wp_in_*",  ["u_write_passthrough.north_*", "u_write_passthrough.u_north_gate.*"]),
    ("stage 2", "south", "wp_out_*", ["u_write_passthrough.wp_out_*", "u_write_passthrough.u_south_gate.*"]),
]

# Syndrome band of the 1.2 GHz grade. It spans the lane array between
# the keep-outs of the channel buffers and of the estimate column, less
# the pin channel of SYNDROME_BAND_CHANNEL on each side, is centred on
# the core's mid-height, and holds every syndrome register.
SYNDROME_REGION    = "syndrome_band"
SYNDROME_REGISTERS = "g_row*.u_syndrome_row.syndrome*"
SYNDROME_COUNT     = 576
BAND_WEST_MACROS   = "*u_chan_buf*"
BAND_EAST_MACROS   = "*u_est_rf*"
ROW_HEIGHT         = 0.27

# The m_axis group starts at the sector buffers' keep-out and keeps
# within this many um north of it
STREAM_REACH = 10.0

# Pins face the logic that uses them. MY (DEF FN) turns the west pin
# edge of the views east.
MACRO_ORIENTS = [
    ("*u_chan_buf0*",   "FN"),
    ("*u_chan_buf1*",   "FN"),
    ("*u_est_rf0*",     "N"),
    ("*u_est_rf1*",     "N"),
    ("*u_est_rf2*",     "N"),
    ("*u_sector_buf0*", "FN"),
    ("*u_sector_buf1*", "N"),
    ("*u_rs_syn_rf*",   "FN"),
    ("*u_rs_era_rf*",   "N"),
]


class ParseError(Exception):
    pass


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------
def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            name = pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    macros[name] = {"size": None, "block": False, "outputs": set()}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    macros[name]["block"] = True
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    macros[name]["outputs"].add(pin)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def def_statements(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    words = iter(text.split())
    statement = []
    for word in words:
        if word == "END" and not statement:
            yield ["END", next(words, "")]
        elif word == ";":
            yield statement
            statement = []
        elif word.endswith(";") and not word.startswith('"'):
            statement.append(word[:-1])
            yield statement
            statement = []
        else:
            statement.append(word)
    if statement:
        raise ParseError("text after the last ';'")


def number(word):
    try:
        return int(word)
    except ValueError:
        raise ParseError(f"'{word}' is not a number")


def read_def(path, lef):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": {},
              "regions": {}, "groups": {}}
    section = None
    ended = False
    for statement in def_statements(path):
        head = statement[0] if statement else ""
        if head == "END":
            if len(statement) < 2:
                raise ParseError("END without a name")
            if statement[1] == "DESIGN":
                ended = True
            elif section and statement[1] != section:
                raise ParseError(f"END {statement[1]} inside {section}")
            section = None
            continue
        if section is None and head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS"):
            section = head
            continue
        if section in ("VIAS", "BLOCKAGES", "NONDEFAULTRULES", "PROPERTYDEFINITIONS"):
            continue
        if section is None:
            if head in ("VIAS", "BLOCKAGES", "NONDEFAULTRULES", "PROPERTYDEFINITIONS"):
                section = head
            elif head == "UNITS":
                design["units"] = number(statement[3])
            elif head == "DIEAREA":
                points = [number(word) for word in statement if word not in ("DIEAREA", "(", ")")]
                xs, ys = points[0::2], points[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                if len(statement) < 11 or statement[6] != "DO":
                    raise ParseError(f"row {' '.join(statement[:3])} is not understood")
                site = lef.get(statement[2], {}).get("size")
                if site is None or "units" not in design:
                    raise ParseError(f"row {statement[1]} on unknown site {statement[2]}")
                x, y = number(statement[3]), number(statement[4])
                count = number(statement[7]) * number(statement[9])
                width, height = (round(size * design["units"]) for size in site)
                design["rows"].append((x, y, x + count * width, y + height))
            continue
        if head != "-":
            raise ParseError(f"statement '{' '.join(statement[:4])}' in {section}")
        name = statement[1]
        if section == "COMPONENTS":
            component = {"master": statement[2], "status": None, "at": None, "orient": None}
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER"):
                    component["status"] = word
                    component["at"] = (number(statement[index + 2]), number(statement[index + 3]))
                    component["orient"] = statement[index + 5]
            design["components"][name] = component
        elif section == "PINS":
            pin = {"layers": [], "boxes": [], "at": None}
            for index, word in enumerate(statement):
                if word == "LAYER":
                    pin["layers"].append(statement[index + 1])
                    pin["boxes"].append([number(statement[index + k]) for k in (3, 4, 7, 8)])
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["at"] = (number(statement[index + 2]), number(statement[index + 3]))
            design["pins"][name] = pin
        elif section == "NETS":
            pins = []
            index = 2
            while index + 3 < len(statement) and statement[index] == "(":
                pins.append((statement[index + 1], statement[index + 2]))
                index += 4
            design["nets"][name] = pins
            for routed, layer in zip(statement, statement[1:]):
                if routed in ("ROUTED", "FIXED", "COVER", "NEW") and layer in POWER_LAYERS:
                    design.setdefault("signal_on_power", []).append(name)
        elif section == "REGIONS":
            boxes = []
            index = 2
            while index + 3 < len(statement) and statement[index] == "(":
                if statement[index + 3] != ")" or statement[index + 4] != "(" or statement[index + 7] != ")":
                    raise ParseError(f"region {name} is not understood")
                boxes.append(tuple(number(statement[index + k]) for k in (1, 2, 5, 6)))
                index += 8
            design["regions"][name] = boxes
        elif section == "GROUPS":
            members = []
            region = None
            index = 2
            while index < len(statement) and statement[index] != "+":
                members.append(statement[index])
                index += 1
            if index + 2 < len(statement) and statement[index + 1] == "REGION":
                region = statement[index + 2]
            design["groups"][name] = {"members": members, "region": region}
        elif section == "SPECIALNETS":
            layers = {layer for word, layer in zip(statement, statement[1:])
                      if word in ("ROUTED", "FIXED", "COVER", "NEW")}
            design["special_layers"][name] = layers
    if not ended:
        raise ParseError("no END DESIGN")
    for key in ("units", "die"):
        if key not in design:
            raise ParseError(f"no {key.upper()}")
    if not design["rows"] or not design["components"] or not design["pins"] or not design["nets"]:
        raise ParseError("rows, components, pins or nets are missing")
    return design


def read_netlist_cells(path):
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                cells[found.group(1)] = cells.get(found.group(1), 0) + 1
    if not cells:
        raise ParseError(f"no cells in {path}")
    return cells


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
def check(design, cells, lef, settings, outline):
    failures = []
    frozen_die, target_utilization = OUTLINES[outline]
    units = design["units"]
    die_left, die_bottom, die_right, die_top = design["die"]
    die_width, die_height = (die_right - die_left) / units, (die_top - die_bottom) / units

    # Outline and utilization
    aspect = die_width / die_height
    if abs(aspect - TARGET_ASPECT) > 0.002 * TARGET_ASPECT:
        failures.append(f"outline {die_width:.2f} x {die_height:.2f} um is {aspect:.4f} times as wide as tall")
    if any(abs(size - frozen) > 0.001 for size, frozen in zip((die_width, die_height), frozen_die)):
        failures.append(f"outline {die_width:.3f} x {die_height:.3f} um is not the frozen "
                        f"{frozen_die[0]:.3f} x {frozen_die[1]:.3f} um")
    die_setting = [float(word) for word in settings.get("DIE_AREA", "").split()]
    if len(die_setting) != 4 or any(abs(size - frozen) > 0.001 for size, frozen in
                                    zip((die_setting[2] - die_setting[0], die_setting[3] - die_setting[1]), frozen_die)):
        failures.append(f"DIE_AREA is '{settings.get('DIE_AREA')}', not the frozen outline")
    if abs(float(settings.get("DIE_ASPECT_RATIO", 0)) - TARGET_ASPECT) > 1e-6:
        failures.append(f"DIE_ASPECT_RATIO is {settings.get('DIE_ASPECT_RATIO')}")
    if abs(float(settings.get("CORE_TARGET_UTILIZATION", 0)) - 100 * target_utilization) > 1e-6:
        failures.append(f"CORE_TARGET_UTILIZATION is {settings.get('CORE_TARGET_UTILIZATION')}")
    margin = float(settings.get("CORE_MARGIN", "nan")) * units
    core = (die_left + margin, die_bottom + margin, die_right - margin, die_top - margin)
    rows = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"]))
    if any(abs(a - b) > 0.1 * units for a, b in zip(core, rows)):
        failures.append(f"rows span {rows}, not the core {core}")
    unknown = sorted(cell for cell in cells if cell not in lef)
    if unknown:
        failures.append(f"netlist cells without a view: {', '.join(unknown[:5])}")
    cell_area = sum(count * lef[c]["size"][0] * lef[c]["size"][1]
                    for c, count in cells.items() if c in lef and not lef[c]["block"])
    macro_area = sum(count * lef[c]["size"][0] * lef[c]["size"][1]
                     for c, count in cells.items() if c in lef and lef[c]["block"])
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    utilization = (cell_area + macro_area) / core_area
    if abs(utilization - target_utilization) > 0.005:
        failures.append(f"starting utilization {100 * utilization:.1f}%, not {100 * target_utilization:.0f}%")

    # Macros, keep-outs and orientation
    keep_out = float(settings.get("MACRO_ROWS_HALO_X", "nan")) * units
    macros = {}
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if master is None:
            failures.append(f"{name}: no view of {component['master']}")
            continue
        if master["block"]:
            width, height = master["size"]
            if component["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            x, y = component["at"] or (0, 0)
            macros[name] = (x, y, x + width * units, y + height * units)
            if component["status"] != "FIXED":
                failures.append(f"macro {name} is {component['status']}, not FIXED")
            expected = [orient for pattern, orient in MACRO_ORIENTS if fnmatch.fnmatch(name, pattern)]
            if len(expected) != 1 or component["orient"] != expected[0]:
                failures.append(f"macro {name} is turned {component['orient']}, not {expected}")
            box = macros[name]
            if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
                failures.append(f"macro {name} leaves the core")
    if len(macros) != len(MACRO_ORIENTS):
        failures.append(f"{len(macros)} macros, not {len(MACRO_ORIENTS)}")
    failures.extend(check_macro_rules(macros, design, keep_out, outline))
    names = sorted(macros)
    for first in range(len(names)):
        a = macros[names[first]]
        for second in names[first + 1:]:
            b = macros[second]
            if a[0] < b[2] + keep_out and b[0] < a[2] + keep_out and a[1] < b[3] + keep_out and b[1] < a[3] + keep_out:
                failures.append(f"macros {names[first]} and {second} are closer than the keep-out")
    for row in design["rows"]:
        for name, box in macros.items():
            if row[0] < box[2] + keep_out - 1 and box[0] - keep_out + 1 < row[2] and \
               row[1] < box[3] + keep_out - 1 and box[1] - keep_out + 1 < row[3]:
                failures.append(f"a row at {row[:2]} enters the keep-out of {name}")
                break

    # Pin sides and layers
    tolerance = 0.5 * units
    for name, pin in design["pins"].items():
        if pin["at"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        if name in ("VDD", "VSS"):
            if set(pin["layers"]) != {SUPPLY_PIN_LAYER}:
                failures.append(f"supply pin {name} on {sorted(set(pin['layers']))}")
            continue
        if any(layer not in SIGNAL_LAYERS for layer in pin["layers"]):
            failures.append(f"pin {name} on {pin['layers']}")
        x, y = pin["at"]
        sides = [side for side, near in (("west", x - die_left), ("east", die_right - x),
                                         ("south", y - die_bottom), ("north", die_top - y)) if near < tolerance]
        expected = [side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)]
        if not expected:
            failures.append(f"pin {name} has no side in the plan")
        elif sides != [expected[0]]:
            failures.append(f"pin {name} is on {sides or 'no edge'}, not {expected[0]}")
    for name, pin in design["pins"].items():
        found = re.match(r"wp_in_(.*)$", name)
        partner = design["pins"].get(f"wp_out_{found.group(1)}") if found else None
        if partner and pin["at"] and partner["at"] and abs(pin["at"][0] - partner["at"][0]) > 1:
            failures.append(f"{name} and its output are not aligned")

    # Routing layers
    if settings.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
        failures.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
    if settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        failures.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    for net in ("VDD", "VSS"):
        layers = design["special_layers"].get(net, set())
        if not set(POWER_LAYERS) <= layers:
            failures.append(f"{net} has no mesh on {POWER_LAYERS}")
    for net, layers in design["special_layers"].items():
        if net not in ("VDD", "VSS"):
            failures.append(f"special net {net}")
    for net in design.get("signal_on_power", [])[:5]:
        failures.append(f"signal net {net} is routed on {POWER_LAYERS}")

    band_failures, depths = check_band(design, lef)
    failures.extend(band_failures)
    scan_failures, lengths, spare_flops = check_scan(design, lef, settings.get("SPARE_PREFIX"))
    failures.extend(scan_failures)
    return failures, {"cell_area": cell_area, "macro_area": macro_area, "core_area": core_area,
                      "utilization": utilization, "die": (die_width, die_height), "aspect": aspect,
                      "chains": lengths, "spare_flops": spare_flops, "band": depths}


def macros_matching(macros, pattern):
    return [box for name, box in macros.items() if fnmatch.fnmatch(name, pattern)]


def check_macro_rules(macros, design, keep_out, outline):
    failures = []
    units = design["units"]
    sector = macros_matching(macros, "*u_sector_buf*")
    estimate = macros_matching(macros, "*u_est_rf*")
    if len(sector) != 2 or len(estimate) != 3:
        return [f"{len(sector)} sector buffers and {len(estimate)} estimate register files"]

    # The sector-stream pins stand in a group just north of the sector
    # buffers' keep-out, whatever the outline
    sector_top = max(box[3] for box in sector) + keep_out
    stream = [pin["at"][1] for name, pin in design["pins"].items()
              if fnmatch.fnmatchcase(name, "m_axis_*") and pin["at"]]
    if not stream:
        failures.append("no m_axis pin is placed")
    elif min(stream) < sector_top - 0.01 * units or max(stream) > sector_top + STREAM_REACH * units:
        failures.append(f"m_axis pins span y {min(stream) / units:.2f} to {max(stream) / units:.2f} um, "
                        f"not within {STREAM_REACH} um north of the sector buffers' keep-out at "
                        f"{sector_top / units:.2f} um")

    # In the derivative the estimate column's keep-out meets the sector
    # buffers' keep-out
    if outline == "compact":
        gap = min(box[0] for box in sector) - max(box[2] for box in estimate)
        if abs(gap - 2 * keep_out) > 0.06 * units:
            failures.append(f"estimate column stands {gap / units:.2f} um west of the sector buffers, "
                            f"not against their keep-out ({2 * keep_out / units:.2f} um)")
    return failures


def check_band(design, lef):
    failures = []
    depths = {}
    units = design["units"]
    die_left, die_bottom, die_right, die_top = design["die"]
    for stage, edge, pin_pattern, patterns in BAND_STAGES:
        pins = [name for name in design["pins"] if fnmatch.fnmatchcase(name, pin_pattern)]
        cells = {name: component for name, component in design["components"].items()
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)}
        flops = [name for name, component in cells.items() if component["master"].startswith("SDF")]
        gates = [name for name, component in cells.items() if component["master"].startswith("ICG")]
        if not pins or len(flops) != len(pins) or len(gates) != 1 or len(cells) != len(flops) + 1:
            failures.append(f"pass-through {stage} has {len(flops)} registers, {len(gates)} gates and "
                            f"{len(cells) - len(flops) - len(gates)} other cells for {len(pins)} pins")
            continue
        deepest = 0.0
        for name, component in sorted(cells.items()):
            if component["at"] is None:
                failures.append(f"pass-through {stage} cell {name} is not placed")
                continue
            height = lef.get(component["master"], {}).get("size", (0, 0))[1] * units
            if edge == "north":
                depth = (die_top - component["at"][1]) / units
            else:
                depth = (component["at"][1] + height - die_bottom) / units
            deepest = max(deepest, depth)
        depths[stage] = (edge, deepest)
        if deepest > BAND_DEPTH + 0.001:
            failures.append(f"pass-through {stage} reaches {deepest:.2f} um from the {edge} edge, "
                            f"over {BAND_DEPTH:.2f} um")
    return failures, depths


def check_syndrome_band(design, lef, settings):
    failures = []
    units = design["units"]
    boxes = design["regions"].get(SYNDROME_REGION, [])
    if len(boxes) != 1:
        return [f"region {SYNDROME_REGION} has {len(boxes)} boxes, not 1"], None
    left, bottom, right, top = boxes[0]
    keep_out = float(settings.get("MACRO_ROWS_HALO_X", "nan")) * units
    keep_out += float(settings.get("SYNDROME_BAND_CHANNEL", "nan")) * units

    def macro_edges(pattern):
        edges = []
        for name, component in design["components"].items():
            master = lef.get(component["master"])
            if master and master["block"] and fnmatch.fnmatchcase(name, pattern) and component["at"]:
                width = master["size"][0] * units
                edges.append((component["at"][0], component["at"][0] + width))
        return edges

    west = macro_edges(BAND_WEST_MACROS)
    east = macro_edges(BAND_EAST_MACROS)
    if not west or not east:
        return [f"no macros to bound the {SYNDROME_REGION} region"], None
    if abs(left - (max(edge[1] for edge in west) + keep_out)) > 1 or \
       abs(right - (min(edge[0] for edge in east) - keep_out)) > 1:
        failures.append(f"{SYNDROME_REGION} spans x {left / units:.3f} to {right / units:.3f} um, "
                        f"not the lane array between the macros' keep-outs and pin channels")
    rows = [row[1] for row in design["rows"]] + [row[3] for row in design["rows"]]
    middle = (min(rows) + max(rows)) / 2
    if abs((bottom + top) / 2 - middle) > ROW_HEIGHT * units:
        failures.append(f"{SYNDROME_REGION} is centred at y {(bottom + top) / 2 / units:.3f} um, "
                        f"not at the core's mid-height {middle / units:.3f} um")

    group = design["groups"].get(SYNDROME_REGION)
    if group is None or group["region"] != SYNDROME_REGION:
        return failures + [f"no group placed in {SYNDROME_REGION}"], None
    members = set(group["members"])
    registers = [name for name in design["components"]
                 if fnmatch.fnmatchcase(name.replace("\\", ""), SYNDROME_REGISTERS)]
    if len(registers) != SYNDROME_COUNT:
        failures.append(f"{len(registers)} syndrome registers, not {SYNDROME_COUNT}")
    outside_group = [name for name in registers if name not in members]
    if outside_group:
        failures.append(f"{len(outside_group)} syndrome registers are not in the band's group, "
                        f"such as {outside_group[0]}")
    outside = []
    for name in sorted(members):
        component = design["components"].get(name)
        if component is None or component["at"] is None:
            failures.append(f"band cell {name} is not placed")
            continue
        width, height = (size * units for size in lef.get(component["master"], {}).get("size", (0, 0)))
        x, y = component["at"]
        if x < left or y < bottom or x + width > right or y + height > top:
            outside.append(name)
    if outside:
        failures.append(f"{len(outside)} band cells lie outside {SYNDROME_REGION}, such as {outside[0]}")
    return failures, (left / units, bottom / units, right / units, top / units, len(members))


def check_scan(design, lef, spare_prefix):
    failures = []
    lengths = []
    components = design["components"]
    pin_nets = {}
    loads = {}
    driver = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                pin_nets[pin] = net
                continue
            pin_nets[(instance, pin)] = net
            master = lef.get(components.get(instance, {}).get("master"), {"outputs": set()})
            if pin in master["outputs"]:
                driver[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    for net in design["nets"]:
        if net not in driver and any(i == "PIN" for i, _ in design["nets"][net]):
            driver[net] = ("PIN", [p for i, p in design["nets"][net] if i == "PIN"][0])

    def through_buffers(net):
        reached, ports, stack = [], [], [net]
        while stack:
            current = stack.pop()
            ports += [p for i, p in design["nets"].get(current, []) if i == "PIN"]
            for instance, pin in loads.get(current, []):
                master = components[instance]["master"]
                if re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A":
                    stack.append(pin_nets.get((instance, "Y")))
                else:
                    reached.append((instance, pin))
        return reached, ports

    def domain(flop):
        falling = components[flop]["master"].startswith("SDFL")
        net = pin_nets.get((flop, "CLK"))
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            instance, pin = source
            if instance == "PIN":
                return pin + ("/fall" if falling else "")
            master = components[instance]["master"]
            if master.startswith("ICG"):
                net = pin_nets.get((instance, "CLK"))
            elif re.match(r"(BUF|HB|INV|CKINV)", master):
                falling ^= "INV" in master
                net = pin_nets.get((instance, "A"))
            else:
                return None
        return None

    # Full scan covers every functional flip-flop. Spare flip-flops stay
    # off the chains until an ECO uses them, so exactly the cells with the
    # flow's spare prefix are left out.
    if not spare_prefix:
        failures.append("SPARE_PREFIX is not set")
    spares = {name for name in components if spare_prefix and name.startswith(spare_prefix)}
    flops = {name for name, c in components.items() if c["master"].startswith("SDF") and name not in spares}
    plain = sorted(name for name, c in components.items()
                   if re.match(r"(DFF|DHL|DLL)", c["master"]) and name not in spares)
    spare_flops = sum(1 for name in spares if re.match(r"(DFF|SDF|DHL|DLL)", components[name]["master"]))
    if plain:
        failures.append(f"{len(plain)} flip-flops without scan, such as {plain[0]}")
    seen = set()
    for chain in range(SCAN_CHAINS):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        reached, _ = through_buffers(pin_nets.get(port_in))
        members = []
        ports = []
        while True:
            following = [instance for instance, pin in reached if pin == "SI"]
            if len(following) != 1:
                break
            flop = following[0]
            if flop in seen:
                failures.append(f"chain {chain} loops at {flop}")
                break
            seen.add(flop)
            members.append(flop)
            reached, ports = through_buffers(pin_nets.get((flop, "QN")))
            if port_out in ports:
                break
        if not members or port_out not in ports:
            failures.append(f"chain {chain} does not run from {port_in} to {port_out}")
            continue
        lengths.append(len(members))
        domains = {domain(flop) for flop in members}
        if domains != {CHAIN_DOMAINS[chain]}:
            failures.append(f"chain {chain} is on {sorted(map(str, domains))}, not {CHAIN_DOMAINS[chain]}")
        if fnmatch.fnmatchcase(members[-1], SYNC_FIRST_STAGE):
            failures.append(f"chain {chain} ends on synchronizer stage {members[-1]}")
    missing = flops - seen
    if missing:
        failures.append(f"{len(missing)} scan flip-flops in no chain, such as {sorted(missing)[0]}")
    return failures, lengths, spare_flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True, action="append")
    parser.add_argument("--syndrome-band", action="store_true")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="specified")
    arguments = parser.parse_args()

    try:
        settings = {}
        for path in arguments.config:
            settings.update(read_config(path))
        lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        lefs += sorted(glob.glob(os.path.join(arguments.platform, "lef", "fake*.lef")))
        lef = read_lef(lefs)
        if not lef:
            raise ParseError(f"no cell views under {arguments.platform}")
        cells = read_netlist_cells(arguments.netlist)
        design = read_def(arguments.def_file, lef)
    except (OSError, ParseError, IndexError, ValueError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 2

    failures, figures = check(design, cells, lef, settings, arguments.outline)
    band = None
    if arguments.syndrome_band:
        band_failures, band = check_syndrome_band(design, lef, settings)
        failures.extend(band_failures)
    print(f"outline {figures['die'][0]:.2f} x {figures['die'][1]:.2f} um ({figures['aspect']:.4f}), "
          f"cells {figures['cell_area']:.1f} um2, macros {figures['macro_area']:.1f} um2, "
          f"core {figures['core_area']:.1f} um2, starting utilization {100 * figures['utilization']:.2f}%")
    if figures["chains"]:
        print(f"scan {len(figures['chains'])} chains of {min(figures['chains'])} to {max(figures['chains'])} "
              f"flip-flops, {sum(figures['chains'])} in all, {figures['spare_flops']} spare flip-flops left out")
    for stage, (edge, depth) in sorted(figures["band"].items()):
        print(f"pass-through {stage} within {depth:.2f} um of the {edge} edge")
    if band:
        print(f"syndrome band x {band[0]:.3f} to {band[2]:.3f} um, y {band[1]:.3f} to {band[3]:.3f} um, "
              f"{band[4]} cells inside")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'} floorplan and scan: {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
