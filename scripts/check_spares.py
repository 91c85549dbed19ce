#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py : spare cell groups of a placed layout
# ----------------------------------------------------------------------------
"""Lists the spare cells of a layout by kind and region, measures the largest
distance from a placed cell to a spare group, and checks that no spare
drives or reads functional logic and that no spare flop is in a scan
chain. A failed check ends with status 1, an input that cannot be read with
status 2."""
import argparse
import math
import re
import sys
from collections import defaultdict

FAILED = 1
CANNOT_RUN = 2

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------
KINDS = {
    "flop":  "SDFHx1",
    "inv0":  "INVx1",
    "inv1":  "INVx1",
    "inv2":  "INVx2",
    "buf":   "BUFx2",
    "nand":  "NAND2x1",
    "nor":   "NOR2x1",
    "aoi":   "AOI22x1",
    "oai":   "OAI22x1",
    "xnor":  "XNOR2x1",
    "tiehi": "TIEHIx1",
    "tielo": "TIELOx1",
}
TIE_OUTPUT   = "L"
CLOCK_PIN    = "CLK"
CLOCK_PORT   = "clk"
MACRO_MASTER = "fakeram_256x128"
SPARE_NAME   = re.compile(r"^spare_(\d+)_(\w+)$")
NOT_PLACED   = ("fill", "FILLER", "DECAP", "TAPCELL")

COMPONENT = re.compile(r"^- (\S+) (\S+)(.*)$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def sections(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    found = {}
    for name in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise CannotRun(f"{path} has no {name} section")
        found[name] = (int(match.group(1)), match.group(2))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CannotRun(f"{path} has no UNITS line")
    return found, int(units.group(1))


def statements(body):
    """Statements of a DEF section, each from '-' to ';'."""
    text = " ".join(body.split())
    for item in text.split(" ;"):
        item = item.strip()
        if item:
            if not item.startswith("- "):
                raise CannotRun(f"unparsed DEF statement: {item[:80]}")
            yield item


def read_lef_sizes(paths):
    sizes, outputs = {}, defaultdict(set)
    for path in paths:
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error}")
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"PIN (\S+)\n(.*?)END \1", macro.group(2), re.S):
                if re.search(r"DIRECTION OUTPUT", pin.group(2)):
                    outputs[macro.group(1)].add(pin.group(1))
    if not sizes:
        raise CannotRun("no cell sizes in the LEF files")
    return sizes, outputs


def read_layout(path, sizes):
    found, units = sections(path)
    count, body = found["COMPONENTS"]
    cells = {}
    for item in statements(body):
        match = COMPONENT.match(item)
        if not match:
            raise CannotRun(f"unparsed component: {item[:80]}")
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        if master not in sizes:
            raise CannotRun(f"no LEF size for {master}")
        place = PLACEMENT.search(rest)
        if not place:
            raise CannotRun(f"component {name} is not placed")
        width, height = sizes[master]
        x, y, orient = int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = (master, x, y, x + width, y + height)
    if len(cells) != count:
        raise CannotRun(f"{path} declares {count} components and lists {len(cells)}")

    count, body = found["NETS"]
    nets = {}
    listed = 0
    for item in statements(body):
        listed += 1
        head = item.split(" + ")[0]
        name = unescape(head.split()[1])
        nets[name] = [(unescape(inst), pin) for inst, pin in CONNECTION.findall(head)]
    if listed != count:
        raise CannotRun(f"{path} declares {count} nets and lists {listed}")
    return cells, nets


def read_chains(path):
    chains = {}
    try:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"^\s*(\d+)\s+(\w+)\s+(\d+)\s+[\d.]+\s*$", line)
                if match:
                    chains[int(match.group(1))] = int(match.group(3))
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if not chains:
        raise CannotRun(f"{path} lists no scan chain")
    return chains


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The front and back strips and, for each lane, its two pin channels and its
# share of the centre channel, as the density report has them.
def regions_of(cells):
    macros = {}
    for name, (master, x0, y0, x1, y1) in cells.items():
        if master == MACRO_MASTER:
            lane = re.search(r"lane\D*(\d+)", name)
            bank = re.search(r"(?:bank|sram|ram)\D*(\d+)", name)
            if not lane or not bank:
                raise CannotRun(f"macro {name} names no lane and bank")
            macros[int(lane.group(1)), int(bank.group(1))] = (x0, y0, x1, y1)
    if not macros:
        return [("core", (-1e9, -1e9, 1e9, 1e9))]
    west = min(box[0] for box in macros.values())
    east = max(box[2] for box in macros.values())
    regions = [("front", (-1e9, -1e9, west, 1e9))]
    for lane in sorted({lane for lane, _ in macros}):
        b0, b1, b2, b3 = (macros[lane, bank] for bank in range(4))
        regions.append((f"lane{lane}_bottom", (b0[2], -1e9, b1[0], b0[3])))
        regions.append((f"lane{lane}_centre", (b0[0], b0[3], b1[2], b2[1])))
        regions.append((f"lane{lane}_top", (b2[2], b2[1], b3[0], 1e9)))
    regions.append(("back", (east, -1e9, 1e9, 1e9)))
    return regions


