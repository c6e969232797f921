import gzip
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def register_name(name):
    return re.sub(r"\$_\w+_$", "", name)


class Cell:
    def __init__(self, name, function=None, outputs=(), inputs=(), sequential=False, gate=False):
        self.name = name
        self.function = function or {}
        self.outputs = list(outputs)
        self.inputs = list(inputs)
        self.sequential = sequential
        self.gate = gate


# liberty: pin directions and output functions, flops and clock gates
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        parts = re.split(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
        for name, body in zip(parts[1::2], parts[2::2]):
            if name in cells:
                continue
            cell = Cell(name)
            cell.sequential = re.search(r"\n\s*(ff|latch|statetable)\s*\(", body) is not None
            cell.gate = "clock_gating_integrated_cell" in body
            pins = re.split(r"\n\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body)
            for pin, pin_body in zip(pins[1::2], pins[2::2]):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if direction is None:
                    continue
                if direction.group(1) == "output":
                    cell.outputs.append(pin)
                    function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", pin_body)
                    if function:
                        cell.function[pin] = function.group(1)
                elif direction.group(1) == "input":
                    cell.inputs.append(pin)
            cells[name] = cell
    return cells


class Netlist:
    """One flat gate-level module: instances with pin-to-net maps, ports and net aliases."""

    def __init__(self, path):
        with open(path) as file:
            text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.buses = {}
        alias = {}
        for statement in self.statements(TOKEN.findall(text)):
            head = statement[0]
            if head in ("input", "output", "inout", "wire"):
                names, width = self.declaration(statement)
                for name in names:
                    if width:
                        self.buses[name] = width
                    bits = [f"{name}[{bit}]" for bit in width] if width else [name]
                    if head == "input":
                        self.inputs.extend(bits)
                    elif head == "output":
                        self.outputs.extend(bits)
            elif head == "assign":
                equal = statement.index("=")
                left = self.bits(statement[1:equal])
                right = self.bits(statement[equal + 1:-1])
                for target, source in zip(left, right):
                    alias[target] = source
            elif head in ("module", "endmodule"):
                continue
            else:
                self.instance(statement)
        self.alias = alias

    @staticmethod
    def statements(tokens):
        statement = []
        for token in tokens:
            if token == "endmodule":
                continue
            statement.append(token)
            if token == ";":
                yield statement
                statement = []

    def declaration(self, statement):
        width = []
        words = statement[1:-1]
        if words and words[0] == "[":
            high, low = int(words[1]), int(words[3])
            step = -1 if high >= low else 1
            width = list(range(high, low + step, step))
            words = words[5:]
        return [plain(word) for word in words if word != ","], width

    def bits(self, tokens):
        found = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", token)
            if constant:
                digits = constant.group(2).replace("_", "")
                found.extend("1'b1" if digit == "1" else "1'b0" for digit in digits.zfill(int(constant.group(1))))
                index += 1
                continue
            name = plain(token)
            if index + 3 < len(tokens) + 1 and index + 1 < len(tokens) and tokens[index + 1] == "[":
                if tokens[index + 3] == "]":
                    found.append(f"{name}[{tokens[index + 2]}]")
                    index += 4
                    continue
                high, low = int(tokens[index + 2]), int(tokens[index + 4])
                step = -1 if high >= low else 1
                found.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                index += 6
                continue
            if name in self.buses:
                found.extend(f"{name}[{bit}]" for bit in self.buses[name])
            else:
                found.append(name)
            index += 1
        return found

    def instance(self, statement):
        master, name = statement[0], plain(statement[1])
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                nets = self.bits(statement[index + 3:end])
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                index = end + 1
            else:
                index += 1
        self.instances[name] = (master, pins)
