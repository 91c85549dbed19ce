# ----------------------------------------------------------------------------
# write_streams.py : GDS streams of the mask compare cases
# ----------------------------------------------------------------------------
# Runs in a Python that has the klayout package (PYTHON_EXE).
import argparse
import os
import sys

import klayout.db as db

DATABASE_UNIT = 0.001


def main():
    parser = argparse.ArgumentParser(description="GDS streams drawn from a list of boxes")
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--output", required=True, help="folder for NAME.gds")
    arguments = parser.parse_args()

    boxes = []
    try:
        lines = open(arguments.shapes).read().splitlines()
    except OSError as error:
        print(f"write_streams: cannot read {arguments.shapes}: {error.strerror}", file=sys.stderr)
        return 2
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            if len(words) != 6:
                raise ValueError
            layer = tuple(int(part) for part in words[1].split("/"))
            corners = [round(float(word) / DATABASE_UNIT) for word in words[2:]]
            if len(layer) != 2:
                raise ValueError
        except ValueError:
            print(f"write_streams: {arguments.shapes}:{number}: line not read: {line.strip()}", file=sys.stderr)
            return 2
        boxes.append((words[0].split(","), layer, db.Box(*corners)))

    names = sorted({name for streams, _, _ in boxes for name in streams} - {"all"})
    if not names:
        print(f"write_streams: {arguments.shapes} names no stream", file=sys.stderr)
        return 2
    for name in names:
        layout = db.Layout()
        layout.dbu = DATABASE_UNIT
        top = layout.create_cell("rmm")
        for streams, key, box in boxes:
            if "all" in streams or name in streams:
                top.shapes(layout.layer(*key)).insert(box)
        layout.write(os.path.join(arguments.output, f"{name}.gds"))
    print(f"write_streams: {' '.join(names)} in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
