"""Readers for Liberty, gate netlists, LEF and DEF, shared by the project's checks and reports."""

import collections
import re


class Unreadable(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|/\*.*?\*/|\\\n)
  | (?P<string>"(?:[^"\\]|\\.|\\\n)*")
  | (?P<word>[A-Za-z0-9_.!+\-*&|^'\[\]]+)
  | (?P<symbol>[(){};,:])
""", re.S | re.X)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    position = 0
    tokens = []
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
        position = match.end()
        if match.lastgroup == "space":
            continue
        word = match.group(0)
        if match.lastgroup == "string":
            word = word[1:-1].replace("\\\n", " ")
        tokens.append(word)
    return tokens


def read_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read(), path)
    position = 0

    def parse_group(kind, args):
        nonlocal position
        group = Group(kind, args)
        while True:
            if position >= len(tokens):
                raise Unreadable(f"{path}: group {kind} not closed")
            word = tokens[position]
            if word == "}":
                position += 1
                return group
            name = word
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes[name] = value
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position])
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_group(name, values))
                else:
                    if tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, values)
            else:
                raise Unreadable(f"{path}: unexpected '{tokens[position]}' after '{name}'")

    if tokens[:2] != ["library", "("]:
        raise Unreadable(f"{path}: not a Liberty library")
    end = tokens.index(")")
    position = end + 2
    return parse_group("library", tokens[2:end])


class Cell:
    """A standard cell as its Liberty gives it: pins, their functions and its state."""

    def __init__(self, group):
        self.name = group.args[0]
        self.area = float(group.attributes.get("area", 0.0))
        self.inputs = []
        self.outputs = {}
        self.three_state = {}
        self.state = None
        for pin in group.children("pin"):
            name = pin.args[0]
            direction = pin.attributes.get("direction")
            if direction == "input":
                self.inputs.append(name)
            elif direction == "output":
                self.outputs[name] = pin.attributes.get("function", pin.attributes.get("state_function"))
                if "three_state" in pin.attributes:
                    self.three_state[name] = pin.attributes["three_state"]
        for kind in ("ff", "latch", "statetable"):
            for state in group.children(kind):
                self.state = state
        self.clock_gate = "clock_gating_integrated_cell" in group.attributes

    @property
    def buffer_sense(self):
        """0 for a buffer, 1 for an inverter, None for any other cell."""
        if self.state is not None or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = next(iter(self.outputs.values())) or ""
        function = function.replace(" ", "")
        pin = self.inputs[0]
        if function in (pin, f"({pin})"):
            return 0
        if function in (f"!{pin}", f"!({pin})", f"({pin})'", f"{pin}'"):
            return 1
        return None

    @property
    def scan_flop(self):
        return self.state is not None and self.state.kind == "ff" and {"SCD", "SCE"} <= set(self.inputs)

    @property
    def flop(self):
        return self.state is not None and self.state.kind == "ff"


def read_cells(path):
    library = read_liberty(path)
    return {cell.args[0]: Cell(cell) for cell in library.children("cell")}


# Structural Verilog

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.S | re.X)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections


def read_verilog(paths):
    """Modules of one or more netlists by name. Each connection is a list of
    bit names, most significant first; constants read as 1'b0 and 1'b1."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        words = []
        position = 0
        while position < len(text):
            match = VERILOG_TOKEN.match(text, position)
            if not match:
                line = text.count("\n", 0, position) + 1
                raise Unreadable(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
            position = match.end()
            if match.lastgroup != "space":
                word = match.group(0)
                if match.lastgroup == "escaped":
                    word = word[1:]
                words.append((match.lastgroup, word))
        for module in parse_modules(words, path):
            if module.name in modules:
                raise Unreadable(f"{path}: module {module.name} is defined twice")
            modules[module.name] = module
    return modules


def parse_modules(words, path):
    position = 0

    def expect(value):
        nonlocal position
        if words[position][1] != value:
            raise Unreadable(f"{path}: expected '{value}', found '{words[position][1]}'")
        position += 1

    def parse_range():
        nonlocal position
        expect("[")
        high = int(words[position][1])
        expect_at = position + 1
        if words[expect_at][1] == "]":
            position += 2
            return high, high
        position += 1
        expect(":")
        low = int(words[position][1])
        position += 1
        expect("]")
        return high, low

    def parse_bits(module):
        nonlocal position
        kind, word = words[position]
        if word == "{":
            position += 1
            bits = []
            while words[position][1] != "}":
                if words[position][1] == ",":
                    position += 1
                    continue
                bits.extend(parse_bits(module))
            position += 1
            return bits
        if kind == "number":
            position += 1
            match = re.fullmatch(r"(\d*)'[bB]([01xXzZ_]+)", word)
            if not match:
                raise Unreadable(f"{path}: constant '{word}' not read")
            digits = match.group(2).replace("_", "")
            width = int(match.group(1) or len(digits))
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        if kind in ("name", "escaped"):
            position += 1
            if words[position][1] == "[" and kind == "name":
                high, low = parse_range()
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            return module.bits(word)
        raise Unreadable(f"{path}: cannot read the connection '{word}'")

    while position < len(words):
        if words[position][1] != "module":
            raise Unreadable(f"{path}: '{words[position][1]}' outside a module")
        position += 1
        module = Module(words[position][1])
        position += 1
        if words[position][1] == "(":
            while words[position][1] != ")":
                position += 1
                if words[position][0] in ("name", "escaped"):
                    module.ports.append(words[position][1])
                    position += 1
            position += 1
        expect(";")
        while words[position][1] != "endmodule":
            kind, word = words[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                span = parse_range() if words[position][1] == "[" else None
                while True:
                    name = words[position][1]
                    position += 1
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        module.directions[name] = word
                    if words[position][1] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif word == "assign":
                position += 1
                left = parse_bits(module)
                expect("=")
                right = parse_bits(module)
                expect(";")
                if len(left) != len(right):
                    raise Unreadable(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            elif kind in ("name", "escaped"):
                master = word
                name = words[position + 1][1]
                position += 2
                expect("(")
                connections = {}
                while words[position][1] != ")":
                    if words[position][1] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = words[position][1]
                    position += 1
                    expect("(")
                    connections[pin] = parse_bits(module) if words[position][1] != ")" else []
                    expect(")")
                position += 1
                expect(";")
                module.instances.append(Instance(master, name, connections))
            else:
                raise Unreadable(f"{path}: cannot read the statement at '{word}' in {module.name}")
        position += 1
        yield module


# LEF and DEF

class Master(collections.namedtuple("Master", "width height kind subclass")):
    """A LEF macro's size in microns and its CLASS, such as CORE SPACER or BLOCK."""

    @property
    def area(self):
        return self.width * self.height


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        found = {}
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2 and name is None:
                    name = words[1]
                    found = {}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4 and "size" not in found:
                    found["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and len(words) >= 2 and "class" not in found:
                    subclass = words[2].rstrip(";") if len(words) > 2 else ""
                    found["class"] = (words[1].rstrip(";"), subclass)
                elif words == ["END", name]:
                    if "size" not in found or "class" not in found:
                        raise Unreadable(f"{path}: MACRO {name} has no SIZE or CLASS")
                    masters[name] = Master(*found["size"], *found["class"])
                    name = None
        if name is not None:
            raise Unreadable(f"{path}: MACRO {name} is not closed")
    if not masters:
        raise Unreadable(f"no MACRO in {', '.join(paths)}")
    return masters


def read_def_components(path):
    """(instance, master) of every component, with the escapes taken out of the names."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no COMPONENTS section")
    components = []
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: cannot read the component '{statement[:60]}'")
        components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != int(match.group(1)):
        raise Unreadable(f"{path}: {len(components)} components read, the section declares {match.group(1)}")
    return components
