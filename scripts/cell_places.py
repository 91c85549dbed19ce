#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_places.py : places of named cells in a DEF
# ----------------------------------------------------------------------------
"""Prints the master and place of every component whose name matches one of
the patterns (shell style, without the DEF's escapes). A pattern that
matches nothing fails with status 1, a DEF that cannot be read with 2."""
import argparse
import fnmatch
import re
import sys

COMPONENT = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")


def main():
    parser = argparse.ArgumentParser(description="places of named cells in a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("patterns", nargs="+")
    arguments = parser.parse_args()
    try:
        text = open(arguments.def_file).read()
    except OSError as error:
        print(f"cell_places: cannot read {arguments.def_file}: {error.strerror}", file=sys.stderr)
        return 2
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        print(f"cell_places: {arguments.def_file} lacks its UNITS or COMPONENTS section", file=sys.stderr)
        return 2
    scale = float(units.group(1))
    places = []
    for item in " ".join(section.group(1).split()).split(" ;"):
        match = COMPONENT.match(item.strip())
        if match:
            places.append((match.group(1).replace("\\", ""), match.group(2),
                           int(match.group(3)) / scale, int(match.group(4)) / scale, match.group(5)))
        elif item.strip():
            print(f"cell_places: unparsed component: {item.strip()[:80]}", file=sys.stderr)
            return 2
    missing = 0
    print(f"{'cell':<48}{'master':<24}{'x (um)':>9}{'y (um)':>9}")
    for pattern in arguments.patterns:
        found = [place for place in places if fnmatch.fnmatchcase(place[0], pattern)]
        if not found:
            print(f"{pattern:<48}no cell")
            missing += 1
        for name, master, x, y, _ in found:
            print(f"{name:<48}{master:<24}{x:>9.2f}{y:>9.2f}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
