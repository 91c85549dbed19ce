#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_route.py : router violations and corner slack of the routed block
# ----------------------------------------------------------------------------
"""Fails on a router violation or a negative slack that signoff/pending does
not list, and on any report that is missing or cannot be read."""

import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
build = Path(sys.argv[1] if len(sys.argv) > 1 else "build/rmm")
route_logs = [build / "logs" / "5_route.log", build / "logs" / "5_2_eco.log"]
corners = build / "reports" / "5_2_eco_corners.rpt"
pending = Path("signoff/pending")

listed = set()
if pending.exists():
    for line in pending.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            listed.add(line.split()[0])

failures = []

# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------
for route_log in route_logs:
    counts = re.findall(r"^router violations\s+(\d+)\s*$", route_log.read_text(), re.M) if route_log.exists() else []
    if not counts:
        failures.append(f"no 'router violations' line in {route_log}")
    elif int(counts[-1]) and "rmm:routing" not in listed:
        failures.append(f"{counts[-1]} router violations in {route_log.name}")
    else:
        print(f"router violations  {counts[-1]} in {route_log.name}")

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------
rows = []
if corners.exists():
    for line in corners.read_text().splitlines()[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 7:
            failures.append(f"unparsed line in {corners}: {line}")
            continue
        rows.append(fields)
if not {row[0] for row in rows} >= {"slow", "fast"}:
    failures.append(f"slow and fast corners missing from {corners}")
for corner, setup, _, _, hold, _, _ in rows:
    print(f"{corner:<6} setup {float(setup):8.1f} ps  hold {float(hold):8.1f} ps")
    for kind, value in (("setup", setup), ("hold", hold)):
        if float(value) < 0 and "rmm:slack" not in listed:
            failures.append(f"{kind} slack {value} ps at the {corner} corner")

for failure in failures:
    print(f"FAIL {failure}")
print("ROUTE CHECK " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
