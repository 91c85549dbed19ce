# ----------------------------------------------------------------------------
# layout_picture.py : floorplan picture of the final layout by unit
# ----------------------------------------------------------------------------
# Runs in a Python that has the klayout package (PYTHON_EXE). The picture
# is drawn from the DEF placement and the LEF sizes alone, so the signal
# routing is left out.

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------
# Neighbouring lanes alternate between two greens.
UNIT_COLOURS = [
    ("front end",  0x2f6fd0),
    ("lane 0",     0x2e9e48),
    ("lane 1",     0x7cc242),
    ("lane 2",     0x2e9e48),
    ("lane 3",     0x7cc242),
    ("lane 4",     0x2e9e48),
    ("reduction",  0xd03a2f),
    ("other",      0xc8c8c8),
]
INTERFACE_COLOURS = [
    ("s_det_",  0xe07b00),
    ("s_map_",  0x9c3fc0),
    ("m_res_",  0xd01870),
    ("s_axil_", 0x0097a7),
    ("scan_",   0x7a5c2e),
    ("clock",   0x000000),
    ("reset",   0x606060),
]
MACRO_COLOUR = 0x9a9a9a
STRAP_COLOUR = 0xc09a3a
SPARE_COLOUR = 0xffb000
USED_COLOUR  = 0xe00000
ROUTE_COLOUR = 0x000000

# Spare cells are too small to see at this scale, so each group is drawn as
# a square marker at its centre.
SPARE_NAME   = re.compile(r"^spare_(\d+)_\w+$")
SPARE_MARKER = 2400

FRONT_UNITS = ("ingress.", "gate.", "registers.", "stall.")
UNCOUNTED_CLASSES = ("CORE SPACER", "CORE WELLTAP")


def read_lef(path, masters):
    text = open(path).read()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        if not kind or not size:
            sys.exit(f"layout_picture: {path}: macro {name} has no CLASS or SIZE")
        masters[name] = (kind.group(1), float(size.group(1)), float(size.group(2)))


def unit_of(name):
    if name.startswith(FRONT_UNITS):
        return "front end"
    lane = re.match(r"lanes\[(\d+)\]\.", name)
    if lane:
        return f"lane {lane.group(1)}"
    if name.startswith("reduce."):
        return "reduction"
    return "other"


