#!/usr/bin/env python3
# ------------------------------------------------------------------
# layout_picture.py
# Generates the layout picture of a routed DEF
# ------------------------------------------------------------------
import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------------
# Units and macros
# ------------------------------------------------------------------
UNITS = [
    ("flip lanes",                 r"g_lane\[",                    "#3f6fd8"),
    ("syndrome rows",              r"g_row\[",                     "#e0312b"),
    ("sector writer",              r"u_sector_writer\.",           "#2e9e3e"),
    ("RS accumulator\nand solver", r"u_rs_(accumulator|solver)\.", "#9b4fc4"),
    ("pass-through",               r"u_write_passthrough\.",       "#f08a00"),
    ("register file",              r"u_config_regs\.",             "#12b5c0"),
]
OTHER       = ("other logic", "#c4c4c4")
SPARE       = ("spare cells", "#000000")
MACRO_FILL  = "#f2efe6"
MACRO_FRAME = "#202020"
PIN_COLOR   = "#202020"
TEXT_COLOR  = "#101010"

MACROS = [
    (r"u_chan_buf(\d)\.",   "channel\nbuffer {}"),
    (r"u_est_rf(\d)\.",     "estimates {}"),
    (r"u_sector_buf(\d)\.", "sector\nbuffer {}"),
    (r"u_rs_syn_rf()\.",    "RS syndromes"),
    (r"u_rs_era_rf()\.",    "RS erasures"),
]

# Hierarchical names mark the cells of a unit. Synthesis leaves its
# combinational cells with bare numbered names, so each of these takes
# the unit of the nearest named cell that it drives, or else of the
# nearest one on a shared net. Clock-tree and repair buffers stay in
# the other logic.
NUMBERED      = re.compile(r"^_\d+_$")
HIERARCHICAL  = re.compile(r"^(u|g)_\w+(\[\d+\])?\.")
CONNECTION    = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
WIDE_NET_PINS = 64
PIN_LENGTH    = 2.5
PIXELS_WIDTH  = 900
LEGEND_WIDTH  = 62.0
SPARE_PREFIX  = "spare_"


# ------------------------------------------------------------------
# LEF masters
# ------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": (0.0, 0.0), "class": "", "outputs": set()}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and not pin:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    master["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# ------------------------------------------------------------------
# DEF components, pins and nets
# ------------------------------------------------------------------
def read_def(path):
    design = {"units": 1000.0, "die": None, "components": {}, "pins": [], "nets": []}
    section = None
    statement = []
    net = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
            elif section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [float(word) for word in words if re.match(r"^-?\d+$", word)]
            elif section == "NETS":
                if words[0] == "-":
                    net = []
                    design["nets"].append(net)
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if net is not None:
                    connections, plus, _ = line.partition("+")
                    net.extend(CONNECTION.findall(connections))
                    if plus:
                        net = None
            else:
                statement.extend(words)
                if statement[-1] == ";":
                    store_statement(design, section, statement)
                    statement = []
    if design["die"] is None:
        sys.exit(f"layout_picture: no DIEAREA in {path}")
    return design


def store_statement(design, section, words):
    name = words[1].replace("\\", "")
    placed = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
    if not placed:
        return
    at = placed[0]
    x = float(words[at + 2]) / design["units"]
    y = float(words[at + 3]) / design["units"]
    if section == "COMPONENTS":
        design["components"][name] = (words[2], x, y, words[at + 5])
    else:
        design["pins"].append((name, x, y))


