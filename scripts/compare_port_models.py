#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_port_models.py : port timing of two Liberty models compared
# ----------------------------------------------------------------------------
import argparse
import re
import sys

FAILED = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
      (?P<space>[ \t\r\f]+)
    | (?P<newline>\n)
    | (?P<comment>/\*.*?\*/)
    | (?P<continuation>\\[ \t\r]*\n)
    | (?P<string>"(?:[^"\\\n]|\\.|\\\n)*")
    | (?P<punct>[(){}:;,])
    | (?P<word>(?:[^\s(){}:;,"\\/]|/(?!\*))+)
""", re.X | re.S)


# Group with its simple and complex attributes
class Group:
    def __init__(self, name, args, line):
        self.name = name
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes[name][0] if name in self.attributes else default

    def children(self, *names):
        return [group for group in self.groups if group.name in names]


class Reader:
    def __init__(self, path):
        self.path = path
        try:
            with open(path, encoding="utf-8") as handle:
                self.text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise CannotRun(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")
        self.lines = self.text.split("\n")
        self.tokens = self.tokenize()
        self.position = 0

    def fail(self, line, what):
        text = self.lines[line - 1].strip() if 0 < line <= len(self.lines) else ""
        raise CannotRun(f"{self.path} line {line}: {what}: {text[:100]}")

    # Strings, punctuation and words with their line
    def tokenize(self):
        tokens = []
        line = 1
        offset = 0
        while offset < len(self.text):
            match = TOKEN.match(self.text, offset)
            if not match:
                self.fail(line, "not Liberty (unclosed comment or string, or a stray character)")
            kind = match.lastgroup
            if kind in ("string", "punct", "word"):
                value = match.group()
                if kind == "string":
                    value = value[1:-1].replace("\\\n", "")
                tokens.append((kind, value, line))
            line += match.group().count("\n")
            offset = match.end()
        tokens.append(("end", "", line))
        return tokens

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, text, where):
        kind, value, line = self.next()
        if kind != "punct" or value != text:
            self.fail(line, f"'{text}' expected {where}, found '{value or 'end of file'}'")

    # Group arguments; bus ranges such as a[3:0] come as words and colons
    def arguments(self):
        args = []
        if self.peek()[:2] == ("punct", ")"):
            self.next()
            return args
        while True:
            kind, value, line = self.next()
            if kind == "string":
                args.append(value)
            elif kind == "word":
                while self.peek()[1] == ":" or self.peek()[0] == "word":
                    value += self.next()[1]
                args.append(value)
            else:
                self.fail(line, f"argument expected, found '{value or 'end of file'}'")
            kind, value, line = self.next()
            if (kind, value) == ("punct", ")"):
                return args
            if (kind, value) != ("punct", ","):
                self.fail(line, f"',' or ')' expected, found '{value or 'end of file'}'")

    # Attributes and groups up to the parent's closing brace
    def statements(self, parent):
        while True:
            kind, name, line = self.next()
            if (kind, name) == ("punct", "}") and parent.name != "":
                return
            if kind == "end":
                if parent.name != "":
                    self.fail(parent.line, f"group {parent.name} not closed before the end of the file")
                return
            if kind != "word":
                self.fail(line, f"statement expected, found '{name}'")
            kind, value, line_after = self.next()
            if (kind, value) == ("punct", ":"):
                kind, value, value_line = self.next()
                if kind not in ("word", "string"):
                    self.fail(value_line, f"value of {name} expected")
                self.expect(";", f"after the value of {name} on line {line}")
                if name in parent.attributes:
                    self.fail(line, f"{name} set twice in one group")
                parent.attributes[name] = (value, line)
            elif (kind, value) == ("punct", "("):
                args = self.arguments()
                kind, value, close_line = self.next()
                if (kind, value) == ("punct", "{"):
                    group = Group(name, args, line)
                    parent.groups.append(group)
                    self.statements(group)
                elif (kind, value) == ("punct", ";"):
                    parent.complex.append((name, args, line))
                else:
                    self.fail(close_line, f"'{{' or ';' expected after {name}(...), found '{value or 'end of file'}'")
            else:
                self.fail(line_after, f"':' or '(' expected after {name}, found '{value or 'end of file'}'")


def read_liberty(path):
    reader = Reader(path)
    top = Group("", [], 0)
    reader.statements(top)
    if top.attributes or top.complex or len(top.groups) != 1 or top.groups[0].name != "library":
        raise CannotRun(f"{path}: not a single library group")
    return top.groups[0]


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
TIME_UNITS = {"ps": 1.0, "ns": 1000.0, "us": 1.0e6}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}
TIMING_KEYS = ["related_pin", "related_bus_pins", "related_output_pin", "timing_type", "timing_sense", "when",
               "sdf_cond", "sdf_cond_start", "sdf_cond_end", "mode"]
CAPACITANCES = ["capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance", "min_capacitance"]
RANGES = ["rise_capacitance_range", "fall_capacitance_range"]


def number(path, text, line):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{path} line {line}: '{text}' is not a number")


class Model:
    def __init__(self, path, cell_name):
        self.path = path
        library = read_liberty(path)
        self.library = library.args[0] if library.args else ""
        self.time_unit = library.attribute("time_unit")
        match = re.fullmatch(r"(1|10|100)(ps|ns|us)", (self.time_unit or "").strip().lower())
        if not match:
            raise CannotRun(f"{path}: time_unit '{self.time_unit}' is missing or not understood")
        self.time_scale = float(match.group(1)) * TIME_UNITS[match.group(2)]
        loads = [args for name, args, line in library.complex if name == "capacitive_load_unit"]
        if len(loads) != 1 or len(loads[0]) != 2 or loads[0][1].lower() not in CAPACITANCE_UNITS:
            raise CannotRun(f"{path}: capacitive_load_unit is missing or not understood")
        self.capacitance_unit = f"{loads[0][0]}{loads[0][1]}"
        self.capacitance_scale = number(path, loads[0][0], library.line) * CAPACITANCE_UNITS[loads[0][1].lower()]

        # Table templates by name
        self.templates = {}
        for group in library.groups:
            if group.name.endswith("_template"):
                if len(group.args) != 1 or group.args[0] in self.templates:
                    raise CannotRun(f"{path} line {group.line}: template without a name or defined twice")
                self.templates[group.args[0]] = group

        # Block cell and its ports
        cells = library.children("cell")
        if cell_name:
            cells = [cell for cell in cells if cell.args[:1] == [cell_name]]
        if len(cells) != 1:
            raise CannotRun(f"{path}: {len(cells)} cells {'named ' + cell_name if cell_name else ''}; "
                            "the model must hold one, or --cell must name it")
        self.cell = cells[0].args[0] if cells[0].args else ""
        self.pins = {}
        self.unread = {}
        for group in cells[0].groups:
            if group.name == "pin":
                self.add_pin(group, None)
            elif group.name in ("bus", "bundle"):
                self.add_pin(group, None)
                for member in group.groups:
                    if member.name == "pin":
                        self.add_pin(member, group.args[0] if group.args else "")
        if not self.pins:
            raise CannotRun(f"{path}: cell {self.cell} has no pin")

    def add_pin(self, group, bus):
        for name in group.args:
            if bus is not None and "[" not in name:
                name = f"{bus}[{name}]"
            if name in self.pins:
                raise CannotRun(f"{self.path} line {group.line}: pin {name} defined twice")
            self.pins[name] = self.pin(group, name)
            self.pins[name]["bus"] = group.name != "pin"

    # Direction, capacitances in fF, arcs by key
    def pin(self, group, name):
        entry = {"direction": group.attribute("direction"), "capacitance": {}, "arcs": {}}
        for attribute in CAPACITANCES:
            if attribute in group.attributes:
                value, line = group.attributes[attribute]
                entry["capacitance"][attribute] = number(self.path, value, line) * self.capacitance_scale
        for attribute, args, line in group.complex:
            if attribute in RANGES:
                if len(args) != 2:
                    raise CannotRun(f"{self.path} line {line}: {attribute} holds {len(args)} values, not 2")
                for bound, text in zip(("min", "max"), args):
                    value = number(self.path, text, line) * self.capacitance_scale
                    entry["capacitance"][f"{attribute} {bound}"] = value
        for child in group.groups:
            if child.name == "timing":
                key = self.arc_key(child)
                ordinal = 2
                unique = key
                while unique in entry["arcs"]:
                    unique = key + (f"#{ordinal}",)
                    ordinal += 1
                entry["arcs"][unique] = self.arc(child)
            elif child.name != "pin":
                self.unread[child.name] = self.unread.get(child.name, 0) + 1
        return entry

    # The early and late groups of an output share related pin and type and
    # differ in sdf_cond alone, so every condition is part of the key.
    def arc_key(self, group):
        key = tuple(" ".join(str(group.attribute(name, "")).split()) for name in TIMING_KEYS)
        if not key[3]:
            key = key[:3] + ("combinational",) + key[4:]
        return key + (",".join(group.args),)

    # Other attributes of the group and its tables, values in ps
    def arc(self, group):
        others = {name: value for name, (value, line) in group.attributes.items() if name not in TIMING_KEYS}
        for name, args, line in group.complex:
            others[name] = ",".join(args)
        tables = {}
        self.tables(group, "", tables)
        return {"others": others, "tables": tables}

    # Tables by group path
    def tables(self, group, prefix, tables):
        for child in group.groups:
            name = prefix + child.name
            values = [args for attribute, args, line in child.complex if attribute == "values"]
            if child.groups:
                self.tables(child, name + "/", tables)
            elif len(values) != 1:
                raise CannotRun(f"{self.path} line {child.line}: table {child.name} has {len(values)} values lists")
            if not values:
                continue
            unique = name
            ordinal = 2
            while unique in tables:
                unique = f"{name}#{ordinal}"
                ordinal += 1
            tables[unique] = self.table(child, values[0])

    # Indices and values in ps and fF
    def table(self, group, rows):
        template_name = group.args[0] if group.args else "scalar"
        template = self.templates.get(template_name)
        if template is None and template_name != "scalar":
            raise CannotRun(f"{self.path} line {group.line}: template {template_name} is not defined")
        # A table's own index overrides its template's
        indices = []
        for order in (1, 2, 3):
            own = [args for name, args, line in group.complex if name == f"index_{order}"]
            inherited = [args for name, args, line in (template.complex if template else [])
                         if name == f"index_{order}"]
            variable = template.attribute(f"variable_{order}", "") if template else ""
            args = own or inherited
            if not args:
                break
            if "capacitance" in variable:
                scale = self.capacitance_scale
            elif "transition" in variable or "time" in variable:
                scale = self.time_scale
            else:
                scale = 1.0
            indices.append([number(self.path, text, group.line) * scale for text in ",".join(args[0]).split(",")])
        values = [number(self.path, text, group.line) * self.time_scale for text in ",".join(rows).split(",")]
        size = 1
        for index in indices:
            size *= len(index)
        if len(values) != size:
            raise CannotRun(f"{self.path} line {group.line}: table {group.name} holds {len(values)} values "
                            f"for an index of {size}")
        return {"indices": indices, "values": values}


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# Interface of a port: stream prefix, else first word
def interface(port):
    base = port.split("[")[0]
    match = re.match(r"[sm]_[a-z0-9]+_", base)
    if match:
        return match.group()
    return base.split("_")[0] + "_" if "_" in base else base


# Arc name in the report
def arc_label(pin, key):
    related, bus_pins, output_pin, timing_type, sense, when, sdf_cond, sdf_start, sdf_end, mode, name = key[:11]
    source = related or bus_pins
    label = f"{source} -> {pin} {timing_type}" if source else f"{pin} {timing_type}"
    for word, value in (("", sense), ("when ", when), ("sdf_cond ", sdf_cond), ("output ", output_pin),
                        ("sdf_cond_start ", sdf_start), ("sdf_cond_end ", sdf_end), ("mode ", mode),
                        ("timing ", name)):
        if value:
            label += f" {word}{value}"
    return label + (f" {key[11]}" if len(key) > 11 else "")


# Indices equal within rounding of the unit change
def same_index(first, second):
    return len(first) == len(second) and all(abs(a - b) <= 1e-6 * max(1.0, abs(a), abs(b))
                                              for a, b in zip(first, second))


# Index values of a flat table position
def position(indices, flat):
    place = []
    for index in reversed(indices):
        place.append(index[flat % len(index)])
        flat //= len(index)
    return "(" + ", ".join(f"{value:g}" for value in reversed(place)) + ")" if place else "scalar"


# Largest value difference of two arcs, or the reason they cannot be compared
def compare_arc(before, after):
    structural = []
    largest = (0.0, "", "", 0.0, 0.0)
    for name in sorted(set(before["others"]) | set(after["others"])):
        if before["others"].get(name) != after["others"].get(name):
            structural.append(f"{name} {before['others'].get(name)} against {after['others'].get(name)}")
    values = 0
    for name in sorted(set(before["tables"]) | set(after["tables"])):
        first = before["tables"].get(name)
        second = after["tables"].get(name)
        if first is None or second is None:
            structural.append(f"table {name} only in the {'after' if first is None else 'before'} model")
            continue
        if len(first["indices"]) != len(second["indices"]) or not all(
                same_index(a, b) for a, b in zip(first["indices"], second["indices"])):
            structural.append(f"table {name} has other indices")
            continue
        values += len(first["values"])
        # Rounded, since 472.81 - 472.31 is 0.5000000000000568 in binary and
        # a move of exactly the threshold would fail.
        for flat, (a, b) in enumerate(zip(first["values"], second["values"])):
            difference = round(abs(b - a), 6)
            if difference > largest[0]:
                largest = (difference, name, position(first["indices"], flat), a, b)
    return largest, structural, values


# Counts and largest differences of one interface
class Summary:
    def __init__(self):
        self.ports = 0
        self.arcs = 0
        self.values = 0
        self.time = (0.0, "-")
        self.capacitance = (0.0, "-")


# An arc whose related pin is an expected port is expected to differ as
# well, since its path starts on the changed net.
def compare(before, after, threshold, cap_threshold, changed_patterns):
    def changed(*ports):
        return any(pattern.search(port) for pattern in changed_patterns for port in ports if port)

    groups = {}
    over = []
    structural = []
    expected = []
    for pin in sorted(set(before.pins) | set(after.pins), key=port_order):
        summary = groups.setdefault(interface(pin), Summary())
        first = before.pins.get(pin)
        second = after.pins.get(pin)
        if first is None or second is None:
            (expected if changed(pin) else structural).append(
                f"pin {pin} only in the {'after' if first is None else 'before'} model")
            continue
        summary.ports += not first["bus"] and not changed(pin)
        # Direction and capacitance
        faults = []
        if first["direction"] != second["direction"]:
            faults.append(f"pin {pin} direction {first['direction']} against {second['direction']}")
        for name in sorted(set(first["capacitance"]) | set(second["capacitance"])):
            a = first["capacitance"].get(name)
            b = second["capacitance"].get(name)
            if a is None or b is None:
                faults.append(f"pin {pin} {name} only in the {'after' if a is None else 'before'} model")
                continue
            difference = round(abs(b - a), 6)
            where = f"{pin} {name} {a:.6f} -> {b:.6f} fF"
            if changed(pin):
                if difference > cap_threshold:
                    expected.append(f"{where}, {difference:.4f} fF")
                continue
            if difference > summary.capacitance[0] or summary.capacitance[1] == "-":
                summary.capacitance = (difference, where)
            if difference > cap_threshold:
                over.append((difference, "fF", where))
        # Arcs
        for key in sorted(set(first["arcs"]) | set(second["arcs"])):
            label = arc_label(pin, key)
            arc_before = first["arcs"].get(key)
            arc_after = second["arcs"].get(key)
            related = key[0].split() + key[1].split()
            if arc_before is None or arc_after is None:
                faults.append(f"arc {label} only in the {'after' if arc_before is None else 'before'} model")
                continue
            largest, arc_faults, values = compare_arc(arc_before, arc_after)
            faults += [f"arc {label}: {fault}" for fault in arc_faults]
            difference, table, place, a, b = largest
            where = f"{label} {table} at {place}: {a:.3f} -> {b:.3f} ps" if table else f"{label}"
            if changed(pin, *related):
                if difference > threshold:
                    expected.append(f"{where}, {difference:.3f} ps")
                continue
            summary.arcs += 1
            summary.values += values
            if difference > summary.time[0] or summary.time[1] == "-":
                summary.time = (difference, where)
            if difference > threshold:
                over.append((difference, "ps", where))
        if changed(pin):
            expected += faults
        else:
            structural += faults
    return groups, over, structural, expected


# Bus bits in numeric order
def port_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def report(args, before, after, groups, over, structural, expected, unmatched):
    lines = [f"port models, before {args.before}", f"            after  {args.after}"]
    for title, model in (("before", before), ("after ", after)):
        arcs = sum(len(pin["arcs"]) for pin in model.pins.values())
        buses = sum(pin["bus"] for pin in model.pins.values())
        lines.append(f"{title} library {model.library}, cell {model.cell}, time_unit {model.time_unit}, "
                     f"capacitive_load_unit {model.capacitance_unit}, {len(model.pins) - buses} ports, "
                     f"{buses} bus{'es' if buses != 1 else ''}, {arcs} arcs")
        if model.unread:
            lines.append("       not compared: " + ", ".join(f"{count} {name}"
                                                         for name, count in sorted(model.unread.items())))
    if before.cell != after.cell:
        lines.append(f"cells differ: {before.cell} against {after.cell}")
    lines.append(f"threshold {args.threshold:g} ps on every table value, {args.cap_threshold:g} fF on pin capacitance")
    if args.ports_changed:
        lines.append(f"ports expected to differ: {' '.join(args.ports_changed)}")
    lines.append("")

    # Interface tables
    lines.append("Largest arc difference of each interface, expected ports aside")
    lines.append(f"{'interface':<10} {'ports':>5} {'arcs':>5} {'values':>7} {'ps':>8}  where")
    for name in sorted(groups):
        summary = groups[name]
        where = summary.time[1] if summary.time[0] > 0 else "all equal"
        lines.append(f"{name:<10} {summary.ports:>5} {summary.arcs:>5} {summary.values:>7} "
                     f"{summary.time[0]:>8.3f}  {where}")
    lines.append("")
    lines.append("Largest pin capacitance difference of each interface, expected ports aside")
    lines.append(f"{'interface':<10} {'fF':>8}  where")
    for name in sorted(groups):
        summary = groups[name]
        where = summary.capacitance[1] if summary.capacitance[0] > 0 else "all equal"
        lines.append(f"{name:<10} {summary.capacitance[0]:>8.6f}  {where}")
    lines.append("")

    # Differences listed
    lines.append(f"Over the threshold ({len(over)})")
    for difference, unit, where in sorted(over, key=lambda item: -item[0]):
        lines.append(f"  {difference:9.3f} {unit}  {where}")
    lines.append(f"In one model only or not comparable ({len(structural)})")
    lines += [f"  {fault}" for fault in structural]
    for pattern in unmatched:
        lines.append(f"  --ports-changed {pattern} matches no pin")
    if args.ports_changed:
        lines.append(f"Expected ports over the threshold or not comparable ({len(expected)})")
        lines += [f"  {fault}" for fault in expected]
    lines.append("")
    failed = bool(over or structural or unmatched or before.cell != after.cell)
    lines.append(f"{len(over)} over the threshold, {len(structural) + len(unmatched)} structural differences, "
                 f"{len(expected)} on expected ports")
    lines.append(f"PORT MODELS {'FAIL' if failed else 'PASS'}")
    return lines, failed


def write(lines, path):
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if path:
        try:
            with open(path, "w") as handle:
                handle.write(text)
        except OSError as error:
            print(f"compare_port_models: cannot write {path}: {error.strerror}", file=sys.stderr)
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Port timing of two Liberty models of one block, arc by arc.")
    parser.add_argument("--before", required=True, help="Liberty model of the base layout")
    parser.add_argument("--after", required=True, help="Liberty model of the changed layout")
    parser.add_argument("--threshold", type=float, required=True, help="largest difference allowed, ps")
    parser.add_argument("--cap-threshold", type=float, default=0.01, help="largest pin capacitance difference, fF")
    parser.add_argument("--ports-changed", nargs="+", default=[], metavar="REGEX",
                        help="ports expected to differ, searched in the pin name or an arc's related pin")
    parser.add_argument("--cell", help="cell of the block, when a model holds several")
    parser.add_argument("--report", help="file that receives a copy of the report")
    args = parser.parse_args()
    try:
        patterns = [re.compile(pattern) for pattern in args.ports_changed]
    except re.error as error:
        parser.error(f"--ports-changed: {error}")

    try:
        before = Model(args.before, args.cell)
        after = Model(args.after, args.cell)
    except CannotRun as error:
        write([f"compare_port_models: {error}", "PORT MODELS FAIL"], args.report)
        return CANNOT_RUN

    pins = set(before.pins) | set(after.pins)
    unmatched = [text for text, pattern in zip(args.ports_changed, patterns)
                 if not any(pattern.search(pin) for pin in pins)]
    groups, over, structural, expected = compare(before, after, args.threshold, args.cap_threshold, patterns)
    lines, failed = report(args, before, after, groups, over, structural, expected, unmatched)
    if not write(lines, args.report):
        return CANNOT_RUN
    return FAILED if failed else 0


if __name__ == "__main__":
    sys.exit(main())
