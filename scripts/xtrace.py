# usage: xtrace.py NETLIST VCD EDGE_PS [FLOP ...] [--scan] [--hold FLOP_OR_NET=VALUE ...] [--free]
# exits 1 on a tool error, an undecided cone or a cell that disagrees with the dump
import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

SOLVER_SECONDS = 60


def fail(message):
    print(f"XTRACE FAIL: {message}")
    sys.exit(1)


def cell_functions():
    functions = {}
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
    paths = glob.glob(f"{platform}/asap7sc7p5t_*_LVT_SS_*.lib*")
    if not paths:
        fail(f"no liberty files in {platform}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                if match := re.match(r"\s*cell\s*\((\S+)\)", line):
                    cell = match.group(1)
                elif match := re.match(r"\s*pin\s*\((\S+)\)", line):
                    pin = match.group(1)
                elif (match := re.match(r'\s*function\s*:\s*"(.*)"', line)) and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def base_cell(kind):
    return re.sub(r"_ASAP7_75t_S?L$", "_ASAP7_75t_L", kind)


def read_netlist(path, functions):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    driver = {}
    flops = {}
    cells = []
    for match in re.finditer(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        kind, name, connections = match.groups()
        if kind in ("wire", "input", "output", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)\s*\)", connections):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        kind = base_cell(kind)
        if kind.startswith("DFF"):
            flops[name] = pins
            continue
        outputs = functions.get(kind)
        # macro and clock gate outputs stay leaves
        if outputs is None or kind.startswith("ICG"):
            continue
        cells.append((kind, name, pins))
        for pin, function in outputs.items():
            if pin in pins:
                driver[pins[pin]] = (len(cells) - 1, pin, function)
    if not flops:
        fail(f"no flops in {path}")
    return cells, driver, flops


def read_dump(path, edge):
    # every scalar net's value just before edge
    codes = defaultdict(list)
    values = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
            match = re.match(r"\$var \w+ (\d+) (\S+) (\\\S+|\S+)(?: \[(\d+):(\d+)\])? \$end", line.strip())
            if match:
                width, code, name = int(match.group(1)), match.group(2), match.group(3).lstrip("\\")
                low = int(match.group(5)) if width > 1 else None
                codes[code].append((name, width, low))
        now = 0
        for line in handle:
            line = line.strip()
            if line.startswith("#"):
                now = int(line[1:])
                if now >= edge:
                    break
                continue
            if not line or line.startswith("$"):
                continue
            if line[0] in "bB":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:]
            for name, width, low in codes[code]:
                value = value.lower()
                if low is None:
                    values[name] = value[-1]
                    continue
                value = value.rjust(width, value[0] if value[0] in "xz" else "0")
                for index, bit in enumerate(reversed(value[-width:])):
                    values[f"{name}[{low + index}]"] = bit
    if now < edge:
        fail(f"{path} ends at {now} ps, before {edge} ps")
    return values


def term(function, pins, python=False):
    # liberty function as an SMT-LIB term, or as a Python expression for known inputs
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", function)
    position = 0
    true, false = ("True", "False") if python else ("true", "false")

    def operation(operator, operands):
        if not python:
            return f"({operator} {' '.join(operands)})"
        if operator == "not":
            return f"(not {operands[0]})"
        return "(" + {"and": " and ", "or": " or ", "xor": " != "}[operator].join(operands) + ")"

    def atom():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return operation("not", [atom()])
        if token == "(":
            value = either()
            position += 1
            return value
        return {"1": true, "0": false}.get(token) or pins[token]

    def both():
        nonlocal position
        value = atom()
        while position < len(tokens) and tokens[position] in "*^":
            operator = "and" if tokens[position] == "*" else "xor"
            position += 1
            value = operation(operator, [value, atom()])
        return value

    def either():
        nonlocal position
        values = [both()]
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            values.append(both())
        return values[0] if len(values) == 1 else operation("or", values)

    return either()


def symbol(net):
    return "|" + net.replace("|", "_") + "|"


def constant(net, values):
    if re.fullmatch(r"1'[hb]0", net):
        return "0"
    if re.fullmatch(r"1'[hb]1", net):
        return "1"
    return values.get(net, "x")


