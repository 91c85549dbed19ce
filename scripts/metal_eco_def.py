#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metal_eco_def.py : held nets and spliced routes of a metal-only ECO
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter

FAILED = 1
CANNOT_RUN = 2

FROZEN_LAYERS = ("M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8")

# Net attributes that the reader knows; any other stops it. Only USE, the
# non-default rule and plain wiring can be carried over to a held net.
WIRING_KINDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
NET_KEYS     = WIRING_KINDS + ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL",
                               "PATTERN", "ESTCAP", "SHIELDNET", "VPIN", "SUBNET", "XTALK",
                               "FREQUENCY", "VOLTAGE", "FIXEDBUMP", "SPACING", "WIDTH")
HELD_KEYS    = ("USE", "NONDEFAULTRULE", "ROUTED", "FIXED", "COVER")
ORIENTS      = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class CannotRun(Exception):
    pass


class Failed(Exception):
    pass


def to_int(value, where):
    try:
        return int(value)
    except ValueError:
        raise CannotRun(f"{where}: '{value}' is not a whole number")


# ----------------------------------------------------------------------------
# LEF: routing widths and via layers
# ----------------------------------------------------------------------------
class Technology:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.widths = {}
        self.layer_types = {}
        self.layer_order = {}
        self.via_layers = {}
        try:
            text = open(path).read()
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error.strerror}")
        lines = [line.split("#", 1)[0].split() for line in text.splitlines()]
        index = 0
        while index < len(lines):
            words = lines[index]
            if words[:2] == ["DATABASE", "MICRONS"]:
                self.units = int(float(words[2]))
            elif len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
                index = self.read_layer(lines, index, words[1])
                continue
            elif len(words) >= 2 and words[0] == "VIA" and words[-1] != ";":
                index = self.read_via(lines, index, words[1])
                continue
            index += 1
        if self.units is None or not self.widths or not self.via_layers:
            raise CannotRun(f"{path}: no UNITS, routing layer or via found")

    def read_layer(self, lines, index, name):
        self.layer_order.setdefault(name, len(self.layer_order))
        width = None
        index += 1
        while index < len(lines) and lines[index][:2] != ["END", name]:
            words = lines[index]
            if words[:1] == ["TYPE"]:
                self.layer_types[name] = words[1]
            elif words[:1] == ["WIDTH"] and len(words) == 3 and width is None:
                width = float(words[1])
            elif words[:1] == ["WIREEXTENSION"]:
                raise CannotRun(f"{self.path}: layer {name} sets WIREEXTENSION, which is not read")
            index += 1
        if index == len(lines):
            raise CannotRun(f"{self.path}: layer {name} has no END")
        if self.layer_types.get(name) == "ROUTING" and width is not None:
            self.widths[name] = width
        return index + 1

    def read_via(self, lines, index, name):
        layers = []
        index += 1
        while index < len(lines) and lines[index][:2] != ["END", name]:
            if lines[index][:1] == ["LAYER"]:
                layers.append(lines[index][1])
            index += 1
        if index == len(lines):
            raise CannotRun(f"{self.path}: via {name} has no END")
        self.via_layers[name] = self.stack(layers, f"{self.path}: via {name}")
        return index + 1

    # Via layers, bottom to top
    def stack(self, layers, where):
        if any(layer not in self.layer_order for layer in layers):
            raise CannotRun(f"{where}: a layer is not in the technology")
        layers = sorted(set(layers), key=lambda layer: self.layer_order[layer])
        types = [self.layer_types.get(layer) for layer in layers]
        if len(layers) != 3 or types[1] != "CUT" or "CUT" in (types[0], types[2]):
            raise CannotRun(f"{where}: not one cut between two layers ({' '.join(layers)})")
        return tuple(layers)

    def width(self, layer, def_units):
        if layer not in self.widths:
            raise CannotRun(f"{self.path}: no width for routing layer {layer}")
        return round(self.widths[layer] * def_units)