# ------------------------------------------------------------------
# Unit of each cell
# ------------------------------------------------------------------
def unit_of(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return len(UNITS)


def assign_units(design, masters):
    components = design["components"]
    units = {name: unit_of(name) for name in components if HIERARCHICAL.match(name)}
    numbered = {name for name in components if NUMBERED.match(name)}

    drivers = collections.defaultdict(set)
    neighbours = collections.defaultdict(set)
    for net in design["nets"]:
        if len(net) > WIDE_NET_PINS:
            continue
        cells = [(instance.replace("\\", ""), pin) for instance, pin in net if instance != "PIN"]
        sources = [instance for instance, pin in cells
                   if instance in components and pin in masters[components[instance][0]]["outputs"]]
        for instance, _ in cells:
            drivers[instance].update(sources)
            neighbours[instance].update(other for other, _ in cells)

    # Fan-in first, then any shared net
    for links in (drivers, neighbours):
        queue = collections.deque(units)
        while queue:
            name = queue.popleft()
            for other in links[name]:
                if other in numbered and other not in units:
                    units[other] = units[name]
                    queue.append(other)

    inferred = sum(1 for name in numbered if name in units)
    print(f"layout_picture: {len(units) - inferred} named cells, {inferred} of {len(numbered)} "
          f"numbered cells assigned by their nets")
    return units


# ------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------
def cell_box(master, x, y, orient):
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def add_layer(view, layout, number, fill, frame=None, width=0, solid=True):
    index = layout.layer(number, 0)
    props = lay.LayerPropertiesNode()
    props.source_layer = number
    props.source_datatype = 0
    props.fill_color = int(fill[1:], 16)
    props.frame_color = int((frame or fill)[1:], 16)
    props.dither_pattern = 0 if solid else 1
    props.width = width
    view.insert_layer(view.end_layers(), props)
    return index


def add_text(shapes, text, x, y, size, rotate=False, align_left=False):
    label = db.DText(text, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
    label.size = size
    label.halign = db.HAlign.HAlignLeft if align_left else db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    shapes.insert(label)


def draw(design, masters, units, out_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    view.set_config("drawing-workers", "1")
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", TEXT_COLOR)

    # Cells by unit, macros and pins
    colours = [colour for _, _, colour in UNITS] + [OTHER[1]]
    die_layer = add_layer(view, layout, 1, "#ffffff", "#606060", width=1, solid=False)
    unit_layers = [add_layer(view, layout, 10 + index, colour) for index, colour in enumerate(colours)]
    spare_layer = add_layer(view, layout, 20, SPARE[1])
    macro_layer = add_layer(view, layout, 30, MACRO_FILL, MACRO_FRAME, width=2)
    pin_layer = add_layer(view, layout, 40, PIN_COLOR)
    text_layer = add_layer(view, layout, 50, TEXT_COLOR)
    texts = top.shapes(text_layer)

    x0, y0, x1, y1 = [value / design["units"] for value in design["die"][:4]]
    top.shapes(die_layer).insert(db.DBox(x0, y0, x1, y1))

    for name, (master_name, x, y, orient) in design["components"].items():
        master = masters[master_name]
        if master["class"].startswith("CORE SPACER") or master["class"].startswith("CORE WELLTAP"):
            continue
        box = cell_box(master, x, y, orient)
        if master["class"].startswith("BLOCK"):
            top.shapes(macro_layer).insert(box)
            label = next((text.format(match.group(1)) for pattern, text in MACROS
                          for match in [re.match(pattern, name)] if match), master_name)
            narrow = box.width() < 12.0
            add_text(texts, label, box.center().x, box.center().y, 3.0 if narrow else 4.0, rotate=narrow)
        elif name.startswith(SPARE_PREFIX):
            top.shapes(spare_layer).insert(box)
        else:
            top.shapes(unit_layers[units.get(name, len(UNITS))]).insert(box)

    for name, x, y in design["pins"]:
        edge = min((x - x0, "west"), (x1 - x, "east"), (y - y0, "south"), (y1 - y, "north"))[1]
        if edge == "west":
            tick = db.DBox(x0 - PIN_LENGTH, y - 0.05, x0, y + 0.05)
        elif edge == "east":
            tick = db.DBox(x1, y - 0.05, x1 + PIN_LENGTH, y + 0.05)
        elif edge == "south":
            tick = db.DBox(x - 0.05, y0 - PIN_LENGTH, x + 0.05, y0)
        else:
            tick = db.DBox(x - 0.05, y1, x + 0.05, y1 + PIN_LENGTH)
        top.shapes(pin_layer).insert(tick)

    # Legend
    legend_x = x1 + 8.0
    entries = [(text, layer, 5.0) for (text, _, _), layer in zip(UNITS, unit_layers)]
    entries += [(OTHER[0], unit_layers[-1], 5.0), (SPARE[0], spare_layer, 5.0),
                ("memory macro", macro_layer, 5.0), ("pins", pin_layer, 0.8)]
    y = y1 - 8.0
    for text, layer, height in entries:
        top.shapes(layer).insert(db.DBox(legend_x, y - height / 2, legend_x + 5.0, y + height / 2))
        add_text(texts, text, legend_x + 8.0, y, 4.2, align_left=True)
        y -= 12.0 + 5.0 * text.count("\n")
    add_text(texts, f"die {x1 - x0:.1f} x {y1 - y0:.1f} um", legend_x, y0 + 4.0, 3.2, align_left=True)

    view.max_hier()
    world = db.DBox(x0 - PIN_LENGTH - 1.0, y0 - PIN_LENGTH - 1.0, legend_x + LEGEND_WIDTH, y1 + PIN_LENGTH + 1.0)
    height = round(PIXELS_WIDTH * world.height() / world.width())
    view.save_image_with_options(out_path, PIXELS_WIDTH, height, 0, 3, 0, world, False)
    print(f"layout_picture: wrote {out_path}, {PIXELS_WIDTH} x {height} pixels")


def main():
    parser = argparse.ArgumentParser(
        description="Generate doc/images/layout.png from a routed DEF (make picture).")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    design = read_def(args.def_path)
    if not design["components"]:
        sys.exit(f"layout_picture: no placed components in {args.def_path}")
    missing = sorted({master for master, _, _, _ in design["components"].values()} - masters.keys())
    if missing:
        sys.exit(f"layout_picture: no LEF view of {', '.join(missing)}")
    units = assign_units(design, masters)
    draw(design, masters, units, args.out)


if __name__ == "__main__":
    main()
