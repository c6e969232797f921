import glob
import gzip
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
INVERTER = setting("ECO_INVERTER", "INVx1_ASAP7_75t_L")
POINT_GATES = int(setting("ECO_POINT_GATES", "8"))
AREA_SCRIPT = setting("ECO_AREA_SCRIPT", "strash; dc2; &get -n; &synch2; &nf -a -R 1000; &put; topo")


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
        self.macros = macros
        self.path = path
        self.index()
        self.rename = {}
        self.sorted = None

    def index(self):
        cells, macros, path = self.cells, self.macros, self.path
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

    def net(self, design, net, cache, overrides=None):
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
            for other in cell.inputs:
                if overrides and (name, other) in overrides:
                    values[other] = overrides[name, other]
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
def prove(old, new, pairs, folder, points=None):
    if not pairs:
        return []
    aig = Aig()
    old_cache = {}
    new_cache = {}
    overrides = {point: aig.net(new, other, new_cache) ^ inverted for point, (other, inverted) in (points or {}).items()}
    outputs = []
    for new_net, old_net in pairs:
        left = aig.net(new, new_net, new_cache)
        right = aig.net(old, old_net, old_cache, overrides)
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


def fanin(design, roots):
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if design.leaf(net) is None:
            name, _pin = design.driver[net]
            master, pins = design.instances[name]
            stack.extend(pins.get(pin) for pin in design.cells[master].inputs)
    return seen


class Rectifier:
    """Gate inputs of the base driven anew by nets of the new netlist, so that the base gates after them
    compute the new sinks."""

    def __init__(self, old, old_value, old_sinks, targets, functions):
        self.old = old
        self.old_value = old_value
        self.value = dict(old_value)
        self.old_sinks = old_sinks
        self.targets = targets
        self.functions = functions
        self.position = {name: index for index, name in enumerate(old.order())}
        self.sink_keys = {}
        for key, net in old_sinks.items():
            if key in targets:
                self.sink_keys.setdefault(net, []).append(key)
        self.points = {}
        self.point_value = {}
        self.cones = {}

    def outputs(self, name):
        master, pins = self.old.instances[name]
        return [pins[pin] for pin in self.old.cells[master].outputs if pins.get(pin)]

    # the gates from a gate on to the sinks, in order, and the sinks
    def cone(self, name):
        if name not in self.cones:
            cells = {name}
            sinks = set()
            stack = self.outputs(name)
            while stack:
                current = stack.pop()
                sinks.update(self.sink_keys.get(current, ()))
                for load, _pin in self.old.loads.get(current, ()):
                    if self.old.kind[load] == "comb" and load not in cells:
                        cells.add(load)
                        stack.extend(self.outputs(load))
            self.cones[name] = (sorted(cells, key=self.position.get), sinks)
        return self.cones[name]

    def simulate(self, cells, extra=None):
        overlay = {}
        for name in cells:
            master, pins = self.old.instances[name]
            cell = self.old.cells[master]
            inputs = []
            for pin in cell.inputs:
                if (name, pin) == extra[0] if extra else False:
                    inputs.append(extra[1])
                elif (name, pin) in self.point_value:
                    inputs.append(self.point_value[name, pin])
                elif pins.get(pin):
                    inputs.append(overlay.get(pins[pin], self.value.get(pins[pin], 0)))
                else:
                    inputs.append(0)
            for pin in cell.outputs:
                net = pins.get(pin)
                if net is None:
                    continue
                if (master, pin) not in self.functions:
                    self.functions[master, pin] = compile_function(cell.function[pin], cell.inputs)
                overlay[net] = self.functions[master, pin](inputs)
        return overlay

    def miss(self, key, overlay):
        net = self.old_sinks[key]
        return (overlay.get(net, self.value.get(net, 0)) ^ self.targets[key]).bit_count()

    # greedy from the leaves: an input is taken when it lowers the mismatch of its sinks and breaks no sink
    def search(self, pins, options):
        for name, pin in sorted(pins, key=lambda item: (self.position[item[0]], item[1])):
            if (name, pin) in self.points:
                continue
            cells, sinks = self.cone(name)
            before = {key: self.miss(key, {}) for key in sinks}
            room = 0
            for key in sinks:
                if before[key]:
                    room |= self.value[self.old_sinks[key]] ^ self.targets[key]
            if not room:
                continue
            # patterns on which the input reaches a sink at all
            current = self.value[self.old.instances[name][1][pin]]
            overlay = self.simulate(cells, ((name, pin), current ^ MASK))
            seen = 0
            for key in sinks:
                net = self.old_sinks[key]
                seen |= overlay.get(net, self.value[net]) ^ self.value[net]
            if not seen & room:
                continue
            best = None
            for value, (price, other, inverted) in options.items():
                flip = (value ^ current) & seen
                if not flip or flip & ~room:
                    continue
                overlay = self.simulate(cells, ((name, pin), value))
                after = {key: self.miss(key, overlay) for key in sinks}
                if any(after[key] and not before[key] for key in sinks):
                    continue
                gain = sum(before.values()) - sum(after.values())
                if gain > 0 and (best is None or (-gain, price) < best[0]):
                    best = ((-gain, price), other, inverted, value, overlay)
            if best is not None:
                self.points[name, pin] = (best[1], best[2])
                self.point_value[name, pin] = best[3]
                self.value.update(best[4])

    def settle(self):
        self.value = dict(self.old_value)
        cells = set()
        for name, _pin in self.points:
            cells.update(self.cone(name)[0])
        self.value.update(self.simulate(sorted(cells, key=self.position.get)))

    # inputs that fix no sink are dropped, until every one fixes a sink
    def prune(self, changed):
        while True:
            fixed = {key for key in changed if not self.miss(key, {})}
            useless = [point for point in self.points if not self.cone(point[0])[1] & fixed]
            if not useless:
                return
            for point in useless:
                del self.points[point]
                del self.point_value[point]
            self.settle()

    def area(self):
        nets = set()
        sinks = set()
        for name, _pin in self.points:
            cells, found = self.cone(name)
            sinks |= found
            for cell in cells:
                nets.update(self.outputs(cell))
        return nets, sinks


