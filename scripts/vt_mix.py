#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_mix.py : cell count and area by threshold voltage
# ----------------------------------------------------------------------------
import argparse
import re
import sys

# Exit status
OVER_LIMIT = 1
CANNOT_RUN = 2

# Fill, decap and tap cells have no function and are not counted.
UNCOUNTED_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
FLAVOURS = [("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")]
FLAVOUR_PATTERN = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Flip-flops and clock gates are also counted apart, since their threshold
# sets the clock-to-output and setup time of every stage.
SEQUENTIAL_KINDS = [("flip-flops", re.compile(r"^(SDF|DFF)")), ("clock gates", re.compile(r"^ICG"))]


class CannotRun(Exception):
    pass


def read_lef(path, masters):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        if not kind or not size:
            raise CannotRun(f"{path}: macro {name} has no CLASS or SIZE")
        masters[name] = (kind.group(1), float(size.group(1)) * float(size.group(2)))


# Components section of a DEF: one component a line, as the layout tool
# writes it. Any other line inside the section stops the count.
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(\+.*)?;\s*$")


def read_components(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    declared = None
    components = []
    with handle:
        for number, line in enumerate(handle, 1):
            if declared is None:
                header = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if header:
                    declared = int(header.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line)
            if not match:
                raise CannotRun(f"{path}:{number}: unparsed line in COMPONENTS: {line.strip()}")
            components.append(match.group(2))
        else:
            raise CannotRun(f"{path}: no complete COMPONENTS section")
    if len(components) != declared:
        raise CannotRun(f"{path}: COMPONENTS declares {declared} and lists {len(components)}")
    return components


def count(components, masters):
    cells = {tag: 0 for tag, _ in FLAVOURS}
    area = {tag: 0.0 for tag, _ in FLAVOURS}
    sequential = {kind: {tag: 0 for tag, _ in FLAVOURS} for kind, _ in SEQUENTIAL_KINDS}
    uncounted = 0
    macros = 0
    for master in components:
        if master not in masters:
            raise CannotRun(f"master {master} is in no LEF given")
        kind, size = masters[master]
        if kind.startswith("BLOCK"):
            macros += 1
            continue
        if kind in UNCOUNTED_CLASSES:
            uncounted += 1
            continue
        flavour = FLAVOUR_PATTERN.search(master)
        if not flavour:
            raise CannotRun(f"master {master} has no threshold voltage in its name")
        cells[flavour.group(1)] += 1
        area[flavour.group(1)] += size
        for kind, pattern in SEQUENTIAL_KINDS:
            if pattern.match(master):
                sequential[kind][flavour.group(1)] += 1
    if not sum(cells.values()):
        raise CannotRun("the layout holds no standard cell")
    return cells, area, sequential, uncounted, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=35.0)
    parser.add_argument("--report")
    options = parser.parse_args()

    try:
        masters = {}
        for path in options.lef:
            read_lef(path, masters)
        cells, area, sequential, uncounted, macros = count(read_components(options.layout), masters)
    except CannotRun as error:
        print(f"vt_mix: {error}", file=sys.stderr)
        return CANNOT_RUN

    total_cells = sum(cells.values())
    total_area = sum(area.values())
    share = 100.0 * cells["SL"] / total_cells
    lines = [f"threshold voltage mix of {options.layout}",
             "",
             f"{'flavour':<8} {'cells':>8} {'share':>7} {'area um2':>10} {'share':>7}"]
    for tag, name in FLAVOURS:
        lines.append(f"{name:<8} {cells[tag]:>8} {100.0 * cells[tag] / total_cells:>6.1f}% "
                     f"{area[tag]:>10.1f} {100.0 * area[tag] / total_area:>6.1f}%")
    lines.append(f"{'total':<8} {total_cells:>8} {'':>7} {total_area:>10.1f}")
    lines.append("")
    lines.append(f"{'':<12} " + " ".join(f"{name:>8}" for _, name in FLAVOURS) + f" {'total':>8}")
    for kind, _ in SEQUENTIAL_KINDS:
        counts = sequential[kind]
        lines.append(f"{kind:<12} " + " ".join(f"{counts[tag]:>8}" for tag, _ in FLAVOURS)
                     + f" {sum(counts.values()):>8}")
    lines.append("")
    lines.append(f"not counted: {uncounted} fill, decap and tap cells, {macros} macros")
    verdict = "met" if share <= options.limit else "missed"
    lines.append(f"SLVT share {share:.1f} % of cells, limit {options.limit:g} %: {verdict}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text)
    return 0 if verdict == "met" else OVER_LIMIT


if __name__ == "__main__":
    sys.exit(main())
