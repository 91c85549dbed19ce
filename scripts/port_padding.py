#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_padding.py : setup and hold trade on the stream inputs
# ----------------------------------------------------------------------------
"""Joins the setup list at SS and the hold list at FF of port_padding.tcl by
endpoint and works out, for each stream, what the padding costs: the hold
margin at FF beyond a target, the padding's SS to FF delay ratio, the setup
that trimming the padding to the target would give back, and what the rest
would give back in cells of a lower ratio."""
import argparse
import sys

COLUMNS = ["endpoint", "port", "slack", "launch_clock", "capture_clock", "padding", "padding_cells",
           "padding_masters", "port_buffer", "cells", "wire"]


def read_list(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"port_padding: cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"port_padding: {path} has the header {header}, not {COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"port_padding: {path} line {number} has {len(fields)} fields")
            row = dict(zip(COLUMNS, fields))
            try:
                for key in ("slack", "launch_clock", "capture_clock", "padding", "port_buffer", "cells", "wire"):
                    row[key] = float(row[key])
                row["padding_cells"] = int(row["padding_cells"])
            except ValueError:
                sys.exit(f"port_padding: {path} line {number} holds a field that is not a number")
            old = rows.get(row["endpoint"])
            if old is None or row["slack"] < old["slack"]:
                rows[row["endpoint"]] = row
    if not rows:
        sys.exit(f"port_padding: {path} lists no endpoints")
    return rows


# Data paths end at a register through buffers and padding alone; logic
# paths pass other cells.
NAMES = ["s_map data", "s_map logic", "s_det data", "s_det logic", "m_res_tready data", "m_res_tready logic",
         "other data", "other logic"]


def stream(port):
    for prefix in ("s_map_", "s_det_", "m_res_tready"):
        if port.startswith(prefix):
            return prefix.rstrip("_")
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="setup list at SS")
    parser.add_argument("--hold", required=True, help="hold list at FF")
    parser.add_argument("--margin", type=float, default=5.0, help="hold margin kept at FF, ps")
    parser.add_argument("--low-ratio", type=float, required=True,
                        help="SS to FF delay ratio of the low-ratio padding cells, derates included")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    setup = read_list(args.setup)
    hold = read_list(args.hold)
    missing = sorted(set(setup) ^ set(hold))
    if missing:
        sys.exit(f"port_padding: {len(missing)} endpoints are in one list only, such as {missing[0]}")

    classes = {}
    for endpoint, late in setup.items():
        early = hold[endpoint]
        ratio = late["padding"] / early["padding"] if early["padding"] > 0 else None
        excess = max(0.0, min(early["slack"] - args.margin, early["padding"]))
        trimmed = late["slack"] + (excess * ratio if ratio else 0.0)
        rest = early["padding"] - excess
        low = trimmed + (rest * (ratio - args.low_ratio) if ratio and ratio > args.low_ratio else 0.0)
        kind = "data" if late["cells"] == 0.0 else "logic"
        entry = classes.setdefault(f"{stream(late['port'])} {kind}", [])
        entry.append((endpoint, late, early, ratio, excess, trimmed, low))

    if args.title:
        print(args.title)
    print(f"hold margin kept at FF {args.margin:.1f} ps, low-ratio padding at {args.low_ratio:.2f}")
    print(f"{'paths':<18} {'ends':>5} {'fail':>5} {'setup SS':>9} {'hold FF':>8} {'pad SS':>7} {'pad FF':>7} "
          f"{'ratio':>6} {'clock SS':>9} {'clock FF':>9} {'trimmed':>8} {'low':>8}")
    for name in NAMES:
        if name not in classes:
            continue
        rows = classes[name]
        worst = min(rows, key=lambda item: item[1]["slack"])
        endpoint, late, early, ratio, excess, trimmed, low = worst
        failing = sum(1 for item in rows if item[1]["slack"] < 0)
        print(f"{name:<18} {len(rows):>5} {failing:>5} {late['slack']:>+9.1f} {early['slack']:>+8.1f} "
              f"{late['padding']:>7.1f} {early['padding']:>7.1f} {(ratio or 0.0):>6.2f} "
              f"{late['capture_clock'] - late['launch_clock']:>+9.1f} {early['capture_clock'] - early['launch_clock']:>+9.1f} "
              f"{min(item[5] for item in rows):>+8.1f} {min(item[6] for item in rows):>+8.1f}")
    print()
    print("worst endpoint of each stream")
    for name in NAMES:
        if name in classes:
            endpoint, late, early, *_ = min(classes[name], key=lambda item: item[1]["slack"])
            print(f"  {name:<18} {late['port']} -> {endpoint}: padding {late['padding_cells']} cells "
                  f"({late['padding_masters']}), port buffer {late['port_buffer']:.1f} / {early['port_buffer']:.1f} ps, "
                  f"wire {late['wire']:.1f} / {early['wire']:.1f} ps, other cells {late['cells']:.1f} / {early['cells']:.1f} ps")
    print()
    print("columns: worst setup slack at SS and the same endpoint's hold slack at FF; its padding at SS and FF and")
    print("their ratio; the capture register's clock against the budget's reference at SS (setup) and FF (hold);")
    print("the worst setup slack once each endpoint's padding is trimmed to the hold margin, and once the rest is")
    print("in cells of the low ratio. Estimates that take delays as additive; cells come in steps of 8 to 17 ps at FF.")


if __name__ == "__main__":
    main()