class Netlist:
    def __init__(self, netlist, dump, edge):
        self.functions = cell_functions()
        self.cells, self.driver, self.flops = read_netlist(netlist, self.functions)
        self.values = read_dump(dump, edge)
        self.flop_of = {pins["QN"]: name for name, pins in self.flops.items()}
        self.held = {}
        self.free = False

    def check_cells(self):
        # every cell whose inputs are known must show its function's value in the dump
        checked = 0
        for kind, name, pins in self.cells:
            for pin, function in self.functions[kind].items():
                if pin not in pins:
                    continue
                inputs = {p: constant(n, self.values) for p, n in pins.items() if p != pin}
                if any(v not in "01" for v in inputs.values()):
                    continue
                expression = term(function, {p: str(v == "1") for p, v in inputs.items()}, python=True)
                expected = "1" if eval(expression) else "0"
                seen = constant(pins[pin], self.values)
                if seen in "01" and seen != expected:
                    fail(f"{name} ({kind}) {pin} is {seen} in the dump, its function gives {expected}")
                checked += 1
        return checked

    def cone(self, net):
        order, leaves, seen, stack = [], set(), set(), [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            if current not in self.driver or current in self.held:
                leaves.add(current)
                continue
            index, pin, _ = self.driver[current]
            stack.append((current, True))
            for input_pin, input_net in self.cells[index][2].items():
                if input_pin != pin and input_net not in seen:
                    stack.append((input_net, False))
        return order, leaves

    def leaf(self, net):
        if net in self.held:
            return self.held[net]
        value = constant(net, self.values)
        if self.free and not re.fullmatch(r"1'[hb][01]", net):
            return "x"
        return value

    def exact(self, net):
        order, leaves = self.cone(net)
        lines = ["(set-logic QF_UF)"]
        unknown = []
        for leaf in sorted(leaves):
            value = self.leaf(leaf)
            if value in "01":
                lines.append(f"(define-fun {symbol(leaf)} () Bool {'true' if value == '1' else 'false'})")
            else:
                unknown.append(leaf)
                lines.append(f"(declare-fun {symbol(leaf)} () Bool)")
        for current in order:
            index, pin, function = self.driver[current]
            pins = {p: symbol(n) for p, n in self.cells[index][2].items()}
            lines.append(f"(define-fun {symbol(current)} () Bool {term(function, pins)})")
        for target in ("false", "true"):
            lines += ["(push 1)", f"(assert (= {symbol(net)} {target}))", "(check-sat)", "(pop 1)"]
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write("\n".join(lines) + "\n")
        try:
            result = subprocess.run(["z3", f"-T:{SOLVER_SECONDS}", handle.name], capture_output=True, text=True)
        finally:
            os.unlink(handle.name)
        answers = result.stdout.split()
        if len(answers) != 2 or any(a not in ("sat", "unsat") for a in answers):
            return None, unknown, len(order)
        return [v for v, a in zip((0, 1), answers) if a == "sat"], unknown, len(order)

    def report(self, flop, edge):
        if flop not in self.flops:
            fail(f"no flop {flop}")
        d = self.flops[flop]["D"]
        outcomes, unknown, gates = self.exact(d)
        if outcomes is None:
            fail(f"{flop} D at {edge}: z3 gave no answer within {SOLVER_SECONDS} s")
        registers = Counter(re.sub(r"\[\d+\]\$.*|\$.*", "", self.flop_of.get(u, u)) for u in unknown)
        named = ", ".join(f"{r} ({n})" for r, n in sorted(registers.items()))
        print(f"{flop} D at {edge}: sim {self.values.get(d, 'x')}, {len(unknown)} x leaves, {gates} gates, "
              f"exact values {outcomes}")
        print(f"  x leaves: {named or 'none'}")
        return outcomes

    def scan(self, edge):
        chosen = sorted(n for n, p in self.flops.items()
                        if "$_SDFF" in n and self.values.get(p["QN"], "x") not in "01")
        outcomes = Counter()
        constant_in_fact = []
        for flop in chosen:
            d = self.flops[flop]["D"]
            result, unknown, _ = self.exact(d)
            if result is None:
                fail(f"{flop} D at {edge}: z3 gave no answer within {SOLVER_SECONDS} s")
            outcomes[str(result)] += 1
            if len(result) == 1 and self.values.get(d, "x") not in "01":
                constant_in_fact.append((flop, result, len(unknown)))
        print(f"{len(chosen)} flops with a synchronous reset unknown before {edge} ps, exact D: "
              + ", ".join(f"{k} {v}" for k, v in sorted(outcomes.items())))
        for flop, result, count in constant_in_fact:
            print(f"  constant in fact, unknown in simulation: {flop} {result} ({count} x leaves)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("dump")
    parser.add_argument("edge", type=int, help="clock edge in ps")
    parser.add_argument("flops", nargs="*")
    parser.add_argument("--scan", action="store_true")
    parser.add_argument("--hold", action="append", default=[], metavar="FLOP_OR_NET=VALUE")
    parser.add_argument("--free", action="store_true", help="leave every leaf free but the held ones")
    args = parser.parse_args()

    if shutil.which("z3") is None:
        fail("z3 is not on PATH")
    for path in (args.netlist, args.dump):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    netlist = Netlist(args.netlist, args.dump, args.edge)
    checked = netlist.check_cells()
    print(f"{len(netlist.cells)} gates, {len(netlist.flops)} flops, {checked} cell outputs agree with the dump "
          f"before {args.edge} ps")

    # a held flop fixes its QN net
    for hold in args.hold:
        name, _, value = hold.rpartition("=")
        if value not in ("0", "1"):
            fail(f"cannot hold {hold}")
        if name in netlist.flops:
            netlist.held[netlist.flops[name]["QN"]] = "1" if value == "0" else "0"
        elif name in netlist.driver or name in netlist.values:
            netlist.held[name] = value
        else:
            fail(f"no flop or net {name}")
        print(f"held: {name} = {value}")
    netlist.free = args.free
    if args.free:
        print("every other leaf free")

    for flop in args.flops:
        netlist.report(flop, args.edge)
    if args.scan:
        netlist.scan(args.edge)


if __name__ == "__main__":
    main()
