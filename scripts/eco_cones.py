#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py : copy changed registers' input cones into a netlist
# ----------------------------------------------------------------------------
"""Writes the target netlist of a functional ECO.

The released final netlist is kept as it is, with its scan chains, clock
tree, clock gate copies and repair buffers. For each register input that the
change names, the input cone is taken from the resynthesized netlist back to
ports and register outputs, copied in under new names, and the input is moved
onto the copy. Clock gate copies of a named gate follow the gate. The layout
tool then keeps what still serves and reduces the copy to the cells that the
change needs.
"""

import argparse
import fnmatch
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REGISTER_PREFIXES = ("DFF", "SDF", "ICG", "fakeram")

IDENT = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(" + IDENT + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(" + IDENT + r"(?:\s*\[\d+\])?|\d+'b[01])\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name, buses=()):
    bit = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)\[\d+\]", name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) or (bit and bit.group(1) in buses):
        return name
    return "\\" + name + " "


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        body_start = self.text.index(";", self.text.index("module")) + 1
        body_end = self.text.rindex("endmodule")
        self.head = self.text[:body_start]
        self.tail = self.text[body_end:]
        self.statements = []
        self.cells = {}
        self.ports = set()
        self.driver = {}
        for statement in self._split(self.text[body_start:body_end]):
            self.statements.append(statement)
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self._read_port(statement)
                continue
            if words[0] in ("wire", "assign"):
                if words[0] == "assign":
                    raise SystemExit(f"{path}: assign statements are not read: {statement.strip()[:80]}")
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise SystemExit(f"{path}: statement not read: {statement.strip()[:120]}")
            master, name, body = match.group(1), clean(match.group(2)), match.group(3)
            pins = {}
            for pin, net in CONNECTION.findall(body):
                pins[pin] = re.sub(r"\s+", "", clean(net)) if not net.strip().startswith("\\") else clean(net)
            if not pins and not master.startswith(("TAPCELL", "FILLER")):
                raise SystemExit(f"{path}: instance {name} has no connections")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out")):
                    self.driver[net] = (name, pin)

    @staticmethod
    def _split(body):
        statement = []
        escaped_name = False
        for char in body:
            statement.append(char)
            if char == "\\":
                escaped_name = True
            elif escaped_name and char.isspace():
                escaped_name = False
            elif char == ";" and not escaped_name:
                yield "".join(statement[:-1])
                statement = []

    def _read_port(self, statement):
        words = statement.replace(",", " ").split()
        width = None
        for word in words[1:]:
            if word.startswith("["):
                high, low = (int(value) for value in word.strip("[]").split(":"))
                width = (high, low)
            elif word not in ("wire", "logic"):
                name = clean(word)
                if width:
                    for bit in range(min(width), max(width) + 1):
                        self.ports.add(f"{name}[{bit}]")
                else:
                    self.ports.add(name)


def is_register(master):
    return master.startswith(REGISTER_PREFIXES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="resynthesized netlist")
    parser.add_argument("--final", required=True, help="released final netlist")
    parser.add_argument("--pins", required=True, nargs="+", help="INSTANCE/PIN patterns of changed inputs")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    synth = Netlist(args.synth)
    final = Netlist(args.final)

    # Changed inputs, by pattern on the resynthesized netlist
    targets = []
    for pattern in args.pins:
        instance_pattern, pin = pattern.rsplit("/", 1)
        found = [name for name, (master, pins) in synth.cells.items()
                 if fnmatch.fnmatchcase(name, instance_pattern) and pin in pins and is_register(master)]
        if not found:
            raise SystemExit(f"no register input of the resynthesized netlist matches {pattern}")
        targets.extend((name, pin) for name in sorted(found))

    # Boundary of the cones: ports and register outputs, found by name in
    # the released netlist
    def boundary_net(net):
        if net in synth.ports:
            if net not in final.ports:
                raise SystemExit(f"port {net} is missing from the released netlist")
            return net
        if re.fullmatch(r"\d+'b[01]", net):
            return net
        instance, pin = synth.driver[net]
        if instance not in final.cells or pin not in final.cells[instance][1]:
            raise SystemExit(f"register output {instance}/{pin} is missing from the released netlist")
        return final.cells[instance][1][pin]

    copied = {}
    net_names = {}
    counter = [0]

    def copy_net(net):
        if net in net_names:
            return net_names[net]
        if net in synth.ports or re.fullmatch(r"\d+'b[01]", net) or net not in synth.driver:
            if net not in synth.ports and not re.fullmatch(r"\d+'b[01]", net):
                raise SystemExit(f"net {net} of the resynthesized netlist has no driver")
            net_names[net] = boundary_net(net)
            return net_names[net]
        instance, pin = synth.driver[net]
        master, pins = synth.cells[instance]
        if is_register(master):
            net_names[net] = boundary_net(net)
            return net_names[net]
        counter[0] += 1
        number = counter[0]
        new_net = f"eco_net_{number}"
        net_names[net] = new_net
        new_pins = {}
        for cell_pin, cell_net in pins.items():
            new_pins[cell_pin] = new_net if cell_pin == pin else copy_net(cell_net)
        copied[f"eco_cell_{number}"] = (master, new_pins, instance)
        return new_net

    rewired = []
    for instance, pin in targets:
        new_net = copy_net(synth.cells[instance][1][pin])
        copies = [name for name in final.cells
                  if name == instance or (name.startswith(instance + "_copy_") and pin in final.cells[name][1])]
        if instance not in final.cells:
            raise SystemExit(f"register {instance} is missing from the released netlist")
        for name in copies:
            rewired.append((name, pin, final.cells[name][1][pin], new_net))

    # Target netlist: the released one with the inputs moved and the copies
    # added ahead of endmodule
    moves = {}
    for name, pin, old_net, new_net in rewired:
        moves.setdefault(name, {})[pin] = new_net

    buses = {port.split("[")[0] for port in final.ports if "[" in port}
    wires = sorted({net for _, pins, _ in copied.values() for net in pins.values() if net.startswith("eco_net_")})
    out = [final.head, "\n" + "".join(f" wire {net};\n" for net in wires)]
    for statement in final.statements:
        match = INSTANCE.match(statement)
        if match and clean(match.group(2)) in moves:
            master, name = match.group(1), clean(match.group(2))
            pins = dict(final.cells[name][1])
            pins.update(moves[name])
            statement = "\n " + master + " " + escaped(name) + " (" + \
                ",\n    ".join(f".{pin}({escaped(net, buses)})" for pin, net in pins.items()) + ")"
        out.append(statement + ";")
    for name, (master, pins, source) in copied.items():
        out.append(f" {master} {name} (" + ", ".join(f".{pin}({escaped(net, buses)})" for pin, net in pins.items()) + ");\n")
    out.append(final.tail)
    with open(args.output, "w") as handle:
        handle.write("".join(out))

    with open(args.report, "w") as handle:
        handle.write(f"{'changed inputs':<28}{len(targets):>8}\n")
        handle.write(f"{'inputs moved, with copies':<28}{len(rewired):>8}\n")
        handle.write(f"{'cone cells copied':<28}{len(copied):>8}\n")
        for name, (master, pins, source) in sorted(copied.items(), key=lambda item: int(item[0].split('_')[-1])):
            handle.write(f"  {name:<20} {master:<28} from {source}\n")
    print(f"eco cones: {len(targets)} changed inputs, {len(rewired)} moved, {len(copied)} cells copied")
    return 0


if __name__ == "__main__":
    sys.exit(main())
