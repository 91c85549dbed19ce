# ----------------------------------------------------------------------------
# gds_masks.py : masks that differ between two GDS files
# ----------------------------------------------------------------------------
# Runs in a Python that has the klayout package (PYTHON_EXE). Each layer of
# either file is compared by XOR over the whole die; a file that cannot be
# read, or holds no shape, stops the script with status 2. Given the masks
# that may change, a difference on any other layer fails it with status 1.
import argparse
import sys

import klayout.db as db

MASKS = {(19, 0): "M1", (20, 0): "M2", (30, 0): "M3", (40, 0): "M4", (50, 0): "M5",
         (60, 0): "M6", (70, 0): "M7", (80, 0): "M8", (90, 0): "M9",
         (21, 0): "V1", (25, 0): "V2", (35, 0): "V3", (45, 0): "V4", (55, 0): "V5",
         (65, 0): "V6", (75, 0): "V7", (85, 0): "V8"}

FAILED = 1
CANNOT_RUN = 2


# Layer key of a mask name or of layer/datatype
def layer_key(name):
    for key, mask in MASKS.items():
        if mask == name:
            return key
    numbers = name.split("/")
    if len(numbers) == 2 and all(number.isdigit() for number in numbers):
        return (int(numbers[0]), int(numbers[1]))
    return None


def main():
    parser = argparse.ArgumentParser(description="layer by layer XOR of two GDS files")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", required=True)
    parser.add_argument("--allowed", nargs="+", metavar="LAYER",
                        help="masks that may change, by name or layer/datatype; any other that does fails")
    arguments = parser.parse_args()

    allowed = set()
    for name in arguments.allowed or []:
        if layer_key(name) is None:
            print(f"gds_masks: unknown layer {name} in --allowed", file=sys.stderr)
            return CANNOT_RUN
        allowed.add(layer_key(name))

    layouts = []
    for path in (arguments.base, arguments.eco):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"gds_masks: cannot read {path}: {error}", file=sys.stderr)
            return CANNOT_RUN
        if layout.top_cell() is None:
            print(f"gds_masks: {path} has no top cell", file=sys.stderr)
            return CANNOT_RUN
        layouts.append(layout)
    base, eco = layouts

    store = db.DeepShapeStore()
    store.threads = arguments.threads
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    if not keys or base.top_cell().bbox().empty():
        print(f"gds_masks: {arguments.base} holds no shape", file=sys.stderr)
        return CANNOT_RUN
    lines = [f"masks of {arguments.eco} against {arguments.base}", "",
             f"{'layer':<8}{'base':>11}{'ECO':>11}{'XOR':>7}  area of the difference (um)"]
    changed = []
    held = []
    for key in keys:
        regions = []
        for layout in layouts:
            index = layout.find_layer(*key)
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store)
                           if index is not None else db.Region())
        difference = (regions[0] ^ regions[1]).merged()
        name = MASKS.get(key, f"{key[0]}/{key[1]}")
        line = f"{name:<8}{regions[0].count():>11}{regions[1].count():>11}{difference.count():>7}"
        if difference.count():
            box = difference.bbox()
            scale = base.dbu
            line += f"  ({box.left * scale:.3f} {box.bottom * scale:.3f}) ({box.right * scale:.3f} {box.top * scale:.3f})"
            changed.append(name)
            if arguments.allowed and key not in allowed:
                held.append(name)
        lines.append(line)
    lines += ["", f"masks changed: {' '.join(changed) if changed else 'none'}"]
    if arguments.allowed:
        lines.append(f"held masks changed: {' '.join(held) if held else 'none'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(arguments.report, "w") as stream:
        stream.write(text)
    if held:
        print(f"gds_masks: held masks changed: {' '.join(held)}", file=sys.stderr)
        return FAILED
    return 0


if __name__ == "__main__":
    sys.exit(main())