def interface_of(name):
    for prefix, _ in INTERFACE_COLOURS[:5]:
        if name.startswith(prefix):
            return prefix
    if name in ("clk", "axil_clk"):
        return "clock"
    return "reset"


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
# Only the sections that the picture needs are read: the die, the
# components, the pins and the supply stripes.
def read_def(path, marked_nets=()):
    die = None
    components = []
    pins = []
    stripes = []
    wires = []
    section = None
    pin = None
    net = None
    layer_name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if placed:
                    name = words[1].replace("\\", "")
                    components.append((name, words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3)))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1].replace("\\", ""), "shapes": [], "at": None}
                    pins.append(pin)
                shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if shape:
                    pin["shapes"].append((shape.group(1), *map(int, shape.groups()[1:])))
                placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if placed:
                    pin["at"] = (int(placed.group(1)), int(placed.group(2)), placed.group(3))
            elif section == "SPECIALNETS":
                stripe = re.search(r"\b(M[89])\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                                   r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
                if stripe:
                    layer, width, x0, y0, x1, y1 = stripe.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    stripes.append((layer, int(width), int(x0), int(y0), int(x1), int(y1)))
            elif section == "NETS" and marked_nets:
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                if net in marked_nets:
                    wires.extend(segments(line))
    if die is None or not components:
        sys.exit(f"layout_picture: {path} has no die area or no components")
    return die, components, pins, stripes, wires


# Straight wire pieces of a routing line, '*' taking the previous value
def segments(line):
    found = []
    for piece in re.split(r"\b(?:ROUTED|NEW)\b", line)[1:]:
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece)
        previous = None
        for x, y in points:
            if previous is None:
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            if previous is not None and point != previous:
                found.append((previous, point))
            previous = point
    return found


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
def cell_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def pin_marker(pin, die, length):
    _, x0, y0, x1, y1 = pin["shapes"][0]
    x, y, _ = pin["at"]
    centre_x = x + (x0 + x1) // 2
    centre_y = y + (y0 + y1) // 2
    half = 250
    if centre_x <= die[0] + 1000:
        return db.Box(die[0] - length, centre_y - half, die[0], centre_y + half)
    if centre_x >= die[2] - 1000:
        return db.Box(die[2], centre_y - half, die[2] + length, centre_y + half)
    if centre_y <= die[1] + 1000:
        return db.Box(centre_x - half, die[1] - length, centre_x + half, die[1])
    return db.Box(centre_x - half, die[3], centre_x + half, die[3] + length)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--used", help="file of spare cells that an ECO takes")
    parser.add_argument("--nets", help="file of nets that an ECO reroutes")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    def names(path):
        if not path:
            return set()
        with open(path) as handle:
            return {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}

    used = names(options.used)
    marked_nets = names(options.nets)
    masters = {}
    for path in options.lef:
        read_lef(path, masters)
    die, components, pins, stripes, wires = read_def(options.layout, marked_nets)
    if marked_nets and not wires:
        sys.exit(f"layout_picture: none of the nets in {options.nets} has wiring")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rmm_picture")
    layers = {}
    styles = []

    def layer(name, colour, pattern, frame=None):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0)
            styles.append((len(layers), colour, pattern, frame))
        return layers[name]

    # Later layers are drawn over earlier ones. The straps are drawn as
    # hairlines, so that the cells under them stay visible.
    for name, colour in UNIT_COLOURS:
        layer(name, colour, 0)
    layer("macro", MACRO_COLOUR, 0, 0x303030)
    for name, colour in INTERFACE_COLOURS:
        layer(name, colour, 0)
    layer("M8", STRAP_COLOUR, 0)
    layer("M9", STRAP_COLOUR, 0)
    layer("spare", SPARE_COLOUR, 0, 0x000000)
    layer("used", USED_COLOUR, 0, 0x000000)
    layer("route", ROUTE_COLOUR, 0)
    layer("die", 0x000000, 1)
    layer("legend", 0x000000, 0)

    lane_spans = {}
    groups = {}
    for name, master, x, y, orient in components:
        if master not in masters:
            sys.exit(f"layout_picture: master {master} is in no LEF given")
        kind, width, height = masters[master]
        if kind.startswith(UNCOUNTED_CLASSES):
            continue
        box = cell_box(x, y, orient, round(width * 1000), round(height * 1000))
        spare = SPARE_NAME.match(name)
        if spare:
            group = groups.setdefault(spare.group(1), [box.center().x, box.center().y, 1, False])
            group[0:3] = [group[0] + box.center().x, group[1] + box.center().y, group[2] + 1]
            group[3] = group[3] or name in used
            continue
        target = "macro" if kind.startswith("BLOCK") else unit_of(name)
        top.shapes(layers[target]).insert(box)
        if target == "macro":
            lane = unit_of(name)
            low, high = lane_spans.get(lane, (box.left, box.right))
            lane_spans[lane] = (min(low, box.left), max(high, box.right))

    hairline = 300
    for layer_name, _, x0, y0, x1, y1 in stripes:
        path = db.Path([db.Point(x0, y0), db.Point(x1, y1)], hairline)
        top.shapes(layers[layer_name]).insert(path)

    for x, y, count, taken in groups.values():
        size = SPARE_MARKER * (2 if taken else 1)
        centre = db.Point(round(x / count), round(y / count))
        box = db.Box(centre.x - size // 2, centre.y - size // 2, centre.x + size // 2, centre.y + size // 2)
        top.shapes(layers["used" if taken else "spare"]).insert(box)
    for start, end in wires:
        top.shapes(layers["route"]).insert(db.Path([db.Point(*start), db.Point(*end)], 600))

    marker = 4000
    for pin in pins:
        if pin["at"] is None or not pin["shapes"] or pin["name"] in ("VDD", "VSS"):
            continue
        top.shapes(layers[interface_of(pin["name"])]).insert(pin_marker(pin, die, marker))

    top.shapes(layers["die"]).insert(db.Path([db.Point(die[0], die[1]), db.Point(die[2], die[1]),
                                              db.Point(die[2], die[3]), db.Point(die[0], die[3]),
                                              db.Point(die[0], die[1])], 300))

    # Lane names above their macro columns
    text = db.TextGenerator.default_generator()
    for lane, (low, high) in lane_spans.items():
        label = text.text(lane, layout.dbu, 6.0)
        left = (low + high) // 2 - label.bbox().width() // 2
        top.shapes(layers["legend"]).insert(label.moved(left, die[3] + 2500))

    # Legend below the die: one swatch and label per colour
    entries = [("front end", "front end"), ("lane 0", "lanes"), ("reduction", "reduction"),
               ("other", "clock, repair"), ("macro", "SRAM"), ("M9", "M8/M9 straps"),
               ("s_det_", "s_det_"), ("s_map_", "s_map_"), ("m_res_", "m_res_"),
               ("s_axil_", "s_axil_"), ("scan_", "scan_"), ("clock", "clocks"), ("reset", "resets")]
    if groups:
        entries.append(("spare", "spare groups"))
    if used:
        entries.append(("used", "spares taken"))
    if wires:
        entries.append(("route", "rerouted nets"))
    columns = 5
    column_width = (die[2] - die[0]) // columns
    swatch = 5000
    for index, (layer_name, label) in enumerate(entries):
        left = die[0] + (index % columns) * column_width
        bottom = die[1] - 18000 - (index // columns) * 11000
        top.shapes(layers[layer_name]).insert(db.Box(left, bottom, left + swatch, bottom + swatch))
        region = text.text(label, layout.dbu, 6.0).moved(left + swatch + 1500, bottom)
        top.shapes(layers["legend"]).insert(region)

    # ------------------------------------------------------------------------
    # Rendering
    # ------------------------------------------------------------------------
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, colour, pattern, frame in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour if frame is None else frame
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    margin = 6000
    rows = (len(entries) + columns - 1) // columns
    frame = db.DBox(layout.dbu * (die[0] - margin), layout.dbu * (die[1] - 17000 - rows * 11000),
                    layout.dbu * (die[2] + margin), layout.dbu * (die[3] + 11000))
    height = round(options.width * frame.height() / frame.width())
    view.save_image_with_options(options.output, options.width, height, 0, 0, 0, frame, False)
    print(f"layout_picture: {options.output}, {options.width} x {height} px")


if __name__ == "__main__":
    main()
