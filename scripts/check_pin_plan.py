#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_pin_plan.py : pin plan of a new outline against a reference
# ----------------------------------------------------------------------------
"""Checks the signal pins of a layout against those of a reference layout in
another outline. A failed check ends with status 1, a file that cannot be
read with status 2."""
import argparse
import re
import sys

FAILED = 1
CANNOT_RUN = 2

# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------
SIDE_LAYERS   = {"west": "M4", "east": "M4", "south": "M5"}
TRACK_PITCH   = 0.048
MIN_SPACING   = 2 * TRACK_PITCH
CLOCKS        = ("clk", "axil_clk")
CLOCK_REACH   = 12.0
ROUNDING      = 1e-6

# The flow snaps each scaled centre to the nearest track and keeps two tracks
# from the previous pin of its side. Pins two tracks apart in the reference
# come 0.006 um short of that once scaled, so the push adds up along a run of
# them. The longest run of release 1.0 (51 west pins) can push its last pin
# by up to 0.327 um, and the compact placement moves a pin by 0.287 um at
# most, so the tolerance is eight tracks. Pins swapped within a run are left to the
# order check.
POSITION_TOLERANCE = 8 * TRACK_PITCH

SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


class CannotRun(Exception):
    pass


class Pin:
    def __init__(self, name, layer, box):
        self.name = name
        self.layer = layer
        self.box = box
        self.width = box[2] - box[0]
        self.height = box[3] - box[1]
        self.side = None

    def along(self, side):
        if side in ("west", "east"):
            return (self.box[1] + self.box[3]) / 2
        return (self.box[0] + self.box[2]) / 2


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;\s*\n(.*?)^\s*END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise CannotRun(f"{path}: no UNITS, rectangular DIEAREA or complete PINS section")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())

    pins = {}
    special = 0
    entries = re.split(r"^\s*-\s+", section.group(2), flags=re.M)
    if entries[0].strip():
        raise CannotRun(f"{path}: PINS section not read at: {entries[0].strip()[:60]}")
    for entry in entries[1:]:
        entry = " ".join(entry.split())
        name = entry.split()[0]
        if not entry.endswith(";"):
            raise CannotRun(f"{path}: pin {name} does not end with ';'")
        if re.search(r"\+ SPECIAL\b", entry):
            special += 1
            continue

        # One shape, placed in orientation N, is all that the flow writes.
        shapes = SHAPE.findall(entry)
        places = PLACE.findall(entry)
        if len(shapes) != 1 or len(places) != 1 or places[0][3] != "N" or "POLYGON" in entry:
            raise CannotRun(f"{path}: pin {name} not read: {entry[:120]}")
        layer, *offsets = shapes[0]
        x0, y0, x1, y1 = (int(value) for value in offsets)
        x, y = int(places[0][1]), int(places[0][2])
        box = ((x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale)
        pins[name] = Pin(name, layer, box)

    if len(pins) + special != int(section.group(1)):
        raise CannotRun(f"{path}: PINS declares {section.group(1)} and lists {len(pins) + special}")

    for pin in pins.values():
        pin.side = side_of(pin.box, die)
    return die, pins


def side_of(box, die):
    edges = []
    if box[0] <= die[0] + ROUNDING:
        edges.append("west")
    if box[2] >= die[2] - ROUNDING:
        edges.append("east")
    if box[1] <= die[1] + ROUNDING:
        edges.append("south")
    if box[3] >= die[3] - ROUNDING:
        edges.append("north")
    if len(edges) == 1:
        return edges[0]
    return "corner" if edges else "none"


def edge_span(die, side):
    if side in ("west", "east"):
        return die[1], die[3]
    return die[0], die[2]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_ports(ref_pins, pins):
    missing = sorted(set(ref_pins) - set(pins))
    extra = sorted(set(pins) - set(ref_pins))
    faults = [f"{name} is missing" for name in missing]
    faults += [f"{name} is not in the reference" for name in extra]
    summary = f"{len(set(pins) & set(ref_pins))} signal ports in both"
    return summary, faults


def check_sides(ref_pins, pins, common):
    faults = []
    for name in common:
        side, ref_side = pins[name].side, ref_pins[name].side
        if side == "north":
            faults.append(f"{name} is on the north edge")
        elif side in ("none", "corner"):
            faults.append(f"{name} is on {'no edge' if side == 'none' else 'a corner'}")
        elif ref_side in ("none", "corner"):
            faults.append(f"{name} is on {'no edge' if ref_side == 'none' else 'a corner'} in the reference")
        elif side != ref_side:
            faults.append(f"{name} is on the {side} edge, the reference's on the {ref_side}")
    counts = ", ".join(f"{side} {sum(pin.side == side for pin in pins.values())}" for side in SIDE_LAYERS)
    return f"pins by side: {counts}", faults


def check_layers(pins):
    faults = []
    for name, pin in sorted(pins.items()):
        layer = SIDE_LAYERS.get(pin.side)
        if layer and pin.layer != layer:
            faults.append(f"{name} is on {pin.layer} on the {pin.side} edge, which takes {layer}")
    rule = ", ".join(f"{layer} {side}" for side, layer in SIDE_LAYERS.items())
    return rule, faults


def same_side(ref_pins, pins, common, side):
    return [name for name in common if pins[name].side == side and ref_pins[name].side == side]


def check_order(ref_pins, pins, common):
    faults = []
    for side in SIDE_LAYERS:
        names = same_side(ref_pins, pins, common, side)
        ref_order = sorted(names, key=lambda name: ref_pins[name].along(side))
        order = sorted(names, key=lambda name: pins[name].along(side))
        moved = [index for index, name in enumerate(order) if name != ref_order[index]]
        for index in moved[:4]:
            faults.append(f"{side} place {index + 1}: {order[index]}, the reference has {ref_order[index]}")
        if len(moved) > 4:
            faults.append(f"{side}: {len(moved) - 4} more pins out of order")
    return "order along each side", faults


def check_positions(ref_die, die, ref_pins, pins, common):
    faults = []
    largest = (0.0, "none")
    for side in SIDE_LAYERS:
        low, high = edge_span(die, side)
        ref_low, ref_high = edge_span(ref_die, side)
        scale = (high - low) / (ref_high - ref_low)
        for name in same_side(ref_pins, pins, common, side):
            target = low + (ref_pins[name].along(side) - ref_low) * scale
            displacement = abs(pins[name].along(side) - target)
            largest = max(largest, (displacement, name))
            if displacement > POSITION_TOLERANCE + ROUNDING:
                faults.append(f"{name} at {pins[name].along(side):.3f} um on the {side} edge, "
                              f"{displacement:.3f} um from its scaled place {target:.3f} um")
    summary = (f"largest displacement {largest[0]:.3f} um ({largest[1]}), "
               f"tolerance {POSITION_TOLERANCE:.3f} um")
    return summary, faults


def check_clocks(die, pins):
    faults = []
    distances = []
    for name in CLOCKS:
        pin = pins.get(name)
        if pin is None:
            faults.append(f"{name} is missing")
            continue
        distance = pin.along("south") - die[0]
        distances.append(f"{name} {distance:.3f} um")
        if pin.side != "south":
            faults.append(f"{name} is on the {pin.side} edge, not the south")
        elif distance > CLOCK_REACH + ROUNDING:
            faults.append(f"{name} is {distance:.3f} um from the southwest corner")
    summary = f"from the southwest corner: {', '.join(distances) or 'none'}, at most {CLOCK_REACH:.3f} um"
    return summary, faults


def check_shapes(ref_pins, pins, common):
    faults = []
    for name in common:
        pin, ref_pin = pins[name], ref_pins[name]
        if abs(pin.width - ref_pin.width) > ROUNDING or abs(pin.height - ref_pin.height) > ROUNDING:
            faults.append(f"{name} is {pin.width:.3f} x {pin.height:.3f} um, "
                          f"the reference's {ref_pin.width:.3f} x {ref_pin.height:.3f} um")
    return "pin shape sizes", faults


def check_spacing(pins):
    faults = []
    closest = None
    for side in SIDE_LAYERS:
        order = sorted((pin for pin in pins.values() if pin.side == side), key=lambda pin: pin.along(side))
        for before, after in zip(order, order[1:]):
            gap = after.along(side) - before.along(side)
            closest = gap if closest is None else min(closest, gap)
            if gap < MIN_SPACING - ROUNDING:
                faults.append(f"{before.name} and {after.name} are {gap:.3f} um apart on the {side} edge")
    closest = "none" if closest is None else f"{closest:.3f} um"
    return f"closest centres {closest}, at least {MIN_SPACING:.3f} um", faults


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="DEF of the reference layout")
    parser.add_argument("--layout", required=True, help="DEF of the layout to check")
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        ref_die, ref_pins = read_def(args.reference)
        die, pins = read_def(args.layout)
    except CannotRun as error:
        print(f"check_pin_plan: {error}", file=sys.stderr)
        return CANNOT_RUN

    common = sorted(set(pins) & set(ref_pins))
    checks = [
        ("ports",    check_ports(ref_pins, pins)),
        ("sides",    check_sides(ref_pins, pins, common)),
        ("layers",   check_layers(pins)),
        ("order",    check_order(ref_pins, pins, common)),
        ("position", check_positions(ref_die, die, ref_pins, pins, common)),
        ("clocks",   check_clocks(die, pins)),
        ("shapes",   check_shapes(ref_pins, pins, common)),
        ("spacing",  check_spacing(pins)),
    ]

    lines = [f"pin plan of {args.layout} against {args.reference}",
             f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
             f"reference {ref_die[2] - ref_die[0]:.3f} x {ref_die[3] - ref_die[1]:.3f} um"]
    failed = 0
    for name, (summary, faults) in checks:
        lines.append(f"{'FAIL' if faults else 'PASS'} {name:<9} {summary}")
        lines += [f"    {fault}" for fault in faults[:10]]
        if len(faults) > 10:
            lines.append(f"    and {len(faults) - 10} more")
        failed += bool(faults)
    if failed:
        lines.append(f"PIN PLAN FAIL: {failed} of {len(checks)} checks failed")
    else:
        lines.append(f"PIN PLAN PASS: {len(checks)} checks")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return FAILED if failed else 0


if __name__ == "__main__":
    sys.exit(main())
