#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metal_eco_compare.py : ECO DEF against its base, frozen masks unchanged
# ----------------------------------------------------------------------------
import argparse
import sys
from collections import Counter

from metal_eco_def import (CANNOT_RUN, FAILED, FROZEN_LAYERS, CannotRun, DefFile, Net, Technology, def_names,
                           element_layers, layer_key, net_shapes, nondefault_rules, read_names)

LISTED = 10


# Check lines and state
class Result:
    def __init__(self):
        self.lines = []
        self.failed = False

    def check(self, title, summary, faults):
        state = "FAIL" if faults else "ok"
        self.lines.append(f"{title:22s} {state:5s} {summary}")
        for fault in faults[:LISTED]:
            self.lines.append(f"{'':28s} {fault}")
        if len(faults) > LISTED:
            self.lines.append(f"{'':28s} and {len(faults) - LISTED} more")
        self.failed |= bool(faults)


# ----------------------------------------------------------------------------
# Placement, pins, outline and definitions
# ----------------------------------------------------------------------------
# Master, place and status by cell
def placements(design):
    cells = {}
    for statement in design.section("COMPONENTS").statements:
        tokens = statement.tokens
        places = [index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER", "UNPLACED")]
        if len(places) != 1 or tokens[places[0] - 1] != "+":
            raise CannotRun(f"{design.path}: component {statement.name} not read")
        index = places[0]
        place = tuple(tokens[index + 1:index + 6]) if tokens[index] != "UNPLACED" else ()
        if place and (len(place) != 5 or place[0] != "(" or place[3] != ")"):
            raise CannotRun(f"{design.path}: place of component {statement.name} not read")
        cells[statement.name] = (tokens[2], place, tokens[index])
    return cells


def check_components(result, base, eco):
    before, after = placements(base), placements(eco)
    faults = [f"{name} removed" for name in sorted(set(before) - set(after))]
    faults += [f"{name} added ({after[name][0]})" for name in sorted(set(after) - set(before))]
    status = 0
    for name in sorted(set(before) & set(after)):
        (master, place, state), (new_master, new_place, new_state) = before[name], after[name]
        if master != new_master:
            faults.append(f"{name} is {new_master}, was {master}")
        elif place != new_place:
            faults.append(f"{name} at {' '.join(new_place)}, was {' '.join(place)}")
        status += state != new_state
    note = f", {status} with another placement status" if status else ""
    result.check("components", f"{len(before)} in base, {len(after)} in ECO{note}", faults)


def check_statements(result, title, base, eco, name):
    before, after = base.sections.get(name), eco.sections.get(name)
    if (before is None) != (after is None):
        result.check(title, "section in one file only", [f"{name} is missing in one file"])
        return
    if before is None:
        result.check(title, "in neither file", [])
        return
    old = {statement.name: statement.tokens for statement in before.statements}
    new = {statement.name: statement.tokens for statement in after.statements}
    faults = [f"{item} differs" for item in sorted(set(old) & set(new)) if old[item] != new[item]]
    faults += [f"{item} only in base" for item in sorted(set(old) - set(new))]
    added = sorted(set(new) - set(old))
    if name != "VIAS":
        faults += [f"{item} only in ECO" for item in added]
    note = f", {len(added)} added" if added and name == "VIAS" else ""
    result.check(title, f"{len(old)} in base{note}", faults)
    return added


# Vias the route defined
def check_new_vias(result, added, via_layers, frozen):
    faults = [f"{name} on {' '.join(via_layers[name])}" for name in added if set(via_layers[name]) & frozen]
    if added:
        result.check("added vias", f"{len(added)}, none may touch a frozen layer", faults)


# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
def nets_of(design):
    nets = {}
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        if design.sections.get(section) is None:
            continue
        for statement in design.section(section).statements:
            if statement.name in nets:
                raise CannotRun(f"{design.path}: net {statement.name} is in NETS and SPECIALNETS")
            nets[statement.name] = (statement, special)
    return nets


# Shapes on frozen layers
def frozen_part(shapes, via_layers, frozen):
    return Counter({shape: count for shape, count in shapes.items()
                    if set(element_layers(shape, via_layers)) & frozen})


# Nets are compared by their shapes, wires as the rectangles that they draw;
# a statement that reads the same in both files is not drawn twice.
def check_wiring(result, base, eco, technology, frozen, changed):
    designs = {}
    for design in (base, eco):
        designs[design] = (design.via_layers(technology), nondefault_rules(design))
    base_vias, eco_vias = designs[base][0], designs[eco][0]

    def shapes(design, entry):
        statement, special = entry
        via_layers, rules = designs[design]
        return net_shapes(Net(statement, special), design.units, technology, rules, via_layers)

    before, after = nets_of(base), nets_of(eco)
    differ = []
    connections = []
    frozen_faults = []
    totals = Counter()
    for name in sorted(set(before) | set(after)):
        old, new = before.get(name), after.get(name)
        old_shapes = shapes(base, old) if old else Counter()
        for shape, count in old_shapes.items():
            for layer in set(element_layers(shape, base_vias)) & frozen:
                totals[layer] += count
        if old and new and old[0].tokens == new[0].tokens and old[1] == new[1]:
            continue
        new_shapes = shapes(eco, new) if new else Counter()
        if old_shapes != new_shapes or (old and new and old[1] != new[1]):
            differ.append(name)
        if not old or not new or sorted(Net(old[0], old[1]).connections) != sorted(Net(new[0], new[1]).connections):
            connections.append(name)
        lost = frozen_part(old_shapes, base_vias, frozen) - frozen_part(new_shapes, eco_vias, frozen)
        gained = frozen_part(new_shapes, eco_vias, frozen) - frozen_part(old_shapes, base_vias, frozen)
        if lost or gained:
            layers = {layer for shape in lost for layer in element_layers(shape, base_vias)}
            layers |= {layer for shape in gained for layer in element_layers(shape, eco_vias)}
            frozen_faults.append(f"{name}: {sum(lost.values())} shapes gone, {sum(gained.values())} new "
                                 f"on {' '.join(sorted(layers & frozen, key=layer_key))}")

    listing = " ".join(f"{layer} {totals[layer]}" for layer in sorted(totals, key=layer_key))
    result.check("frozen layers", f"{' '.join(sorted(frozen, key=layer_key))}; shapes in base: {listing or 'none'}",
                 frozen_faults)
    faults = []
    if changed is not None:
        faults += [f"{name} differs and is not a changed net" for name in differ if name not in changed]
        faults += [f"{name} is a changed net and does not differ" for name in sorted(changed) if name not in differ]
    result.check("nets rerouted", f"{len(differ)}: {' '.join(differ[:LISTED]) or 'none'}"
                 + (" ..." if len(differ) > LISTED else ""), faults)
    # A net whose pins changed keeps no wire of its base route.
    faults = []
    if changed is not None:
        faults = [f"{name} has other pins and is not a changed net" for name in connections if name not in changed]
    result.check("connections", f"{len(connections)} nets differ: {' '.join(connections[:LISTED]) or 'none'}"
                 + (" ..." if len(connections) > LISTED else ""), faults)
    return differ


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Compares an ECO DEF with its base DEF.")
    parser.add_argument("--base", required=True, help="base DEF")
    parser.add_argument("--eco", required=True, help="ECO DEF")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--changed", help="file of the nets that the ECO reroutes")
    parser.add_argument("--frozen", nargs="+", default=list(FROZEN_LAYERS))
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()

    result = Result()
    try:
        technology = Technology(args.lef)
        frozen = set(args.frozen)
        unknown = frozen - set(technology.layer_order)
        if unknown:
            raise CannotRun(f"frozen layers not in the technology: {' '.join(sorted(unknown))}")
        base = DefFile(args.base)
        eco = DefFile(args.eco)
        changed = set(def_names(read_names(args.changed), eco)) if args.changed else None
        if base.units != eco.units:
            raise CannotRun(f"units differ: {base.units} and {eco.units}")
        # Checks
        result.lines.append(f"base {args.base}")
        result.lines.append(f"ECO  {args.eco}")
        result.check("outline", base.die, [] if base.die == eco.die else [f"ECO has {eco.die}"])
        check_components(result, base, eco)
        check_statements(result, "pins", base, eco, "PINS")
        check_statements(result, "non-default rules", base, eco, "NONDEFAULTRULES")
        added = check_statements(result, "via definitions", base, eco, "VIAS") or []
        check_new_vias(result, added, eco.via_layers(technology), frozen)
        check_wiring(result, base, eco, technology, frozen, changed)
    except CannotRun as error:
        print("\n".join(result.lines + [f"compare: cannot run: {error}"]), file=sys.stderr)
        return CANNOT_RUN
    except (IndexError, KeyError, ValueError) as error:
        print("\n".join(result.lines + [f"compare: input not read ({type(error).__name__}: {error})"]),
              file=sys.stderr)
        return CANNOT_RUN

    result.lines.append(f"compare: {'FAIL' if result.failed else 'PASS'}")
    text = "\n".join(result.lines) + "\n"
    print(text, end="")
    if args.report:
        try:
            with open(args.report, "w") as stream:
                stream.write(text)
        except OSError as error:
            print(f"compare: cannot write {args.report}: {error.strerror}", file=sys.stderr)
            return CANNOT_RUN
    return FAILED if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
