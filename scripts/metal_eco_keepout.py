#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metal_eco_keepout.py : rule spacing of held nets as routing blockages
# ----------------------------------------------------------------------------
"""In the scratch session of a metal-only ECO every held net is plain
special wiring, so the router keeps only the default spacing from a clock
root whose non-default rule asks for more. This writes the scratch DEF
again with routing blockages beside each such wire near the changed nets,
on the layers that the ECO routes, so that a routed wire stays at least the
rule's spacing away. The splice checks the spacing again after the route.
A file that cannot be read ends with status 2."""
import argparse
import sys

from metal_eco_def import (CannotRun, CANNOT_RUN, DefFile, Net, Technology, element_box, nondefault_rules,
                           read_names, regular_elements, write_text)

ROUTED_LAYERS = ("M2", "M3", "M4", "M5")


def layer_spacing(path):
    spacing, layer = {}, None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    for line in lines:
        words = line.split("#")[0].split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"]:
            layer = None
        elif layer and words[:1] == ["SPACING"] and len(words) == 3 and layer not in spacing:
            spacing[layer] = words[1]
    return spacing


# Pin places of the changed nets, from their components
def changed_area(patched, changed, margin):
    places = {}
    for statement in patched.section("COMPONENTS").statements:
        tokens = statement.tokens
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED") and tokens[index + 1] == "(":
                places[statement.name] = (int(tokens[index + 2]), int(tokens[index + 3]))
    points = []
    for statement in patched.section("NETS").statements:
        if statement.name.replace("\\", "") not in changed:
            continue
        tokens = statement.tokens
        for index, token in enumerate(tokens[:-2]):
            if token == "(" and tokens[index + 1] in places:
                points.append(places[tokens[index + 1]])
    if not points:
        raise CannotRun("no pin of a changed net is placed")
    return [(x - margin, y - margin, x + margin, y + margin) for x, y in points]


# A band beside each ruled wire, from the layer's spacing out to the rule's:
# a wire that would come closer than the rule meets the band, and held
# wires at the rule's spacing are clear of it.
def keepouts(patched, technology, minimum, changed, margin):
    rules = nondefault_rules(patched)
    via_layers = patched.via_layers(technology)
    area = changed_area(patched, changed, margin * patched.units)
    boxes = []
    for statement in patched.section("NETS").statements:
        if "NONDEFAULTRULE" not in statement.tokens:
            continue
        net = Net(statement, special=False)
        rule = rules.get(net.attribute("NONDEFAULTRULE")[0], {})
        for element in regular_elements(net, via_layers):
            if element[0] != "wire" or element[2] in ("default", "taper") or element[1] not in ROUTED_LAYERS:
                continue
            if element[1] not in rule:
                continue
            _, layer, x1, y1, x2, y2 = element_box(element, patched.units, technology, rules, net.where)
            if not any(x1 < u2 and u1 < x2 and y1 < v2 and v1 < y2 for u1, v1, u2, v2 in area):
                continue
            near = round(float(minimum[layer]) * patched.units)
            far = rule[layer][1]
            if far <= near:
                continue
            if element[3][1] == element[4][1]:
                boxes.append((net.name, layer, x1, y2 + near, x2, y2 + far))
                boxes.append((net.name, layer, x1, y1 - far, x2, y1 - near))
            else:
                boxes.append((net.name, layer, x2 + near, y1, x2 + far, y2))
                boxes.append((net.name, layer, x1 - far, y1, x1 - near, y2))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="rule spacing of held nets as routing blockages")
    parser.add_argument("--patched", required=True, help="edited DEF, with the nets' rules")
    parser.add_argument("--scratch", required=True, help="scratch DEF of the held nets")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--nets", required=True, help="file of the changed nets")
    parser.add_argument("--margin", type=float, default=5.0, help="um around the changed nets' pins")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        technology = Technology(arguments.lef)
        patched = DefFile(arguments.patched)
        scratch = DefFile(arguments.scratch, need=("COMPONENTS",))
        if any(line.split()[:1] == ["BLOCKAGES"] for line in scratch.lines):
            raise CannotRun(f"{arguments.scratch} already has a BLOCKAGES section")
        minimum = layer_spacing(arguments.lef)
        missing = [layer for layer in ROUTED_LAYERS if layer not in minimum]
        if missing:
            raise CannotRun(f"{arguments.lef}: no spacing for {', '.join(missing)}")
        changed = {name.replace("\\", "") for name in read_names(arguments.nets)}
        boxes = keepouts(patched, technology, minimum, changed, arguments.margin)
        lines = [f"BLOCKAGES {len(boxes)} ;\n"]
        lines += [f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;\n" for _, layer, x1, y1, x2, y2 in boxes]
        lines.append("END BLOCKAGES\n")
        start = scratch.section("COMPONENTS").start
        text = "".join(scratch.lines[:start] + lines + scratch.lines[start:])
        write_text(arguments.output, text, "metal_eco_keepout.py")
    except CannotRun as error:
        print(f"metal_eco_keepout: {error}", file=sys.stderr)
        return CANNOT_RUN
    nets = len({box[0] for box in boxes})
    layers = ", ".join(f"{layer} {sum(box[1] == layer for box in boxes)}" for layer in ROUTED_LAYERS)
    print(f"keepout: {len(boxes)} blockages over the ruled wires of {nets} held nets ({layers})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
