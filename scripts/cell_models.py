#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py : Verilog models of netlist cells from Liberty
# ----------------------------------------------------------------------------
import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.MULTILINE)
GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "logic"}


# ----------------------------------------------------------------------------
# Netlist and hand-written models
# ----------------------------------------------------------------------------
def used_cells(netlist):
    cells = set()
    with open(netlist) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells.add(match.group(1))
    return cells


def modelled_cells(paths):
    cells = set()
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"//[^\n]*", "", text)
        cells.update(MODULE.findall(text))
        cells.update(re.findall(r"`\w+\(\s*([A-Za-z_][A-Za-z0-9_]*)\s*\)", text))
    return cells


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# Only the lines that matter are parsed: cell and pin groups, pin direction
# and function, and the groups that mark a cell as sequential. Braces are
# counted to know which group a line belongs to.
def read_liberty(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    with opener(path, "rt") as stream:
        for line in stream:
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip()
                if kind == "cell" and cell is None:
                    if name in wanted and name not in cells:
                        cell = {"name": name, "pins": [], "sequential": False}
                        cell_depth = depth + 1
                elif cell is not None and depth == cell_depth:
                    if kind == "pin":
                        pin = {"name": name, "direction": None, "function": None}
                        pin_depth = depth + 1
                        cell["pins"].append(pin)
                    elif kind in SEQUENTIAL_GROUPS:
                        cell["sequential"] = True
            elif cell is not None:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if pin is not None and depth == pin_depth and key in ("direction", "function"):
                        pin[key] = value
                    elif depth == cell_depth and key == "clock_gating_integrated_cell":
                        cell["sequential"] = True

            depth += line.count("{") - line.count("}")
            if pin is not None and depth < pin_depth:
                pin = None
            if cell is not None and depth < cell_depth:
                cells[cell["name"]] = cell
                cell = None


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------
# Liberty precedence, tightest first: negation (! or postfix '), xor,
# and (*, & or juxtaposition), or (+ or |).
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^])")


def tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{text}' at {position}")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


class FunctionParser:
    def __init__(self, text, pins):
        self.tokens = tokenize(text)
        self.position = 0
        self.pins = pins
        self.text = text

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        expression = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"trailing '{self.peek()}' in function '{self.text}'")
        return expression

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        factors = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")"):
                break
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor(self):
        factors = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            factors.append(self.parse_unary())
        return factors[0] if len(factors) == 1 else "(" + " ^ ".join(factors) + ")"

    def parse_unary(self):
        token = self.take()
        if token == "!":
            operand = "~" + self.parse_unary()
        elif token == "(":
            operand = self.parse_or()
            if self.take() != ")":
                raise ValueError(f"unbalanced parentheses in function '{self.text}'")
        elif token in ("0", "1"):
            operand = "1'b" + token
        elif token in self.pins:
            operand = token
        else:
            raise ValueError(f"unknown operand '{token}' in function '{self.text}'")
        while self.peek() == "'":
            self.take()
            operand = "~" + operand
        return operand


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------
def cell_module(cell):
    inputs = [pin["name"] for pin in cell["pins"] if pin["direction"] == "input"]
    outputs = [pin for pin in cell["pins"] if pin["direction"] == "output"]
    ports = [f"input {name}" for name in inputs] + [f"output {pin['name']}" for pin in outputs]
    lines = [f"module {cell['name']} ({', '.join(ports)});"]
    for pin in outputs:
        if not pin["function"]:
            raise ValueError(f"{cell['name']} output {pin['name']} has no function")
        expression = FunctionParser(pin["function"], set(inputs)).parse()
        lines.append(f"  assign {pin['name']} = {expression};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Verilog models of netlist cells from Liberty")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="files whose modules need no model")
    parser.add_argument("--output", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    wanted = used_cells(arguments.netlist) - modelled_cells(arguments.models)
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, wanted, cells)
        if len(cells) == len(wanted):
            break

    # Sequential cells and macros take their models from the --models files.
    # Any other cell without a Liberty function stops the script.
    missing = sorted(wanted - set(cells))
    sequential = sorted(name for name, cell in cells.items() if cell["sequential"])
    if missing or sequential:
        for name in missing:
            print(f"cell_models: {name} is in no Liberty file and has no model", file=sys.stderr)
        for name in sequential:
            print(f"cell_models: sequential cell {name} has no model", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as stream:
        stream.write("// Generated by scripts/cell_models.py from Liberty cell functions\n")
        stream.write("// do not edit\n\n")
        for name in sorted(cells):
            stream.write(cell_module(cells[name]) + "\n\n")
    print(f"cell_models: {len(cells)} cell models written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
