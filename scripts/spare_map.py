#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_map.py : map a gate-level patch onto the nearest spares
# ----------------------------------------------------------------------------
"""Maps each gate of a patch onto the nearest free spare cell of its kind in
a routed layout, and writes the connection edits for the layout tool and a
table of the spares taken. Every net whose pins change is checked for
wiring on V5 or above, which a change held below M6 cannot reroute. A
failed check ends with status 1, an input that cannot be read with
status 2."""
import argparse
import math
import re
import sys
from collections import defaultdict

FAILED = 1
CANNOT_RUN = 2

# ----------------------------------------------------------------------------
# Spare kinds
# ----------------------------------------------------------------------------
# Members of a group that can serve each kind, and the pins of each
KINDS = {
    "inv":  (("inv0", "inv1", "inv2"), ("A",), "Y"),
    "buf":  (("buf",), ("A",), "Y"),
    "nand": (("nand",), ("A", "B"), "Y"),
    "nor":  (("nor",), ("A", "B"), "Y"),
    "aoi":  (("aoi",), ("A1", "A2", "B1", "B2"), "Y"),
    "oai":  (("oai",), ("A1", "A2", "B1", "B2"), "Y"),
    "xnor": (("xnor",), ("A", "B"), "Y"),
}
SPARE_NAME  = re.compile(r"^spare_(\d+)_(\w+)$")
TIE_NET     = "spare_{group}_low"
HELD_LAYERS = re.compile(r"^(M[6-9]|V[5-9]|Pad)$")

COMPONENT  = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


