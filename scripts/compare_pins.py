#!/usr/bin/env python3
"""Compares the die and every pin of a layout with those of a reference
layout, from their DEFs: each pin's net, direction, use, layers, shapes,
place and orientation must be the same, its net's name and placement status
aside, and so must the die. A difference
ends with status 1, a file that cannot be read with status 2."""
import argparse
import re
import sys

DIFFERENT = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;\s*\n(.*?)^END PINS", text, re.M | re.S)
    if not die or not units or not section:
        raise CannotRun(f"{path}: no DIEAREA, UNITS or complete PINS section")
    pins = {}
    for entry in re.split(r"^\s*-\s+", section.group(2), flags=re.M)[1:]:
        entry = " ".join(entry.split())
        name = entry.split()[0]
        # Buffering renames a port's net, and the placement status is no
        # part of a pin's shape or place.
        entry = re.sub(r" \+ NET \S+", "", entry)
        entry = re.sub(r"\b(FIXED|PLACED|FIRM|COVER)\b", "AT", entry)
        if not entry.endswith(";"):
            raise CannotRun(f"{path}: pin {name} does not end with ';'")
        pins[name] = entry
    if len(pins) != int(section.group(1)):
        raise CannotRun(f"{path}: PINS declares {section.group(1)} and lists {len(pins)}")
    return " ".join(die.group(1).split()), units.group(1), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="DEF of the reference layout")
    parser.add_argument("--layout", required=True, help="DEF of the layout to check")
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        ref_die, ref_units, ref_pins = read_def(args.reference)
        die, units, pins = read_def(args.layout)
    except CannotRun as error:
        print(f"compare_pins: {error}", file=sys.stderr)
        return CANNOT_RUN

    faults = []
    if units != ref_units:
        faults.append(f"units {units} against {ref_units}")
    if die != ref_die:
        faults.append(f"die {die} against {ref_die}")
    for name in sorted(set(ref_pins) - set(pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(ref_pins)):
        faults.append(f"pin {name} is not in the reference")
    for name in sorted(set(pins) & set(ref_pins)):
        if pins[name] != ref_pins[name]:
            faults.append(f"pin {name} differs: {pins[name]} against {ref_pins[name]}")

    lines = [f"pins and die of {args.layout} against {args.reference}",
             f"{len(pins)} pins, {len(ref_pins)} in the reference, die {die}"]
    lines += faults[:20]
    if len(faults) > 20:
        lines.append(f"and {len(faults) - 20} more differences")
    lines.append(f"PINS {'FAIL' if faults else 'PASS'}: {len(faults)} differences")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return DIFFERENT if faults else 0


if __name__ == "__main__":
    sys.exit(main())
