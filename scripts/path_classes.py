#!/usr/bin/env python3
"""Failing endpoints, worst slack and TNS by path class, from the endpoint
list that retime_paths.tcl writes. Each class also names the threshold
flavour of the launching and capturing cells on its worst path."""
import argparse
import re
import sys

# Class rules in order; the first that matches takes the path.
PORT_GROUPS = [
    ("m_res_tready", "m_res_tready input"),
    ("s_det_", "s_det_ port"),
    ("s_map_", "s_map_ port"),
    ("m_res_", "m_res_ output"),
    ("s_axil_", "s_axil_ port"),
    ("scan_", "scan port"),
    ("rst_n", "reset input"),
    ("axil_rst_n", "reset input"),
]

ROWS = [
    "SRAM read to window select",
    "rotator product stages",
    "gate stages",
    "scorer accumulate",
    "reduction",
    "stall to SRAM and clock gate enables",
    "operand broadcast",
    "into SRAM pins",
    "s_det_ port input", "s_det_ port output",
    "s_map_ port input", "s_map_ port output",
    "m_res_tready input input",
    "m_res_ output output",
    "reset input input",
    "scan port input", "scan port output",
    "s_axil_ port input", "s_axil_ port output",
    "axil_clk registers",
    "other lane logic",
    "ingress",
    "registers (clk)",
    "other",
]


def port_class(name, direction):
    for prefix, label in PORT_GROUPS:
        if name.startswith(prefix):
            return f"{label} {direction}"
    raise ValueError(f"port {name} matches no interface")


def classify(row):
    start, end = row["start"], row["end"]
    smaster, emaster = row["start_master"], row["end_master"]
    if smaster == "port":
        return port_class(start, "input")
    if emaster == "port":
        return port_class(end, "output")
    if "axil_clk" in (row["start_clock"], row["end_clock"]):
        return "axil_clk registers"
    if smaster.startswith("fakeram"):
        return "SRAM read to window select"
    if start.startswith("stall."):
        return "stall to SRAM and clock gate enables"
    if start.startswith("ingress.det_") and re.match(r"lanes.*\.operand_", end):
        return "operand broadcast"
    if emaster.startswith("fakeram"):
        return "into SRAM pins"
    if re.search(r"\.rotator_[xy]\.|\.product_|\.rotated_", end):
        return "rotator product stages"
    if end.startswith("gate."):
        return "gate stages"
    if ".scorer." in end:
        return "scorer accumulate"
    if end.startswith("reduce."):
        return "reduction"
    if end.startswith("lanes"):
        return "other lane logic"
    if end.startswith("ingress."):
        return "ingress"
    if end.startswith("registers."):
        return "registers (clk)"
    return "other"


def flavour(master):
    if master == "port":
        return "port"
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if match:
        return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)]
    if master.startswith("fakeram"):
        return "SRAM"
    raise ValueError(f"unknown master {master}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="endpoint list of retime_paths.tcl")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    try:
        with open(args.paths) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            expected = ["slack", "start_clock", "end_clock", "start", "end", "start_master", "end_master", "arrival"]
            if header != expected:
                sys.exit(f"path_classes: {args.paths} has the header {header}, not {expected}")
            rows = []
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(expected):
                    sys.exit(f"path_classes: line {number} of {args.paths} cannot be read: {line.strip()}")
                row = dict(zip(expected, fields))
                row["slack"] = float(row["slack"])
                rows.append(row)
    except OSError as error:
        sys.exit(f"path_classes: {error}")
    if not rows:
        sys.exit(f"path_classes: {args.paths} holds no endpoint")

    classes = {}
    for row in rows:
        label = classify(row)
        entry = classes.setdefault(label, {"fail": 0, "tns": 0.0, "worst": None, "listed": 0})
        entry["listed"] += 1
        if row["slack"] < 0:
            entry["fail"] += 1
            entry["tns"] += row["slack"]
        if entry["worst"] is None or row["slack"] < entry["worst"]["slack"]:
            entry["worst"] = row

    if args.title:
        print(args.title)
    print(f"{'class':40s} {'listed':>6s} {'fail':>5s} {'worst':>8s} {'TNS':>9s}  {'launch':6s} {'capture':7s}  worst path")
    total_fail, total_tns = 0, 0.0
    for label in ROWS + sorted(set(classes) - set(ROWS)):
        if label not in classes:
            continue
        entry = classes[label]
        worst = entry["worst"]
        total_fail += entry["fail"]
        total_tns += entry["tns"]
        print(f"{label:40s} {entry['listed']:6d} {entry['fail']:5d} {worst['slack']:8.1f} {entry['tns']:9.1f}  "
              f"{flavour(worst['start_master']):6s} {flavour(worst['end_master']):7s}  {worst['start']} -> {worst['end']}")
    print(f"{'all':40s} {len(rows):6d} {total_fail:5d} {min(r['slack'] for r in rows):8.1f} {total_tns:9.1f}")


if __name__ == "__main__":
    main()
