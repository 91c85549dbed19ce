#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_chain.py : netlist copy with a swapped or cut scan chain
# ----------------------------------------------------------------------------
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)\s*\)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    with open(path) as stream:
        lines = stream.readlines()
    instances = {}
    loads = {}
    current = None
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            current = {"cell": match.group(1), "name": match.group(2), "pins": {}, "lines": {}}
            instances[current["name"]] = current
        if current is None:
            continue
        for pin, net in PIN.findall(line):
            current["pins"][pin] = net
            current["lines"][pin] = number
            loads.setdefault(net, []).append((current, pin))
        if line.rstrip().endswith(");"):
            current = None
    return lines, instances, loads


# Follows a net through buffers and inverters to the scan inputs that it
# reaches. Repair splits some chain nets into inverter pairs. Scan inputs
# are read by nothing but the chain, so at most one is expected.
def next_scan_inputs(net, loads):
    found = []
    pending = [net]
    while pending:
        for instance, pin in loads.get(pending.pop(), []):
            if instance["cell"].startswith("SDFH") and pin == "SI":
                found.append(instance)
            elif PASS_THROUGH.match(instance["cell"]) and pin == "A":
                pending.append(instance["pins"]["Y"])
    return found


def trace_chain(chain, loads):
    flops = []
    net = f"scan_in[{chain}]"
    while True:
        found = next_scan_inputs(net, loads)
        if not found:
            return flops
        if len(found) > 1:
            raise ValueError(f"chain {chain} forks after {len(flops)} flops")
        flops.append(found[0])
        net = found[0]["pins"]["QN"]


def set_scan_input(lines, flop, net):
    number = flop["lines"]["SI"]
    lines[number] = re.sub(r"\.SI\(\s*(\\\S+|[^)\s]+)\s*\)", lambda _: f".SI({net} )", lines[number])


# ----------------------------------------------------------------------------
# Mutation
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="netlist copy with a broken scan chain")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=400, help="flop counted from scan_in, from 1")
    parser.add_argument("--mode", choices=("swap", "cut"), default="swap")
    arguments = parser.parse_args()

    lines, instances, loads = read_netlist(arguments.netlist)
    flops = trace_chain(arguments.chain, loads)
    if arguments.position < 1 or arguments.position >= len(flops):
        print(f"break_chain: chain {arguments.chain} has {len(flops)} flops", file=sys.stderr)
        return 1
    first = flops[arguments.position - 1]
    second = flops[arguments.position]

    # Swapping the scan inputs of two neighbours feeds the first flop from
    # its own output and leaves it out of the chain.
    if arguments.mode == "swap":
        first_net = first["pins"]["SI"]
        second_net = second["pins"]["SI"]
        set_scan_input(lines, first, second_net)
        set_scan_input(lines, second, first_net)
        print(f"break_chain: chain {arguments.chain} of {len(flops)} flops, scan inputs of flops "
              f"{arguments.position} ({first['name']}) and {arguments.position + 1} "
              f"({second['name']}) swapped")
    else:
        lines[first["lines"]["SI"]] = re.sub(r"\.SI\([^)]*\)", ".SI()", lines[first["lines"]["SI"]])
        print(f"break_chain: chain {arguments.chain} of {len(flops)} flops, scan input of flop "
              f"{arguments.position} ({first['name']}) left open")

    with open(arguments.output, "w") as stream:
        stream.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
