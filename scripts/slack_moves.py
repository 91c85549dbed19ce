#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slack_moves.py : endpoint slacks of two layouts side by side
# ----------------------------------------------------------------------------
import argparse
import math
import sys

FAILED = 1
CANNOT_RUN = 2

COLUMNS = ["slack", "start_clock", "end_clock", "startpoint", "endpoint"]


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Endpoint lists
# ----------------------------------------------------------------------------
# Comment lines may come before the header, nowhere else.
def read_list(path):
    try:
        with open(path) as stream:
            lines = stream.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"{path} cannot be read: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    number = 0
    while number < len(lines) and lines[number].startswith("#"):
        number += 1
    if number == len(lines) or lines[number].split("\t") != COLUMNS:
        raise CannotRun(f"{path} has no header {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[number + 1:], number + 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not all(fields):
            raise CannotRun(f"{path} line {number} not read: {line!r}")
        try:
            slack = float(fields[0])
        except ValueError:
            raise CannotRun(f"{path} line {number} has the slack {fields[0]!r}")
        if not math.isfinite(slack):
            raise CannotRun(f"{path} line {number} has the slack {fields[0]!r}")
        row = dict(zip(COLUMNS, fields))
        row["slack"] = slack
        if row["endpoint"] in rows:
            raise CannotRun(f"{path} line {number} repeats the endpoint {row['endpoint']}")
        rows[row["endpoint"]] = row
    if not rows:
        raise CannotRun(f"{path} lists no endpoint")
    return rows


def worst(rows):
    row = min(rows.values(), key=lambda item: item["slack"])
    return f"{row['slack']:+.2f} ps at {row['endpoint']}"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def compare(before, after, threshold):
    lines = []
    common = sorted(set(before) & set(after))
    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))
    negative = sorted((row for row in after.values() if row["slack"] < 0), key=lambda row: row["slack"])
    moved = sorted((name for name in common if abs(after[name]["slack"] - before[name]["slack"]) > threshold),
                   key=lambda name: (after[name]["slack"], name))

    summary = [("endpoints in both lists", len(common)), ("only in the before list", len(only_before)),
               ("only in the after list", len(only_after)), ("worst slack before", worst(before)),
               ("worst slack after", worst(after)), ("negative slacks after", len(negative)),
               (f"moved by more than {threshold:.2f} ps", len(moved))]
    lines.extend(f"{title:<30} {value}" for title, value in summary)
    for title, names in (("only in the before list", only_before), ("only in the after list", only_after)):
        if names:
            lines.append("")
            lines.append(title)
            lines.extend(f"  {name}" for name in names)
    if negative:
        lines.append("")
        lines.append("negative slacks after")
        lines.extend(f"  {row['slack']:+9.2f}  {row['endpoint']}" for row in negative)

    # Moves table
    lines.append("")
    if moved:
        lines.append(f"endpoints whose slack moved by more than {threshold:.2f} ps, by slack after (ps)")
        lines.append(f"  {'before':>9} {'after':>9} {'change':>9}  endpoint")
        for name in moved:
            old, new = before[name], after[name]
            line = f"  {old['slack']:+9.2f} {new['slack']:+9.2f} {new['slack'] - old['slack']:+9.2f}  {name}"
            if old["startpoint"] != new["startpoint"]:
                line += f"  start {old['startpoint']} -> {new['startpoint']}"
            lines.append(line)
    else:
        lines.append(f"no endpoint moved by more than {threshold:.2f} ps")
    failed = bool(only_before or only_after or negative)
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description="Endpoint slacks of two layouts side by side.")
    parser.add_argument("--before", required=True, help="endpoint list of the base layout")
    parser.add_argument("--after", required=True, help="endpoint list of the changed layout")
    parser.add_argument("--threshold", type=float, default=1.0, help="listed move, ps")
    parser.add_argument("--title", required=True)
    parser.add_argument("--report", help="copy of the printed report")
    args = parser.parse_args()

    head = [args.title, f"before {args.before}", f"after  {args.after}", ""]
    try:
        if not math.isfinite(args.threshold) or args.threshold < 0:
            raise CannotRun(f"threshold {args.threshold} ps")
        lines, failed = compare(read_list(args.before), read_list(args.after), args.threshold)
        status = FAILED if failed else 0
        lines += ["", f"SLACK MOVES {'FAIL' if failed else 'PASS'}"]
    except CannotRun as error:
        status = CANNOT_RUN
        lines = [f"slack_moves: cannot run: {error}", "SLACK MOVES FAIL"]

    text = "\n".join(head + lines) + "\n"
    print(text, end="")
    if args.report:
        try:
            with open(args.report, "w") as stream:
                stream.write(text)
        except OSError as error:
            print(f"slack_moves: cannot write {args.report}: {error.strerror}", file=sys.stderr)
            return CANNOT_RUN
    return status


if __name__ == "__main__":
    sys.exit(main())