class CannotRun(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def read_layout(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not units or not components or not nets:
        raise CannotRun(f"{path} lacks its UNITS, COMPONENTS or NETS section")
    scale = float(units.group(1))

    # Layers of each via that the DEF defines
    via_layers = {}
    vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    if vias:
        for item in " ".join(vias.group(1).split()).split(" ;"):
            item = item.strip()
            if item.startswith("- "):
                name = item.split()[1]
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", item)
                found = set(layers.groups()) if layers else set(re.findall(r"\+ RECT (\S+)", item))
                via_layers[name] = found

    places = {}
    for item in " ".join(components.group(1).split()).split(" ;"):
        item = item.strip()
        if not item:
            continue
        match = COMPONENT.match(item)
        if not match:
            raise CannotRun(f"unparsed component: {item[:80]}")
        places[unescape(match.group(1))] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)

    connections, routing, driver_pins = {}, {}, {}
    for item in " ".join(nets.group(1).split()).split(" ;"):
        item = item.strip()
        if not item:
            continue
        if not item.startswith("- "):
            raise CannotRun(f"unparsed net: {item[:80]}")
        head, _, wiring = item.partition(" + ")
        name = unescape(head.split()[1])
        pins = [(unescape(inst), pin) for inst, pin in CONNECTION.findall(head)]
        connections[name] = pins
        routing[name] = wiring
        for inst, pin in pins:
            driver_pins[inst, pin] = name
    return places, connections, routing, driver_pins, via_layers


def wiring_layers(wiring, via_layers):
    layers = set()
    for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", wiring)[1:]:
        words = segment.split()
        if not words:
            continue
        layers.add(words[0])
        for word in words[1:]:
            if word in via_layers:
                layers |= via_layers[word]
            else:
                via = re.match(r"^VIA(\d)(\d)", word)
                if via:
                    layers |= {f"M{via.group(1)}", f"V{via.group(1)}", f"M{via.group(2)}"}
    return layers


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def read_patch(path):
    gates, moves = [], []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "move" and len(words) == 3 and "/" in words[1]:
            moves.append((tuple(words[1].rsplit("/", 1)), words[2]))
        elif len(words) >= 3 and words[1] in KINDS and all("=" in word for word in words[2:]):
            pins = dict(word.split("=", 1) for word in words[2:])
            if set(pins) != set(KINDS[words[1]][1]):
                raise CannotRun(f"{path}:{number}: {words[1]} takes pins {KINDS[words[1]][1]}")
            gates.append((words[0], words[1], pins))
        else:
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
    names = [gate for gate, _, _ in gates]
    if len(set(names)) != len(names):
        raise CannotRun(f"{path}: a gate name is used twice")
    for _, target in moves:
        if target not in names:
            raise CannotRun(f"{path}: move onto {target}, which no gate drives")
    return gates, moves


# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
def map_patch(arguments):
    places, connections, routing, driver_pins, via_layers = read_layout(arguments.layout)
    gates, moves = read_patch(arguments.patch)
    new_nets = {gate for gate, _, _ in gates}

    def base_net(reference):
        if "/" not in reference:
            raise CannotRun(f"{reference} names neither a driver pin nor a patch gate")
        inst, pin = reference.rsplit("/", 1)
        if inst not in places:
            raise CannotRun(f"{inst} is not in the layout")
        if (inst, pin) not in driver_pins:
            raise CannotRun(f"{reference} is on no net")
        return driver_pins[inst, pin]

    # Nets that each gate reads, and the cells at their far ends
    free = defaultdict(list)
    for inst, (master, x, y) in places.items():
        match = SPARE_NAME.match(inst)
        if match:
            for kind, (members, _, _) in KINDS.items():
                if match.group(2) in members:
                    free[kind].append((inst, int(match.group(1)), x, y))

    inputs = {}
    for gate, kind, pins in gates:
        inputs[gate] = {pin: (ref if ref in new_nets else base_net(ref)) for pin, ref in pins.items()}
    loads = defaultdict(list)
    for gate, _, _ in gates:
        for pin, net in inputs[gate].items():
            if net in new_nets:
                loads[net].append(gate)
    moved = defaultdict(list)
    for (inst, pin), target in moves:
        if inst not in places:
            raise CannotRun(f"{inst} is not in the layout")
        moved[target].append((inst, pin))

    def net_centre(net):
        points = [places[inst][1:] for inst, _ in connections[net] if inst in places]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Each gate aims at the mean of its input nets and its loads; the mapped
    # places of earlier gates stand in for new nets.
    placed = {}
    table, failures = [], []
    used = set()
    for gate, kind, pins in gates:
        points = []
        for pin, net in inputs[gate].items():
            points.append(placed[net][2:] if net in new_nets else net_centre(net))
        for inst, _ in moved[gate]:
            points.append(places[inst][1:])
        target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        best = None
        for inst, group, x, y in free[kind]:
            if inst in used:
                continue
            distance = math.hypot(x - target[0], y - target[1])
            if best is None or distance < best[0]:
                best = (distance, inst, group, x, y)
        if best is None:
            raise CannotRun(f"no free spare of kind {kind} for {gate}")
        distance, inst, group, x, y = best
        used.add(inst)
        placed[gate] = (inst, group, x, y)
        table.append((gate, kind, inst, x, y, target, distance))

    # Edits, in the order the layout tool applies them
    edits, changed = [], set()
    for gate, kind, pins in gates:
        inst, group = placed[gate][:2]
        tie = TIE_NET.format(group=group)
        if tie not in connections:
            raise CannotRun(f"tie net {tie} of {inst} is not in the layout")
        changed.add(tie)
        edits.append(f"new {gate}")
    for gate, kind, pins in gates:
        inst = placed[gate][0]
        for pin, net in inputs[gate].items():
            edits.append(f"connect {inst} {pin} {net}")
            changed.add(net)
        edits.append(f"connect {inst} {KINDS[kind][2]} {gate}")
        changed.add(gate)
    for (inst, pin), target in moves:
        old = next((net for net, pins in connections.items() if (inst, pin) in pins), None)
        if old is None:
            raise CannotRun(f"{inst}/{pin} is on no net")
        edits.append(f"connect {inst} {pin} {target}")
        changed.add(old)

    # Wiring on the held layers
    for net in sorted(changed - new_nets):
        held = sorted(layer for layer in wiring_layers(routing[net], via_layers) if HELD_LAYERS.match(layer))
        if held:
            failures.append(f"net {net} has wiring on {', '.join(held)}")

    with open(arguments.edits, "w") as stream:
        stream.write(f"# Generated by scripts/spare_map.py from {arguments.patch}\n")
        stream.write("\n".join(edits) + "\n")
        stream.write("".join(f"changed {net}\n" for net in sorted(changed)))

    lines = [f"spares for {arguments.patch} in {arguments.layout}", "",
             f"{'gate':<14}{'kind':<6}{'spare':<20}{'x (um)':>9}{'y (um)':>9}{'aim x':>9}{'aim y':>9}{'off (um)':>10}"]
    for gate, kind, inst, x, y, target, distance in table:
        lines.append(f"{gate:<14}{kind:<6}{inst:<20}{x:>9.2f}{y:>9.2f}{target[0]:>9.2f}{target[1]:>9.2f}{distance:>10.2f}")
    lines += ["", f"nets rerouted ({len(changed)})"]
    for net in sorted(changed):
        layers = "new" if net in new_nets else ", ".join(sorted(wiring_layers(routing[net], via_layers))) or "no wiring"
        lines.append(f"  {net:<40} {layers}")
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("SPARE MAP FAIL" if failures else "SPARE MAP PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(arguments.report, "w") as stream:
        stream.write(text)
    return FAILED if failures else 0


def main():
    parser = argparse.ArgumentParser(description="map a gate-level patch onto spare cells")
    parser.add_argument("--layout", required=True, help="DEF of the routed base")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--edits", required=True, help="edits for the layout tool")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        return map_patch(arguments)
    except CannotRun as error:
        print(f"spare_map: {error}", file=sys.stderr)
        print("SPARE MAP CANNOT RUN")
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
