import glob
import json
import os
import random
import re
import subprocess
import sys

from netlist import Netlist, read_liberty, register_name

setting = os.environ.get
sys.setrecursionlimit(100000)
WIDTH = 4096
MASK = (1 << WIDTH) - 1
MACRO_CLOCK_PINS = setting("MACRO_CLOCK_PINS", "rclk wclk").split()


def fail(message):
    sys.exit(f"eco patch: {message}")


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+()]", text)
    position = 0

    def series(operator, kind, item):
        nonlocal position
        items = [item()]
        while position < len(tokens) and tokens[position] == operator:
            position += 1
            items.append(item())
        return items[0] if len(items) == 1 else (kind, items)

    def expression():
        return series("+", "or", lambda: series("*", "and", factor))

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return ("not", factor())
        if token == "(":
            inner = expression()
            position += 1
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = expression()
    if position != len(tokens):
        fail(f"cannot read the function {text}")
    return tree


def compile_function(text, pins):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"v[{pins.index(match.group(1))}]", expression)
    return eval(f"lambda v: ({expression}) & {MASK}")


class Design:
    """A netlist with its cells' kinds, drivers, loads, leaves and sinks."""

    def __init__(self, path, cells, macros):
        self.netlist = Netlist(path)
        self.cells = cells
        self.instances = self.netlist.instances
        self.inputs = set(self.netlist.inputs)
        self.kind = {}
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if master in macros:
                kind = "macro"
            elif cell is None:
                fail(f"{path}: no liberty cell {master} for {name}")
            elif cell.gate:
                kind = "gate"
            elif cell.sequential:
                kind = "flop"
            elif not cell.inputs and cell.function:
                kind = "tie"
            else:
                kind = "comb"
            self.kind[name] = kind
            outputs = cells[master].outputs if master in cells else []
            for pin, net in list(pins.items()):
                net = self.canonical(net)
                pins[pin] = net
                if pin.split("[")[0] in outputs:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {register_name(name): name for name, kind in self.kind.items() if kind == "flop"}
        self.rename = {}
        self.sorted = None

    def canonical(self, net):
        seen = 0
        while net in self.netlist.alias and seen < 100:
            net = self.netlist.alias[net]
            seen += 1
        return net

    def leaf(self, net):
        source = self.driver.get(net)
        if source is None:
            if net in self.inputs:
                return f"in:{net}"
            return "c1" if net == "1'b1" else "c0"
        name, pin = source
        kind = self.kind[name]
        if kind == "flop":
            register = register_name(name)
            return f"q:{self.rename.get(register, register)}"
        if kind == "gate":
            return f"g:{name}"
        if kind == "macro":
            return f"m:{name}/{pin}"
        if kind == "tie":
            master = self.instances[name][0]
            return "c1" if self.cells[master].function[pin] == "1" else "c0"
        return None

    def sinks(self):
        found = {}
        for name, (master, pins) in self.instances.items():
            kind = self.kind[name]
            if kind == "flop":
                register = register_name(name)
                found[f"d:{self.rename.get(register, register)}"] = pins.get("D")
            elif kind == "gate":
                for pin in ("ENA", "SE"):
                    found[f"e:{name}/{pin}"] = pins.get(pin)
            elif kind == "macro":
                for pin, net in pins.items():
                    base = pin.split("[")[0]
                    if base not in self.cells[master].outputs and base not in MACRO_CLOCK_PINS:
                        found[f"m:{name}/{pin}"] = net
        for port in self.netlist.outputs:
            found[f"o:{port}"] = self.canonical(port)
        return found

    # the clock pin's source through buffers and inverters: a port, a clock gate or a multiple-input cell
    def clock_source(self, name, pin="CLK"):
        net = self.instances[name][1].get(pin)
        inverted = False
        for _ in range(1000):
            source = self.driver.get(net)
            if source is None:
                return f"in:{net}" + ("/inverted" if inverted else "")
            inst, _pin = source
            master, pins = self.instances[inst]
            if self.kind[inst] == "gate":
                return f"g:{inst}" + ("/inverted" if inverted else "")
            cell = self.cells[master]
            if self.kind[inst] != "comb" or len(cell.inputs) != 1:
                return f"x:{inst}" + ("/inverted" if inverted else "")
            if cell.function[cell.outputs[0]].startswith("!"):
                inverted = not inverted
            net = pins[cell.inputs[0]]
        fail(f"clock of {name} loops")

    def order(self):
        if self.sorted is None:
            self.sorted = self.sort()
        return self.sorted

    def sort(self):
        ready = [net for net in set(self.driver) | self.inputs | set(self.loads) if self.leaf(net) is not None]
        done = set(ready)
        pending = {}
        queue = []
        for name, kind in self.kind.items():
            if kind != "comb":
                continue
            master, pins = self.instances[name]
            count = sum(1 for pin in self.cells[master].inputs if pins.get(pin) not in done and pins.get(pin) is not None)
            pending[name] = count
            if count == 0:
                queue.append(name)
        waiting = {}
        for name in pending:
            master, pins = self.instances[name]
            for pin in self.cells[master].inputs:
                net = pins.get(pin)
                if net is not None and net not in done:
                    waiting.setdefault(net, []).append(name)
        result = []
        while queue:
            name = queue.pop()
            result.append(name)
            master, pins = self.instances[name]
            for pin in self.cells[master].outputs:
                net = pins.get(pin)
                if net is None or net in done:
                    continue
                done.add(net)
                for load in waiting.get(net, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        queue.append(load)
        if len(result) != len(pending):
            fail(f"{len(pending) - len(result)} combinational cells are in loops or undriven cones")
        return result


# structural classes and random signatures; an equal class is an equal function of equally named leaves
classes = {}


def intern(key):
    return classes.setdefault(key, len(classes))


def classify(design, functions, forced=frozenset()):
    value = {}

    def leaf(net):
        key = design.leaf(net)
        if key not in value:
            if key == "c0" or key in forced:
                value[key] = 0
            elif key == "c1":
                value[key] = MASK
            else:
                value[key] = random.Random(key).getrandbits(WIDTH)
        return intern(("leaf", key)), value[key]

    found = {}

    def lookup(net):
        if net is None:
            return intern(("leaf", "c0")), 0
        if net not in found:
            if design.leaf(net) is None:
                fail(f"net {net} is used before it is computed")
            found[net] = leaf(net)
        return found[net]

    for name in design.order():
        master, pins = design.instances[name]
        cell = design.cells[master]
        inputs = [lookup(pins.get(pin)) for pin in cell.inputs]
        for pin in cell.outputs:
            net = pins.get(pin)
            if net is None:
                continue
            text = cell.function[pin]
            if text in cell.inputs:
                found[net] = inputs[cell.inputs.index(text)]
                continue
            if (master, pin) not in functions:
                functions[master, pin] = compile_function(text, cell.inputs)
            found[net] = (intern((text, tuple(cell.inputs), tuple(item[0] for item in inputs))),
                          functions[master, pin]([item[1] for item in inputs]))
    for net in list(design.loads) + list(design.driver):
        lookup(net)
    return {net: item[0] for net, item in found.items()}, {net: item[1] for net, item in found.items()}


# registers that synthesis named otherwise (enumerated names, merged twins) are paired by clock and next state
def match_registers(old, new, functions):
    added = set(new.registers) - set(old.registers)
    removed = set(old.registers) - set(new.registers)
    old_clock = {register: old.clock_source(old.registers[register]) for register in removed}
    new_clock = {register: new.clock_source(new.registers[register]) for register in added}
    old_next = {register: old.instances[old.registers[register]][1].get("D") for register in removed}
    new_next = {register: new.instances[new.registers[register]][1].get("D") for register in added}
    banned = set()

    def pair(old_value, new_value):
        taken = set(new.rename.values())
        index = {}
        for register in sorted(removed - taken):
            index.setdefault((old_clock[register], old_value.get(old_next[register])), []).append(register)
        paired = 0
        for register in sorted(added - set(new.rename)):
            options = [other for other in index.get((new_clock[register], new_value.get(new_next[register])), [])
                       if (register, other) not in banned]
            if options:
                new.rename[register] = options[0]
                index[new_clock[register], new_value.get(new_next[register])].remove(options[0])
                paired += 1
        return paired

    _, old_value = classify(old, functions)
    for _ in range(12):
        _, new_value = classify(new, functions)
        dropped = 0
        for register, other in list(new.rename.items()):
            if new_value.get(new_next[register]) != old_value.get(old_next[other]):
                del new.rename[register]
                banned.add((register, other))
                dropped += 1
        if pair(old_value, new_value) or dropped:
            continue
        # with the unpaired registers held at 0, registers that feed back on themselves can pair up for a trial
        held_old = frozenset(f"q:{register}" for register in removed - set(new.rename.values()))
        held_new = frozenset(f"q:{register}" for register in added - set(new.rename))
        _, held_old_value = classify(old, functions, held_old)
        _, held_new_value = classify(new, functions, held_new)
        if not pair(held_old_value, held_new_value):
            break
    _, new_value = classify(new, functions)
    for register, other in list(new.rename.items()):
        if new_value.get(new_next[register]) != old_value.get(old_next[other]):
            del new.rename[register]
    return sorted(added - set(new.rename)), sorted(removed - set(new.rename.values()))


class Aig:
    """And-inverter graph of both netlists over shared leaves, for proofs by ABC."""

    def __init__(self):
        self.nodes = [None]
        self.leaves = {}
        self.table = {}
        self.trees = {}

    def leaf(self, key):
        if key == "c0":
            return 0
        if key == "c1":
            return 1
        if key not in self.leaves:
            self.nodes.append(("leaf", key))
            self.leaves[key] = 2 * (len(self.nodes) - 1)
        return self.leaves[key]

    def conjunction(self, left, right):
        if left == 0 or right == 0 or left == right ^ 1:
            return 0
        if left == 1 or left == right:
            return right
        if right == 1:
            return left
        key = (min(left, right), max(left, right))
        if key not in self.table:
            self.nodes.append(("and",) + key)
            self.table[key] = 2 * (len(self.nodes) - 1)
        return self.table[key]

    def evaluate(self, tree, values):
        kind = tree[0]
        if kind == "pin":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.evaluate(tree[1], values) ^ 1
        result = 1
        for item in tree[1]:
            literal = self.evaluate(item, values)
            result = self.conjunction(result, literal ^ 1 if kind == "or" else literal)
        return result ^ 1 if kind == "or" else result

    def net(self, design, net, cache):
        stack = [net]
        while stack:
            current = stack[-1]
            if current is None or current in cache:
                stack.pop()
                continue
            key = design.leaf(current)
            if key is not None:
                cache[current] = self.leaf(key)
                stack.pop()
                continue
            name, pin = design.driver[current]
            master, pins = design.instances[name]
            cell = design.cells[master]
            missing = [pins[other] for other in cell.inputs if pins.get(other) is not None and pins[other] not in cache]
            if missing:
                stack.extend(missing)
                continue
            if (master, pin) not in self.trees:
                self.trees[master, pin] = parse_function(cell.function[pin])
            values = {other: cache[pins[other]] if pins.get(other) is not None else 0 for other in cell.inputs}
            cache[current] = self.evaluate(self.trees[master, pin], values)
            stack.pop()
        return cache.get(net, 0)

    def write(self, path, outputs):
        keep = set()
        stack = [literal >> 1 for literal in outputs]
        while stack:
            node = stack.pop()
            if node == 0 or node in keep:
                continue
            keep.add(node)
            if self.nodes[node][0] == "and":
                stack.extend(literal >> 1 for literal in self.nodes[node][1:])
        leaves = [node for node in sorted(keep) if self.nodes[node][0] == "leaf"]
        gates = [node for node in sorted(keep) if self.nodes[node][0] == "and"]
        number = {0: 0}
        for node in leaves + gates:
            number[node] = len(number)

        def renumber(literal):
            return 2 * number[literal >> 1] + (literal & 1)

        def encode(value):
            out = bytearray()
            while value & ~0x7F:
                out.append((value & 0x7F) | 0x80)
                value >>= 7
            out.append(value)
            return bytes(out)

        with open(path, "wb") as file:
            file.write(f"aig {len(leaves) + len(gates)} {len(leaves)} 0 {len(outputs)} {len(gates)}\n".encode())
            for literal in outputs:
                file.write(f"{renumber(literal)}\n".encode())
            for node in gates:
                high, low = sorted((renumber(literal) for literal in self.nodes[node][1:]), reverse=True)
                file.write(encode(2 * number[node] - high) + encode(high - low))


# each pair (new net, base net) is proved equal by SAT sweeping in ABC, or counts as different
def prove(old, new, pairs, folder):
    if not pairs:
        return []
    aig = Aig()
    old_cache = {}
    new_cache = {}
    outputs = []
    for new_net, old_net in pairs:
        left = aig.net(new, new_net, new_cache)
        right = aig.net(old, old_net, old_cache)
        both = aig.conjunction(left, right)
        neither = aig.conjunction(left ^ 1, right ^ 1)
        outputs.append(aig.conjunction(both ^ 1, neither ^ 1))
    miter = os.path.join(folder, "miter.aig")
    swept = os.path.join(folder, "miter_swept.aig")
    aig.write(miter, outputs)
    if os.path.exists(swept):
        os.remove(swept)
    result = subprocess.run(["yosys-abc", "-c", f"read_aiger {miter}; fraig -C 100000; write_aiger {swept}"],
                            capture_output=True, text=True, timeout=3600)
    if result.returncode != 0 or not os.path.exists(swept):
        fail(f"ABC did not sweep the miter: {(result.stdout + result.stderr)[-500:]}")
    with open(swept, "rb") as file:
        header = file.readline().split()
        if header[0] != b"aig" or int(header[4]) != len(pairs):
            fail(f"ABC wrote {header}, expected {len(pairs)} outputs")
        for _ in range(int(header[3])):
            file.readline()
        return [int(file.readline()) == 0 for _ in pairs]


def module_of(design, net):
    source = design.driver.get(net)
    return source[0].rsplit(".", 1)[0] if source else ""


def main():
    base_synth, new_synth, base_netlist, output = sys.argv[1:5]
    previous = sys.argv[5] if len(sys.argv) > 5 else None
    folder = os.path.dirname(os.path.abspath(output))
    prefix = setting("ECO_NAME", "eco")
    macros = setting("MACRO_NAMES", "").split()
    corner = setting("SLOW_CORNER", "SS")
    libraries = [path for path in glob.glob(os.path.join(setting("LIB_DIR"), f"asap7sc7p5t_*_{corner}_*"))
                 if re.search(r"_(LVT|SLVT)_", path) and "FAKE" not in path]
    libraries += [os.path.join(setting("LIB_DIR"), f"{macro}.lib") for macro in macros]
    cells = read_liberty(libraries)

    old = Design(base_synth, cells, macros)
    new = Design(new_synth, cells, macros)
    layout = Design(base_netlist, cells, macros)
    # a register that an earlier ECO paired under another name keeps its layout name
    if previous:
        with open(previous) as file:
            layout.registers.update(json.load(file)["layout_names"])
    missing = sorted(set(old.registers) - set(layout.registers))
    if missing:
        fail(f"{len(missing)} registers of the base netlist are not in the layout, such as {missing[:3]}")
    new_gates = sorted(name for name, kind in new.kind.items() if kind in ("gate", "macro") and name not in old.kind)
    if new_gates:
        fail(f"clock gates or macros are added: {new_gates[:5]}; the clock tree and macros are frozen")

    # registers and their clocks
    functions = {}
    added, removed = match_registers(old, new, functions)
    for register in sorted(set(new.registers) - set(added)):
        other = new.rename.get(register, register)
        before = old.clock_source(old.registers[other])
        after = new.clock_source(new.registers[register])
        if before != after:
            fail(f"register {register} moves from clock {before} to {after}")
    old_class, old_value = classify(old, functions)
    new_class, new_value = classify(new, functions)

    # sinks: equal structure, equal by proof, or changed
    old_sinks = old.sinks()
    new_sinks = new.sinks()
    renamed = {new.rename.get(register, register) for register in added}
    changed = []
    trials = []
    for key, net in sorted(new_sinks.items()):
        if key.startswith("d:") and key[2:] in renamed:
            continue
        if key not in old_sinks:
            fail(f"{key} is new and is neither a register nor a port of the base")
        if new_class.get(net) == old_class.get(old_sinks[key]):
            continue
        if new_value.get(net) == old_value.get(old_sinks[key]):
            trials.append(key)
        else:
            changed.append(key)
    for key in old_sinks:
        if key not in new_sinks and not (key.startswith("d:") and key[2:] in removed):
            fail(f"{key} is gone from the new netlist")
    proved = prove(old, new, [(new_sinks[key], old_sinks[key]) for key in trials], folder)
    unproved = [key for key, result in zip(trials, proved) if not result]
    changed = sorted(changed + unproved)

    # base nets, by class and by signature, with their names in the layout
    def layout_net(old_net):
        source = old.driver.get(old_net)
        if source is not None:
            name, pin = source
            if old.kind[name] == "flop":
                name = layout.registers.get(register_name(name))
            if name in layout.instances:
                return layout.instances[name][1].get(pin)
            return None
        if old_net in old.inputs and old_net in layout.inputs:
            return old_net
        return None

    by_class = {}
    by_value = {}
    for old_net in old_class:
        net = layout_net(old_net)
        if net is None:
            continue
        rank = (old_net in old.inputs, net)
        by_class.setdefault(old_class[old_net], []).append((rank, net))
        by_value.setdefault(old_value[old_net], []).append((old_net, net))

    def exact(net):
        found = by_class.get(new_class.get(net))
        return min(found)[1] if found else None

    # candidates for reuse inside the cones of the changed sinks, proved before use
    candidates = []
    seen = set()
    stack = [new_sinks[key] for key in changed]
    added_set = set(added)
    for register in added:
        stack.append(new.instances[new.registers[register]][1].get("D"))
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if exact(net) is not None or new.leaf(net) is not None:
            continue
        module = module_of(new, net)
        options = sorted(by_value.get(new_value.get(net), []),
                         key=lambda item: (module_of(old, item[0]) != module, item[0] in old.inputs, item[0]))
        candidates.extend((net, old_net, layout_name) for old_net, layout_name in options[:3])
        name, _pin = new.driver[net]
        master, pins = new.instances[name]
        stack.extend(pins.get(pin) for pin in cells[master].inputs)
    results = prove(old, new, [(net, old_net) for net, old_net, _name in candidates], folder)
    reuse = {}
    for (net, _old_net, layout_name), result in zip(candidates, results):
        if result:
            reuse.setdefault(net, layout_name)

    # the patch
    cells_out = []
    flops_out = []
    nets_out = []
    resolved = {}
    flop_output = {}
    for register in added:
        flop_output[register] = f"{prefix}_net_{len(nets_out)}"
        nets_out.append(flop_output[register])

    def resolve(net):
        if net in resolved:
            return resolved[net]
        found = exact(net) or reuse.get(net)
        if found is None:
            leaf = new.leaf(net)
            if leaf is not None:
                if leaf.startswith("q:") and leaf[2:] in added_set:
                    found = flop_output[leaf[2:]]
                else:
                    fail(f"leaf {leaf} of the new netlist has no net in the layout")
            else:
                name, _pin = new.driver[net]
                master, pins = new.instances[name]
                cell = cells[master]
                if len(cell.inputs) == 1 and cell.function.get(cell.outputs[0]) == cell.inputs[0]:
                    found = resolve(pins[cell.inputs[0]])
                else:
                    record = {"name": f"{prefix}_cell_{len(cells_out)}", "master": master, "pins": {}}
                    cells_out.append(record)
                    for pin in cell.outputs:
                        if pins.get(pin) is None:
                            continue
                        record["pins"][pin] = f"{prefix}_net_{len(nets_out)}"
                        nets_out.append(record["pins"][pin])
                        resolved.setdefault(pins[pin], record["pins"][pin])
                    for pin in cell.inputs:
                        record["pins"][pin] = resolve(pins[pin]) if pins.get(pin) else exact_constant
                    found = resolved[net]
        resolved[net] = found
        return found

    exact_constant = min(by_class.get(intern(("leaf", "c0")), [((False, None), None)]))[1]
    connect = []
    ports = []
    for key in changed:
        net = resolve(new_sinks[key])
        kind, _, target = key.partition(":")
        if kind == "d":
            connect.append({"inst": layout.registers[target], "pin": "D", "net": net})
        elif kind in ("e", "m"):
            inst, pin = target.rsplit("/", 1)
            connect.append({"inst": inst, "pin": pin, "net": net})
        else:
            ports.append({"port": target, "net": net})

    # new registers take the clock of base registers with the same source, of the same unit where possible
    sources = {}
    for register, name in old.registers.items():
        sources.setdefault(old.clock_source(name), []).append(register)
    for register in added:
        name = new.registers[register]
        source = new.clock_source(name)
        references = sorted(set(sources.get(source, [])) - set(removed))
        if not references:
            fail(f"no base register is clocked from {source}, the source of new register {register}")
        parts = register.split(".")
        for depth in range(len(parts) - 1, -1, -1):
            near = [other for other in references if other.split(".")[:depth] == parts[:depth]]
            if near:
                break
        flops_out.append({"name": name, "register": register, "D": resolve(new.instances[name][1]["D"]),
                          "QN": flop_output[register], "clock": source,
                          "references": [layout.registers[other] for other in near]})

    patch = {
        "cells": cells_out,
        "flops": flops_out,
        "nets": nets_out,
        "connect": connect,
        "ports": ports,
        "remove": [layout.registers[register] for register in removed],
        "renamed": {register: other for register, other in sorted(new.rename.items()) if register != other},
        "layout_names": {register: layout.registers[new.rename.get(register, register)]
                         for register in sorted(set(new.registers) - set(added))
                         if register_name(layout.registers[new.rename.get(register, register)]) != register},
        "changed": changed,
        "proved": [key for key, result in zip(trials, proved) if result],
    }
    with open(output, "w") as file:
        json.dump(patch, file, indent=1)
        file.write("\n")
    print(f"eco patch: {len(changed)} next-state and output functions changed, {len(patch['proved'])} rebuilt by "
          f"synthesis and proved equal, {len(trials) - len(patch['proved'])} of those not proved; "
          f"{len(new.rename)} registers renamed, {len(added)} added, {len(removed)} removed; "
          f"{len(cells_out)} gates copied, {len(reuse)} base nets reused by proof of {len(candidates)} candidates, "
          f"{len(connect) + len(ports)} pins reconnected")


if __name__ == "__main__":
    main()