def region_at(regions, x, y):
    for name, (x0, y0, x1, y1) in regions:
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return "elsewhere"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def driver_of(net, nets, cells, outputs):
    for inst, pin in nets.get(net, []):
        if inst == "PIN":
            return ("PIN", pin)
        if pin in outputs[cells[inst][0]]:
            return (inst, pin)
    return None


def clock_reaches_port(net, nets, cells, outputs, pin_nets):
    """Walks a clock net up through buffers and inverters to a port."""
    for _ in range(64):
        driver = driver_of(net, nets, cells, outputs)
        if driver is None:
            return False
        inst, pin = driver
        if inst == "PIN":
            return pin == CLOCK_PORT
        master = cells[inst][0]
        if not re.match(r"^(BUF|INV|CKINV|HB)", master):
            return False
        inputs = [name for name, pins in pin_nets[inst].items() if name not in outputs[master]]
        if len(inputs) != 1:
            return False
        net = pin_nets[inst][inputs[0]]
    return False


def check(arguments):
    sizes, outputs = read_lef_sizes(arguments.lef)
    cells, nets = read_layout(arguments.layout, sizes)
    chains = read_chains(arguments.chains)
    regions = regions_of(cells)

    pin_nets = defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN":
                pin_nets[inst][pin] = net

    failures = []
    groups = defaultdict(dict)
    for name, (master, *_box) in cells.items():
        match = SPARE_NAME.match(name)
        if match:
            groups[int(match.group(1))][match.group(2)] = name
    if not groups:
        raise CannotRun(f"{arguments.layout} has no spare cell")

    # Group contents and kinds
    by_kind = defaultdict(lambda: defaultdict(int))
    centres = []
    for group, members in sorted(groups.items()):
        if set(members) != set(KINDS):
            failures.append(f"group {group} holds {sorted(members)}")
        xs, ys = [], []
        for kind, name in members.items():
            master, x0, y0, x1, y1 = cells[name]
            if kind in KINDS and not master.startswith(KINDS[kind] + "_"):
                failures.append(f"{name} is a {master}, not a {KINDS[kind]}")
            xs.append((x0 + x1) / 2)
            ys.append((y0 + y1) / 2)
        centre = (sum(xs) / len(xs), sum(ys) / len(ys))
        centres.append(centre)
        region = region_at(regions, *centre)
        for kind in members:
            by_kind[region][kind.rstrip("0123456789")] += 1

    # Spares that a metal ECO took, which read and drive functional nets
    taken = set()
    if arguments.taken:
        try:
            taken = {line.split()[0] for line in open(arguments.taken) if line.strip()}
        except OSError as error:
            raise CannotRun(f"cannot read {arguments.taken}: {error.strerror}")
        spares = {name for members in groups.values() for name in members.values()}
        for name in sorted(taken - spares):
            failures.append(f"{name} is listed as taken and is no spare cell")
        for name in sorted(taken & spares):
            master = cells[name][0]
            driven = [net for pin, net in pin_nets[name].items() if pin in outputs[master]]
            if not driven or not any(inst != name for net in driven for inst, _ in nets[net]):
                failures.append(f"{name} is listed as taken and drives nothing")

    # Connections
    spare_flops = []
    for group, members in sorted(groups.items()):
        tie = members.get("tielo")
        tie_net = pin_nets[tie].get(TIE_OUTPUT) if tie else None
        if tie_net is None:
            failures.append(f"group {group} has no tie-low net")
        for kind, name in members.items():
            master = cells[name][0]
            if name in taken:
                continue
            for pin, net in pin_nets[name].items():
                if pin in outputs[master]:
                    if kind == "tielo" and pin == TIE_OUTPUT:
                        strangers = [inst for inst, _ in nets[net] if not inst.startswith(f"spare_{group}_")]
                        if strangers:
                            failures.append(f"{name}/{pin} drives functional logic ({strangers[0]})")
                    else:
                        failures.append(f"{name}/{pin} drives net {net}")
                elif kind == "flop" and pin == CLOCK_PIN:
                    if not clock_reaches_port(net, nets, cells, outputs, pin_nets):
                        failures.append(f"{name}/{pin} is on {net}, which is not a {CLOCK_PORT} tree net")
                elif net != tie_net:
                    failures.append(f"{name}/{pin} reads {net}, not its group's tie-low net")
            if kind == "flop":
                spare_flops.append(name)
                for pin in ("D", "SI", "SE", CLOCK_PIN):
                    if pin not in pin_nets[name]:
                        failures.append(f"{name}/{pin} is left open")

    # Scan: every scan flop but the spares is in a chain
    scan_flops = sum(1 for master, *_ in cells.values() if master.startswith("SDFH"))
    chained = sum(chains.values())
    if scan_flops - len(spare_flops) != chained:
        failures.append(f"{scan_flops} scan flops, {len(spare_flops)} spare, but {chained} in the chains")

    # Distance from every placed cell to its nearest group
    cell_size = max(1.0, arguments.max_distance)
    buckets = defaultdict(list)
    for centre in centres:
        buckets[int(centre[0] // cell_size), int(centre[1] // cell_size)].append(centre)
    worst, worst_cell, measured = 0.0, None, 0
    for name, (master, x0, y0, x1, y1) in cells.items():
        if master == MACRO_MASTER or SPARE_NAME.match(name) or any(tag in master for tag in NOT_PLACED):
            continue
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        bx, by = int(x // cell_size), int(y // cell_size)
        best = math.inf
        for reach in range(1, 100):
            for i in range(bx - reach, bx + reach + 1):
                for j in range(by - reach, by + reach + 1):
                    for cx, cy in buckets.get((i, j), ()):
                        best = min(best, math.hypot(cx - x, cy - y))
            if best <= (reach) * cell_size:
                break
        measured += 1
        if best > worst:
            worst, worst_cell = best, name
    if worst > arguments.max_distance:
        failures.append(f"{worst_cell} lies {worst:.2f} um from the nearest spare group "
                        f"(at most {arguments.max_distance:.2f})")

    # Report
    kinds = sorted({kind.rstrip("0123456789") for kind in KINDS})
    lines = [f"spare cells of {arguments.layout}", "",
             f"{'region':<14}" + "".join(f"{kind:>7}" for kind in kinds) + f"{'groups':>8}"]
    for region, _ in regions + [("elsewhere", None)]:
        if region in by_kind:
            counts = by_kind[region]
            lines.append(f"{region:<14}" + "".join(f"{counts[kind]:>7}" for kind in kinds)
                         + f"{counts['tielo']:>8}")
    total_area = sum(sizes[cells[name][0]][0] * sizes[cells[name][0]][1]
                     for members in groups.values() for name in members.values())
    lines += ["",
              f"groups                  {len(groups):>8}",
              f"spare cells             {sum(len(m) for m in groups.values()):>8}",
              f"spare area (um2)        {total_area:>8.1f}",
              f"taken by a metal ECO    {len(taken):>8}",
              f"placed cells measured   {measured:>8}",
              f"largest distance (um)   {worst:>8.2f}  ({worst_cell})",
              "",
              "scan",
              f"scan flops              {scan_flops:>8}",
              f"in {len(chains)} chains            {chained:>8}",
              f"spare flops, unchained  {len(spare_flops):>8}"]
    lines += [f"  {name}" for name in spare_flops[:arguments.list_flops]]
    if len(spare_flops) > arguments.list_flops:
        lines.append(f"  ... and {len(spare_flops) - arguments.list_flops} more")
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures[:50]]
    lines.append("SPARES FAIL" if failures else "SPARES PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write(text)
    return FAILED if failures else 0


def main():
    parser = argparse.ArgumentParser(description="spare cell check of a placed layout")
    parser.add_argument("--layout", required=True, help="DEF of the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--chains", required=True, help="scan chain report of the stitch")
    parser.add_argument("--max-distance", type=float, default=10.5, help="um from a cell to a group")
    parser.add_argument("--list-flops", type=int, default=8)
    parser.add_argument("--taken", help="file of the spares that a metal ECO took, one a line")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except CannotRun as error:
        print(f"check_spares: {error}", file=sys.stderr)
        print("SPARES CANNOT RUN")
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