# ----------------------------------------------------------------------------
# DEF sections and statements
# ----------------------------------------------------------------------------
class Statement:
    def __init__(self, lines, first_line):
        self.lines = lines
        self.first_line = first_line
        self.tokens = [token for line in lines if not line.lstrip().startswith("#") for token in line.split()]
        if len(self.tokens) < 3 or self.tokens[0] != "-" or self.tokens[-1] != ";":
            raise CannotRun(f"line {first_line}: statement not read: {' '.join(self.tokens)[:100]}")
        if any('"' in token for token in self.tokens):
            raise CannotRun(f"line {first_line}: quoted text in {self.tokens[1]} is not read")
        self.name = self.tokens[1]

    @property
    def text(self):
        return "".join(self.lines)


class Section:
    def __init__(self, name, lines, start, end, statements):
        self.name = name
        self.header = lines[start]
        self.end_line = lines[end]
        self.start = start
        self.end = end
        self.statements = statements
        self.by_name = {}
        for statement in statements:
            if statement.name in self.by_name:
                raise CannotRun(f"{name}: {statement.name} is listed twice")
            self.by_name[statement.name] = statement

    # Section with new statements
    def text(self, bodies):
        return re.sub(r"\d+", str(len(bodies)), self.header, count=1) + "".join(bodies) + self.end_line