# the copied gates mapped again for area, and used when proved equal and smaller
def remap(records, references, cells, folder, constants):
    driven = {}
    for record in records:
        for pin in cells[record["master"]].outputs:
            if pin in record["pins"]:
                driven[record["pins"][pin]] = record
    outputs = sorted({net for net in references if net in driven})
    inputs = sorted({net for record in records for pin, net in record["pins"].items()
                     if pin in cells[record["master"]].inputs and net not in driven})
    port = {net: f"i{index}" for index, net in enumerate(inputs)}
    port.update({net: f"o{index}" for index, net in enumerate(outputs)})
    local = {}

    def wire(net):
        if net not in port and net not in local:
            local[net] = f"w{len(local)}"
        return port.get(net) or local[net]

    header = f"module region ({', '.join(f'i{index}' for index in range(len(inputs)))}" \
             f"{', ' if inputs and outputs else ''}{', '.join(f'o{index}' for index in range(len(outputs)))});\n"
    ports = "".join(f"  input i{index};\n" for index in range(len(inputs))) + \
        "".join(f"  output o{index};\n" for index in range(len(outputs)))
    structure = []
    logic = []
    for index, record in enumerate(records):
        cell = cells[record["master"]]
        pins = {pin: wire(net) for pin, net in record["pins"].items()}
        structure.append(f"  {record['master']} c{index} ({', '.join(f'.{pin}({net})' for pin, net in pins.items())});\n")
        for pin in cell.outputs:
            if pin in pins:
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: pins.get(match.group(1), "1'b0"),
                                    cell.function[pin])
                logic.append(f"  assign {pins[pin]} = {expression.replace('!', '~').replace('*', '&').replace('+', '|')};\n")
    wires = "".join(f"  wire {name};\n" for name in local.values())
    original = os.path.join(folder, "region.v")
    with open(original, "w") as file:
        file.write(header + ports + wires + "".join(structure) + "endmodule\n")
    with open(os.path.join(folder, "region_logic.v"), "w") as file:
        file.write(header + ports + wires + "".join(logic) + "endmodule\n")
    with open(os.path.join(folder, "region.abc"), "w") as file:
        file.write(AREA_SCRIPT.replace(";", "\n") + "\n")
    # every cell counts as one instance against the ECO's limit, so the mapper sees an area of one per
    # cell and the true area only as a tie-break
    libraries = []
    for group, stamp in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
        source = os.path.join(setting("LIB_DIR"), f"asap7sc7p5t_{group}_{setting('SYNTH_VT')}_"
                              f"{setting('SLOW_CORNER', 'SS')}_nldm_{stamp}.lib.gz")
        with gzip.open(source, "rt") as file:
            library = re.sub(r"(\n\s*area\s*:\s*)([0-9.eE+-]+)",
                             lambda match: f"{match.group(1)}{1 + float(match.group(2)) / 100:.6f}", file.read())
        libraries.append(os.path.join(folder, f"region_{group}.lib"))
        with open(libraries[-1], "w") as file:
            file.write(library)
    mapped = os.path.join(folder, "region_mapped.v")
    script = (f"read_verilog {folder}/region_logic.v; hierarchy -top region; proc; opt_clean; techmap; opt -fast; "
              f"abc -script {folder}/region.abc " + " ".join(f"-liberty {path}" for path in libraries) + " " +
              " ".join(f"-dont_use {pattern}" for pattern in setting("SYNTH_DONT_USE").split()) +
              f"; opt_clean -purge; write_verilog -noattr -noexpr {mapped}")
    if os.path.exists(mapped):
        os.remove(mapped)
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=3600)
    if result.returncode != 0 or not os.path.exists(mapped):
        fail(f"yosys did not map the copied gates again: {(result.stdout + result.stderr)[-500:]}")
    before = Design(original, cells, [])
    after = Design(mapped, cells, [])
    results = prove(before, after, [(after.canonical(f"o{index}"), before.canonical(f"o{index}"))
                                    for index in range(len(outputs))], folder)
    # an output that is not proved keeps the copied gates, as does a mapping that is no smaller
    if not all(results) or len(after.instances) >= len(records):
        return records, {}, results.count(False)

    # port names back to the layout's nets; other nets are the mapper's own and get new names later
    back = {f"i{index}": net for index, net in enumerate(inputs)}
    back.update({f"o{index}": net for index, net in enumerate(outputs)})
    moved = {}
    for index, net in enumerate(outputs):
        source = after.canonical(f"o{index}")
        if source in ("1'b0", "1'b1"):
            if constants["c1" if source == "1'b1" else "c0"] is None:
                return records, {}, 0
            moved[net] = constants["c1" if source == "1'b1" else "c0"]
        elif source in back:
            if source != f"o{index}":
                moved[net] = back[source]
        elif after.driver.get(source) is None:
            fail(f"output o{index} of the gates mapped again is undriven")
        else:
            back[source] = net
    mapped_records = []
    for name, (master, pins) in after.instances.items():
        mapped_records.append({"master": master, "pins": {pin: back.get(net, ("local", net)) for pin, net in pins.items()}})
    return mapped_records, moved, 0