class DefFile:
    SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")

    def __init__(self, path, need=SECTIONS):
        self.path = path
        try:
            with open(path) as stream:
                self.lines = stream.readlines()
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error.strerror}")
        except UnicodeDecodeError:
            raise CannotRun(f"{path}: not a text file")
        if not self.lines or not self.lines[-1].endswith("\n"):
            raise CannotRun(f"{path}: empty or cut off")
        if not any(line.split() == ["END", "DESIGN"] for line in self.lines[-3:]):
            raise CannotRun(f"{path}: no END DESIGN at its end")
        self.units = None
        self.die = None
        for line in self.lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                self.die = " ".join(words)
            elif words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"], ["SPECIALNETS"]):
                break
        if self.units is None or self.die is None:
            raise CannotRun(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA ahead of the sections")
        self.sections = {name: self.read_section(name) for name in need}

    def read_section(self, name):
        header = re.compile(r"^\s*%s\s+(\d+)\s*;\s*$" % name)
        starts = [index for index, line in enumerate(self.lines) if header.match(line)]
        if len(starts) > 1:
            raise CannotRun(f"{self.path}: {name} section appears {len(starts)} times")
        if not starts:
            return None
        start = starts[0]
        count = int(header.match(self.lines[start]).group(1))
        statements = []
        pending = []
        index = start + 1
        while True:
            if index >= len(self.lines):
                raise CannotRun(f"{self.path}: {name} section has no END {name}")
            words = self.lines[index].split()
            if not pending:
                if words == ["END", name]:
                    break
                if not words or words[0] != "-":
                    raise CannotRun(f"{self.path}:{index + 1}: {name} line not read: {self.lines[index].strip()[:80]}")
                first = index + 1
            pending.append(self.lines[index])
            if words and words[-1] == ";":
                try:
                    statements.append(Statement(pending, first))
                except CannotRun as error:
                    raise CannotRun(f"{self.path}: {error}")
                pending = []
            index += 1
        if len(statements) != count:
            raise CannotRun(f"{self.path}: {name} declares {count} and lists {len(statements)}")
        return Section(name, self.lines, start, index, statements)

    def section(self, name):
        if self.sections.get(name) is None:
            raise CannotRun(f"{self.path}: no {name} section")
        return self.sections[name]

    # Text with sections replaced
    def rewrite(self, bodies):
        starts = {self.section(name).start: self.section(name) for name in bodies}
        out = []
        index = 0
        while index < len(self.lines):
            if index in starts:
                section = starts[index]
                out.append(section.text(bodies[section.name]))
                index = section.end + 1
            else:
                out.append(self.lines[index])
                index += 1
        return "".join(out)

    # Via layers of LEF and DEF
    def via_layers(self, technology):
        layers = dict(technology.via_layers)
        section = self.sections.get("VIAS")
        for statement in section.statements if section else []:
            tokens = statement.tokens
            named = []
            if "LAYERS" in tokens:
                position = tokens.index("LAYERS")
                named = tokens[position + 1:position + 4]
            else:
                named = [tokens[position + 1] for position, token in enumerate(tokens)
                         if token in ("RECT", "POLYGON") and tokens[position - 1] == "+"]
            layers[statement.name] = technology.stack(named, f"{self.path}: via {statement.name}")
        return layers


# DEF with a note of its source
def write_text(path, text, source):
    note = f"# generated by scripts/{source}\n"
    if text.startswith("#"):
        first, rest = text.split("\n", 1)
        text = first + "\n" + note + rest
    else:
        text = note + text
    try:
        with open(path, "w") as stream:
            stream.write(text)
    except OSError as error:
        raise CannotRun(f"cannot write {path}: {error.strerror}")


def read_names(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    names = [word for line in lines for word in line.split("#", 1)[0].split()]
    if not names:
        raise CannotRun(f"{path}: no net named")
    if len(set(names)) != len(names):
        raise CannotRun(f"{path}: a net is named twice")
    return names


# A list may name a net with or without the DEF's escapes.
def def_names(names, design):
    plain = {name.replace("\\", ""): name for name in design.section("NETS").by_name}
    found = []
    for name in names:
        key = name.replace("\\", "")
        if key not in plain:
            raise CannotRun(f"{design.path}: no net {name}")
        found.append(plain[key])
    return found


# ----------------------------------------------------------------------------
# Nets and their wiring
# ----------------------------------------------------------------------------
class Net:
    def __init__(self, statement, special):
        self.name = statement.name
        self.special = special
        self.where = f"line {statement.first_line}, net {self.name}"
        self.connections = []
        self.attributes = []
        self.wiring = []
        tokens = statement.tokens
        index = 2
        while tokens[index] == "(":
            if ")" not in tokens[index:]:
                raise CannotRun(f"{self.where}: connection without ')'")
            close = tokens.index(")", index)
            self.connections.append(tuple(tokens[index + 1:close]))
            index = close + 1
        while tokens[index] != ";":
            if tokens[index] != "+" or tokens[index + 1] not in NET_KEYS:
                raise CannotRun(f"{self.where}: not read at '{' '.join(tokens[index:index + 4])}'")
            key = tokens[index + 1]
            end = index + 2
            while tokens[end] != ";" and not (tokens[end] == "+" and tokens[end + 1] in NET_KEYS):
                if tokens[end] == "+" and not special:
                    raise CannotRun(f"{self.where}: '+ {tokens[end + 1]}' in wiring is not read")
                end += 1
            if key in WIRING_KINDS:
                self.wiring.append((key, tokens[index + 2:end]))
            else:
                self.attributes.append((key, tuple(tokens[index + 2:end])))
            index = end

    def attribute(self, key):
        values = [value for name, value in self.attributes if name == key]
        return values[0] if values else None


# Point, '*' repeating the previous
def parse_point(tokens, index, previous, where):
    if tokens[index] != "(" or ")" not in tokens[index:index + 5]:
        raise CannotRun(f"{where}: point not read at '{' '.join(tokens[index:index + 5])}'")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise CannotRun(f"{where}: point not read: {' '.join(tokens[index:close + 1])}")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise CannotRun(f"{where}: '*' without a previous point")
            point.append(previous[axis])
        else:
            point.append(to_int(value, where))
    extension = to_int(values[2], where) if len(values) == 3 else None
    return (point[0], point[1], extension), close + 1


def other_metal(stack, layer, where):
    if layer == stack[0]:
        return stack[2]
    if layer == stack[2]:
        return stack[0]
    raise CannotRun(f"{where}: via {' '.join(stack)} does not sit on {layer}")


def read_via(tokens, index, point, via_layers, where):
    name = tokens[index]
    if name not in via_layers:
        raise CannotRun(f"{where}: '{name}' is no known via")
    if point is None:
        raise CannotRun(f"{where}: via {name} without a point")
    orient = "N"
    index += 1
    if index < len(tokens) and tokens[index] in ORIENTS:
        orient = tokens[index]
        index += 1
    return ("via", name, orient, point[0], point[1]), index


# Wire with sorted ends
def wire(layer, width, start, end, where):
    if start[0] != end[0] and start[1] != end[1]:
        raise CannotRun(f"{where}: diagonal wire on {layer}")
    if start[:2] == end[:2]:
        raise CannotRun(f"{where}: wire of no length on {layer} at {start[:2]}")
    first, second = sorted([start, end], key=lambda point: point[:2])
    return ("wire", layer, width, first, second)


# Elements of wiring: ("wire", layer, width, end, end), ("rect", layer, x1,
# y1, x2, y2) and ("via", name, orient, x, y). A regular wire's width is its
# rule ("default", "taper" or the net's rule), a special wire's its number
# and shape type; an end's extension is None where the DEF gives none.
def regular_elements(net, via_layers, wiring=None):
    rule = net.attribute("NONDEFAULTRULE")
    rule = rule[0] if rule else "default"
    elements = []
    for kind, tokens in net.wiring if wiring is None else wiring:
        if kind not in ("ROUTED", "FIXED", "COVER"):
            raise CannotRun(f"{net.where}: {kind} wiring is not read")
        path = []
        for token in tokens + ["NEW"]:
            if token != "NEW":
                path.append(token)
            elif not path:
                raise CannotRun(f"{net.where}: empty wiring path")
            else:
                elements.extend(regular_path(path, rule, via_layers, net.where))
                path = []
    return elements


def regular_path(tokens, rule, via_layers, where):
    layer = tokens[0]
    width = rule
    index = 1
    if tokens[index:index + 1] == ["TAPER"]:
        width = "taper"
        index += 1
    elements = []
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            new_point, index = parse_point(tokens, index, point, where)
            if point is not None:
                elements.append(wire(layer, width, point, new_point, where))
            point = new_point
        elif token == "RECT":
            values = tokens[index + 1:index + 7]
            if point is None or len(values) != 6 or values[0] != "(" or values[5] != ")":
                raise CannotRun(f"{where}: RECT not read")
            dx1, dy1, dx2, dy2 = (to_int(value, where) for value in values[1:5])
            elements.append(("rect", layer, point[0] + min(dx1, dx2), point[1] + min(dy1, dy2),
                             point[0] + max(dx1, dx2), point[1] + max(dy1, dy2)))
            index += 7
        elif token == "VIRTUAL":
            # A jump without wire; the path goes on from the new point.
            if point is None:
                raise CannotRun(f"{where}: VIRTUAL without a point")
            point, index = parse_point(tokens, index + 1, point, where)
        elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE"):
            raise CannotRun(f"{where}: {token} in a path is not read")
        else:
            element, index = read_via(tokens, index, point, via_layers, where)
            elements.append(element)
            layer = other_metal(via_layers[token], layer, where)
    if not elements:
        raise CannotRun(f"{where}: path on {tokens[0]} draws nothing")
    return elements


def special_elements(net, via_layers):
    elements = []
    for kind, tokens in net.wiring:
        if kind not in ("ROUTED", "FIXED", "COVER"):
            raise CannotRun(f"{net.where}: {kind} special wiring is not read")
        index = 0
        while index < len(tokens):
            if tokens[index:index + 2] == ["+", "RECT"]:
                values = tokens[index + 2:index + 11]
                if len(values) != 9 or [values[1], values[4], values[5], values[8]] != ["(", ")", "(", ")"]:
                    raise CannotRun(f"{net.where}: + RECT not read")
                x1, y1, x2, y2 = (to_int(values[position], net.where) for position in (2, 3, 6, 7))
                elements.append(("rect", values[0], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index += 11
            elif tokens[index] == "+":
                raise CannotRun(f"{net.where}: + {tokens[index + 1]} in special wiring is not read")
            elif tokens[index] == "NEW":
                index += 1
            else:
                index = special_path(tokens, index, via_layers, net.where, elements)
    return elements


def special_path(tokens, index, via_layers, where, elements):
    layer = tokens[index]
    width = to_int(tokens[index + 1], where)
    index += 2
    shape = "NONE"
    if tokens[index:index + 2] == ["+", "SHAPE"]:
        shape = tokens[index + 2]
        index += 3
    point = None
    while index < len(tokens) and tokens[index] not in ("NEW", "+"):
        if tokens[index] == "(":
            new_point, index = parse_point(tokens, index, point, where)
            if point is not None:
                elements.append(wire(layer, (width, shape), point, new_point, where))
            point = new_point
        elif tokens[index] in ("MASK", "DO", "STYLE"):
            raise CannotRun(f"{where}: {tokens[index]} in special wiring is not read")
        else:
            element, index = read_via(tokens, index, point, via_layers, where)
            elements.append(element)
            stack = via_layers[element[1]]
            if layer in (stack[0], stack[2]):
                layer = other_metal(stack, layer, where)
    return index


def net_elements(net, via_layers):
    if net.special:
        return special_elements(net, via_layers)
    return regular_elements(net, via_layers)


# Wire or patch as ("box", layer, x1, y1, x2, y2)
def element_box(element, units, technology, rules, where):
    if element[0] == "via":
        return element
    if element[0] == "rect":
        return ("box",) + element[1:]
    _, layer, width, start, end = element
    if isinstance(width, tuple):
        width, extension = width[0], 0
    else:
        width = wire_width(layer, width, units, technology, rules, where)
        extension = width // 2
    if width % 2:
        raise CannotRun(f"{where}: width {width} on {layer} is odd")
    first = extension if start[2] is None else start[2]
    second = extension if end[2] is None else end[2]
    half = width // 2
    if start[1] == end[1]:
        return ("box", layer, start[0] - first, start[1] - half, end[0] + second, end[1] + half)
    return ("box", layer, start[0] - half, start[1] - first, end[0] + half, end[1] + second)


def net_shapes(net, units, technology, rules, via_layers):
    return Counter(element_box(element, units, technology, rules, net.where)
                   for element in net_elements(net, via_layers))


def element_layers(element, via_layers):
    if element[0] == "via":
        return via_layers[element[1]]
    return (element[1],)


def layer_key(name):
    match = re.match(r"([A-Za-z]+)(\d+)$", name)
    if not match:
        return (99, 0, name)
    return (int(match.group(2)), 0 if match.group(1) == "M" else 1, name)


# ----------------------------------------------------------------------------
# Layers of listed nets
# ----------------------------------------------------------------------------
def command_layers(args):
    technology = Technology(args.lef)
    design = DefFile(args.def_file, need=("VIAS", "NETS"))
    via_layers = design.via_layers(technology)
    nets = design.section("NETS").by_name
    frozen = set(args.frozen)
    reaching = 0
    for name in def_names(read_names(args.nets), design):
        if name not in nets:
            raise CannotRun(f"{design.path}: no net {name}")
        net = Net(nets[name], special=False)
        used = Counter(layer for element in regular_elements(net, via_layers)
                       for layer in element_layers(element, via_layers))
        reached = sorted(set(used) & frozen, key=layer_key)
        reaching += bool(reached)
        listing = " ".join(f"{layer}:{used[layer]}" for layer in sorted(used, key=layer_key)) or "no wiring"
        print(f"{name:56s} {len(net.connections):4d} pins  {listing}"
              + (f"  reaches {' '.join(reached)}" if reached else ""))
    print(f"{reaching} of the listed nets reach {' '.join(args.frozen)}")
    return FAILED if reaching else 0


# ----------------------------------------------------------------------------
# Scratch DEF: every net but the changed ones held as special wiring
# ----------------------------------------------------------------------------
def command_scratch(args):
    technology = Technology(args.lef)
    design = DefFile(args.patched)
    via_layers = design.via_layers(technology)
    nets = design.section("NETS")
    changed = set(def_names(read_names(args.nets), design))
    for name in changed:
        if name not in nets.by_name:
            raise CannotRun(f"{design.path}: no net {name}")
        if Net(nets.by_name[name], special=False).wiring:
            raise CannotRun(f"{design.path}: changed net {name} still has wiring")
    rules = nondefault_rules(design)

    kept = []
    held = []
    counts = Counter()
    for statement in nets.statements:
        if statement.name in changed:
            kept.append(statement.text)
            continue
        net = Net(statement, special=False)
        for key, _ in net.attributes:
            if key not in HELD_KEYS:
                raise CannotRun(f"{net.where}: attribute {key} cannot be held")
        held.append(held_statement(net, design.units, technology, rules, via_layers, counts))

    specials = design.section("SPECIALNETS")
    bodies = {
        "NETS":        kept,
        "SPECIALNETS": [statement.text for statement in specials.statements] + held,
    }
    if design.sections.get("PINS") is not None:
        bodies["PINS"] = [special_pin(statement, changed, design.path)
                          for statement in design.section("PINS").statements]
    write_text(args.output, design.rewrite(bodies), "metal_eco_def.py scratch")
    print(f"scratch: {len(kept)} nets to route, {len(held)} held as special wiring "
          f"({counts['wire']} wires, {counts['via']} vias, {counts['rect']} patches)")
    return 0


# Width and spacing by rule and layer
def nondefault_rules(design):
    rules = {}
    section = design.sections.get("NONDEFAULTRULES")
    for statement in section.statements if section else []:
        tokens = statement.tokens
        layers = {}
        for index, token in enumerate(tokens):
            if token == "+" and tokens[index + 1] == "LAYER":
                if tokens[index + 3] != "WIDTH" or tokens[index + 5] not in ("SPACING", "+", ";"):
                    raise CannotRun(f"{design.path}: rule {statement.name}, layer {tokens[index + 2]} not read")
                spacing = to_int(tokens[index + 6], statement.name) if tokens[index + 5] == "SPACING" else 0
                layers[tokens[index + 2]] = (to_int(tokens[index + 4], statement.name), spacing)
            elif token in ("WIREEXT", "DIAGWIDTH"):
                raise CannotRun(f"{design.path}: rule {statement.name} sets {token}, which is not read")
        rules[statement.name] = layers
    return rules


# Each wire becomes a special path of its own with explicit width and end
# extensions, since a special wire ends flush where a regular one extends by
# half its width. Vias stay, patches become rectangles.
def held_statement(net, units, technology, rules, via_layers, counts):
    header = f"    - {net.name}" + "".join(f" ( {' '.join(connection)} )" for connection in net.connections)
    if net.attribute("USE"):
        header += f" + USE {' '.join(net.attribute('USE'))}"
    groups = []
    for kind, tokens in net.wiring:
        paths = []
        rects = []
        for element in regular_elements(net, via_layers, [(kind, tokens)]):
            counts[element[0]] += 1
            if element[0] == "wire":
                _, layer, rule, start, end = element
                width = wire_width(layer, rule, units, technology, rules, net.where)
                if width % 2:
                    raise CannotRun(f"{net.where}: width {width} on {layer} is odd")
                ends = [width // 2 if point[2] is None else point[2] for point in (start, end)]
                paths.append(f"{layer} {width} ( {start[0]} {start[1]} {ends[0]} ) ( {end[0]} {end[1]} {ends[1]} )")
            elif element[0] == "via":
                _, name, orient, x, y = element
                paths.append(f"{via_layers[name][0]} 0 ( {x} {y} ) {name}" + ("" if orient == "N" else f" {orient}"))
            else:
                _, layer, x1, y1, x2, y2 = element
                rects.append(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        if rects:
            groups.append(f"      + {kind} " + "\n        ".join(rects))
        if paths:
            groups.append(f"      + {kind} " + "\n      NEW ".join(paths))
    return header + "".join("\n" + group for group in groups) + " ;\n"


def wire_width(layer, rule, units, technology, rules, where):
    if rule in ("default", "taper"):
        return technology.width(layer, units)
    if rule not in rules:
        raise CannotRun(f"{where}: non-default rule {rule} is not defined")
    if layer not in rules[rule]:
        return technology.width(layer, units)
    return rules[rule][layer][0]


# Pins of held nets made special
def special_pin(statement, changed, path):
    tokens = statement.tokens
    if "NET" not in tokens:
        raise CannotRun(f"{path}: pin {statement.name} names no net")
    net = tokens[tokens.index("NET") + 1]
    if net in changed or "SPECIAL" in tokens:
        return statement.text
    target = f"+ NET {net} "
    first = statement.lines[0]
    if target not in first:
        raise CannotRun(f"{path}: pin {statement.name}: '+ NET' is not on its first line")
    return first.replace(target, f"+ NET {net} + SPECIAL ", 1) + "".join(statement.lines[1:])


# ----------------------------------------------------------------------------
# Splice: routed wiring of the changed nets into the patched DEF
# ----------------------------------------------------------------------------
def command_splice(args):
    technology = Technology(args.lef)
    patched = DefFile(args.patched)
    scratch = DefFile(args.scratch)
    routed = DefFile(args.routed)
    changed = def_names(read_names(args.nets), patched)

    # The scratch session may add wiring to the changed nets and nothing else.
    for name in ("COMPONENTS", "PINS"):
        if statement_tokens(scratch, name) != statement_tokens(routed, name):
            raise Failed(f"{routed.path}: {name} differs from the scratch DEF's")
    held = same_special_shapes(scratch, routed, technology)
    routed_nets = routed.section("NETS").by_name
    if sorted(routed_nets) != sorted(changed):
        odd = sorted(set(routed_nets) ^ set(changed))
        raise Failed(f"{routed.path}: its nets are not the changed ones ({' '.join(odd[:5])})")

    routed_vias = routed.via_layers(technology)
    patched_vias = patched.via_layers(technology)
    added_vias = {}
    spliced = {}
    for name in changed:
        before = patched.section("NETS").by_name.get(name)
        if before is None:
            raise CannotRun(f"{patched.path}: no net {name}")
        after = routed_nets[name]
        old, new = Net(before, special=False), Net(after, special=False)
        if old.wiring:
            raise CannotRun(f"{patched.path}: changed net {name} still has wiring")
        if sorted(old.connections) != sorted(new.connections) or old.attributes != new.attributes:
            raise Failed(f"{routed.path}: net {name} differs from the patched net in connections or attributes")
        if not new.wiring and len(new.connections) > 1:
            raise Failed(f"{routed.path}: net {name} is not routed")
        for element in regular_elements(new, routed_vias):
            if element[0] == "via" and element[1] not in patched_vias:
                added_vias[element[1]] = routed.section("VIAS").by_name[element[1]].text
        if new.wiring:
            spliced[name] = spliced_statement(before, after)

    faults = rule_spacing_faults(patched, routed, changed, technology, routed_vias)
    for fault in faults[:10]:
        print(f"splice: {fault}", file=sys.stderr)
    if faults:
        raise Failed(f"{len(faults)} routed wires come closer to a clock root than its rule's spacing")

    bodies = {"NETS": [spliced.get(statement.name, statement.text)
                       for statement in patched.section("NETS").statements]}
    if added_vias:
        bodies["VIAS"] = [statement.text for statement in patched.section("VIAS").statements] \
            + [added_vias[name] for name in sorted(added_vias)]
    write_text(args.output, patched.rewrite(bodies), "metal_eco_def.py splice")
    print(f"splice: {len(spliced)} nets spliced, {len(added_vias)} via definitions added, "
          f"{held} held nets with the same shapes after the route")
    return 0


# The router's DEF writer draws held nets anew with flush ends, so their
# shapes are compared, not their text.
def same_special_shapes(scratch, routed, technology):
    before, after = scratch.section("SPECIALNETS"), routed.section("SPECIALNETS")
    if sorted(before.by_name) != sorted(after.by_name):
        raise Failed(f"{routed.path}: its special nets are not those of the scratch DEF")
    vias_before, vias_after = scratch.via_layers(technology), routed.via_layers(technology)
    for statement in before.statements:
        other = after.by_name[statement.name]
        if statement.tokens == other.tokens:
            continue
        old, new = Net(statement, special=True), Net(other, special=True)
        if sorted(old.connections) != sorted(new.connections) or old.attributes != new.attributes:
            raise Failed(f"{routed.path}: special net {statement.name} has other connections or attributes")
        if net_shapes(old, scratch.units, technology, {}, vias_before) \
                != net_shapes(new, routed.units, technology, {}, vias_after):
            raise Failed(f"{routed.path}: the route changed the shapes of held net {statement.name}")
    return len(before.statements)


# Held nets lose their non-default spacing in the scratch session, where the
# router sees plain special wiring, so the routed shapes are checked against
# the rule's spacing from their wires. TAPER wires take the default rule.
def rule_spacing_faults(patched, routed, changed, technology, routed_vias):
    rules = nondefault_rules(patched)
    patched_vias = patched.via_layers(technology)
    ruled = {}
    for statement in patched.section("NETS").statements:
        if statement.name in changed or "NONDEFAULTRULE" not in statement.tokens:
            continue
        net = Net(statement, special=False)
        rule = rules.get(net.attribute("NONDEFAULTRULE")[0], {})
        for element in regular_elements(net, patched_vias):
            if element[0] == "wire" and element[2] not in ("default", "taper") and element[1] in rule:
                box = element_box(element, patched.units, technology, rules, net.where)
                ruled.setdefault(element[1], []).append((box, rule[element[1]][1], net.name))
    faults = []
    for name in changed:
        net = Net(routed.section("NETS").by_name[name], special=False)
        for shape in net_shapes(net, routed.units, technology, {}, routed_vias):
            if shape[0] != "box":
                continue
            for box, spacing, other in ruled.get(shape[1], []):
                gap = box_gap(shape, box)
                if gap < spacing:
                    faults.append(f"{name} on {shape[1]} is {gap:.0f} from {other}, whose rule asks {spacing}")
    return faults


def box_gap(first, second):
    dx = max(0, first[2] - second[4], second[2] - first[4])
    dy = max(0, first[3] - second[5], second[3] - first[5])
    return (dx * dx + dy * dy) ** 0.5


def statement_tokens(design, name):
    section = design.sections.get(name)
    return [statement.tokens for statement in section.statements] if section else None


# Patched statement with routed wiring
def spliced_statement(before, after):
    starts = [number for number, line in enumerate(after.lines)
              if line.split()[:2] in (["+", "ROUTED"], ["+", "FIXED"], ["+", "COVER"])]
    if not starts:
        raise CannotRun(f"net {after.name}: its wiring does not begin a line in the routed DEF")
    head = before.text.rstrip()
    if not head.endswith(";"):
        raise CannotRun(f"net {before.name}: statement does not end with ';'")
    text = head[:-1].rstrip() + "\n" + "".join(after.lines[starts[0]:])
    tokens = Statement(text.splitlines(keepends=True), before.first_line).tokens
    if tokens[:len(before.tokens) - 1] != before.tokens[:-1]:
        raise Failed(f"net {before.name}: the splice changed its connections")
    return text


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Held nets and spliced routes of a metal-only ECO.")
    commands = parser.add_subparsers(dest="command", required=True)

    layers = commands.add_parser("layers", help="layers of the listed nets; fails where one reaches a frozen layer")
    layers.add_argument("--def", dest="def_file", required=True)
    layers.add_argument("--lef", required=True, help="technology LEF")
    layers.add_argument("--nets", required=True, help="file of net names")
    layers.add_argument("--frozen", nargs="+", default=list(FROZEN_LAYERS))

    scratch = commands.add_parser("scratch", help="scratch DEF with every other net held as special wiring")
    scratch.add_argument("--patched", required=True)
    scratch.add_argument("--lef", required=True, help="technology LEF")
    scratch.add_argument("--nets", required=True, help="file of changed net names")
    scratch.add_argument("--output", required=True)

    splice = commands.add_parser("splice", help="routed wiring of the changed nets into the patched DEF")
    splice.add_argument("--patched", required=True)
    splice.add_argument("--scratch", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--lef", required=True, help="technology LEF")
    splice.add_argument("--nets", required=True, help="file of changed net names")
    splice.add_argument("--output", required=True)

    args = parser.parse_args()
    handlers = {"layers": command_layers, "scratch": command_scratch, "splice": command_splice}
    try:
        return handlers[args.command](args)
    except Failed as error:
        print(f"metal_eco_def {args.command}: {error}", file=sys.stderr)
        return FAILED
    except CannotRun as error:
        print(f"metal_eco_def {args.command}: {error}", file=sys.stderr)
        return CANNOT_RUN
    except (IndexError, KeyError, ValueError) as error:
        print(f"metal_eco_def {args.command}: input not read ({type(error).__name__}: {error})", file=sys.stderr)
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