def module_of(design, net):
    source = design.driver.get(net)
    return source[0].rsplit(".", 1)[0] if source else ""


def kit_cells():
    macros = setting("MACRO_NAMES", "").split()
    corner = setting("SLOW_CORNER", "SS")
    libraries = [path for path in glob.glob(os.path.join(setting("LIB_DIR"), f"asap7sc7p5t_*_{corner}_*"))
                 if re.search(r"_(LVT|SLVT)_", path) and "FAKE" not in path]
    libraries += [os.path.join(setting("LIB_DIR"), f"{macro}.lib") for macro in macros]
    return read_liberty(libraries), macros


def main():
    base_synth, new_synth, base_netlist, output = sys.argv[1:5]
    previous = sys.argv[5] if len(sys.argv) > 5 else None
    folder = os.path.dirname(os.path.abspath(output))
    prefix = setting("ECO_NAME", "eco")
    cells, macros = kit_cells()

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

    # base nets, with their names in the layout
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

    # a gate input can be driven anew when the layout has the gate with that input on the same net,
    # through buffers, since repair may swap the inputs of a gate
    def through_buffers(net):
        for _ in range(100):
            source = layout.driver.get(net)
            if source is None or layout.kind[source[0]] != "comb":
                break
            master, pins = layout.instances[source[0]]
            cell = cells[master]
            if len(cell.inputs) != 1 or cell.function.get(cell.outputs[0]) != cell.inputs[0]:
                break
            net = pins[cell.inputs[0]]
        return net

    def movable(name, pin):
        net = layout_net(old.instances[name][1][pin])
        if net is None or name not in layout.instances:
            return False
        master, pins = layout.instances[name]
        cell = cells[master]
        if cell.function != cells[old.instances[name][0]].function or pin not in pins:
            return False
        if len(cell.inputs) == 1 and cell.function.get(cell.outputs[0]) == cell.inputs[0]:
            return False
        return through_buffers(pins[pin]) == through_buffers(net)

    # gates to copy for a new net, counting a net with a base class or signature as free
    old_classes = set(old_class.values())
    old_values = set(old_value.values())
    prices = {}

    def price(net):
        if net not in prices:
            if net is None or new.leaf(net) is not None or new_class.get(net) in old_classes \
                    or new_value.get(net) in old_values:
                prices[net] = 0
            else:
                name, _pin = new.driver[net]
                master, pins = new.instances[name]
                cell = cells[master]
                total = sum(price(pins.get(pin)) for pin in cell.inputs)
                if not (len(cell.inputs) == 1 and cell.function.get(cell.outputs[0]) == cell.inputs[0]):
                    total += 1
                prices[net] = min(total, 1000)
        return prices[net]

    def old_class_layout(key):
        return [net for old_net, item in old_class.items() if item == intern(("leaf", key))
                for net in [layout_net(old_net)] if net is not None]

    # base gate inputs driven anew by small new cones, so that the base gates after them compute the new sinks
    added_roots = [new.instances[new.registers[register]][1].get("D") for register in added]
    targets = {key: new_value[net] for key, net in new_sinks.items() if key in old_sinks and net in new_value}
    constants = {"c0": min(old_class_layout("c0"), default=None), "c1": min(old_class_layout("c1"), default=None)}
    region = fanin(new, [new_sinks[key] for key in changed] + added_roots)

    def offered(limit):
        options = {}
        if constants["c0"]:
            options[0] = (0, "1'b0", 0)
        if constants["c1"]:
            options[MASK] = (0, "1'b1", 0)
        for net in sorted(region):
            if net not in new_value or price(net) > limit:
                continue
            for value, inverted in ((new_value[net], 0), (new_value[net] ^ MASK, 1)):
                item = (price(net) + inverted, net, inverted)
                if value not in options or item < options[value]:
                    options[value] = item
        return options

    rectifier = Rectifier(old, old_value, old_sinks, targets, functions)
    gates = {old.driver[net][0] for net in fanin(old, [old_sinks[key] for key in changed]) if old.leaf(net) is None}
    pins = [(name, pin) for name in gates for pin in cells[old.instances[name][0]].inputs
            if old.instances[name][1].get(pin) and movable(name, pin)]
    rectifier.search(pins, offered(POINT_GATES))
    # a sink that the proof finds different takes its inputs back, since it was fixed on the patterns alone
    fixable = [key for key in changed if key in targets]
    for _ in range(8):
        rectifier.prune(fixable)
        tainted, touched = rectifier.area()
        touched = sorted(touched)
        results = prove(old, new, [(new_sinks[key], old_sinks[key]) for key in touched], folder, rectifier.points)
        kept = {key for key, result in zip(touched, results) if result}
        failed = {key for key in set(touched) - kept if not rectifier.miss(key, {})}
        wrong = [point for point in rectifier.points if rectifier.cone(point[0])[1] & failed]
        if not wrong:
            break
        for point in wrong:
            del rectifier.points[point]
            del rectifier.point_value[point]
        rectifier.settle()
        fixable = [key for key in fixable if key not in failed]
    else:
        # inputs that still break a proof are all dropped
        rectifier.points.clear()
        rectifier.point_value.clear()
        tainted, touched, kept = set(), [], set()
    redriven = sorted((set(changed) | set(touched)) - kept)

    # base nets, by class and by signature, for reuse outside the nets driven anew
    by_class = {}
    by_value = {}
    for old_net in old_class:
        if old_net in tainted:
            continue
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
    stack = [new_sinks[key] for key in redriven] + added_roots + [other for other, _ in rectifier.points.values()
                                                                   if other not in ("1'b0", "1'b1")]
    added_set = set(added)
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
    points = []
    inverters = {}
    for (name, pin), (other, inverted) in sorted(rectifier.points.items()):
        net = constants["c1" if other == "1'b1" else "c0"] if other in ("1'b0", "1'b1") else resolve(other)
        if inverted:
            if net not in inverters:
                record = {"name": f"{prefix}_cell_{len(cells_out)}", "master": INVERTER,
                          "pins": {"A": net, "Y": f"{prefix}_net_{len(nets_out)}"}}
                cells_out.append(record)
                nets_out.append(record["pins"]["Y"])
                inverters[net] = record["pins"]["Y"]
            net = inverters[net]
        points.append({"inst": name, "pin": pin, "net": net})
        connect.append({"inst": name, "pin": pin, "net": net})
    for key in redriven:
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

    # area mapping of the copied gates
    references = [record["net"] for record in connect] + [record["net"] for record in ports] + \
        [record["D"] for record in flops_out]
    copied = len(cells_out)
    mapped, moved, unproved_outputs = remap(cells_out, references, cells, folder, constants)
    if mapped is not cells_out:
        # every new net numbered again, flop outputs first
        number = {}
        for net in [flop_output[register] for register in added] + \
                [net for record in mapped for net in record["pins"].values()]:
            if isinstance(net, tuple) or net.startswith(f"{prefix}_net_"):
                number.setdefault(net, f"{prefix}_net_{len(number)}")
        nets_out = list(number.values())
        for record in connect + ports + points:
            net = moved.get(record["net"], record["net"])
            record["net"] = number.get(net, net)
        for record in flops_out:
            net = moved.get(record["D"], record["D"])
            record["D"] = number.get(net, net)
            record["QN"] = number[record["QN"]]
        cells_out = [{"name": f"{prefix}_cell_{index}", "master": record["master"],
                      "pins": {pin: number.get(net, net) for pin, net in record["pins"].items()}}
                     for index, record in enumerate(mapped)]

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
        "points": points,
        "redriven": redriven,
        "kept": sorted(kept),
    }
    with open(output, "w") as file:
        json.dump(patch, file, indent=1)
        file.write("\n")
    print(f"eco patch: {len(changed)} next-state and output functions changed, {len(patch['proved'])} rebuilt by "
          f"synthesis and proved equal, {len(trials) - len(patch['proved'])} of those not proved; "
          f"{len(new.rename)} registers renamed, {len(added)} added, {len(removed)} removed; "
          f"{len(points)} base gate inputs driven anew, keeping {len(kept)} sinks by proof ({len(set(kept) & set(changed))} "
          f"changed); {copied} gates copied, {len(cells_out)} after area mapping ({unproved_outputs} outputs of it not proved), {len(reuse)} base nets reused by proof of {len(candidates)} "
          f"candidates, {len(connect) + len(ports)} pins reconnected")


if __name__ == "__main__":
    main()
