#!/usr/bin/env python3
"""Check a gate netlist, a DEF or a GDS against the approved cell list, and a netlist or DEF against the clock-tree rule and the rule that every cell drives a load."""

import argparse
import collections
import fnmatch
import json
import os
import re
import sys


class Unreadable(Exception):
    pass


def read_list(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                names.add(line.split()[0])
    if not names:
        raise Unreadable(f"{path}: empty list")
    return names


# Structural Verilog

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.S | re.X)


def verilog_tokens(text, path):
    position = 0
    line = 1
    words = []
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
        position = match.end()
        if match.lastgroup == "space":
            line += match.group(0).count("\n")
            continue
        word = match.group(0)
        if match.lastgroup == "escaped":
            word = word[1:]
        words.append((match.lastgroup, word, line))
    return words


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.assigns = []
        self.instances = []


def parse_verilog(path):
    with open(path) as handle:
        words = verilog_tokens(handle.read(), path)
    position = 0
    modules = {}

    def fail(message):
        line = words[min(position, len(words) - 1)][2] if words else 0
        raise Unreadable(f"{path}:{line}: {message}")

    def peek(offset=0):
        return words[position + offset][1] if position + offset < len(words) else None

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            fail("file ends early")
        word = words[position][1]
        if expected is not None and word != expected:
            fail(f"expected '{expected}', found '{word}'")
        position += 1
        return word

    def number():
        word = take()
        if not word.isdigit():
            fail(f"expected a number, found '{word}'")
        return int(word)

    def bit_range():
        take("[")
        high = number()
        take(":")
        low = number()
        take("]")
        return high, low

    def expression():
        if peek() == "{":
            take("{")
            parts = []
            while True:
                if words[position][0] == "number" and peek(1) == "{":
                    count = number()
                    take("{")
                    inner = expression()
                    take("}")
                    parts.append(("repeat", count, inner))
                else:
                    parts.append(expression())
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return ("concat", parts)
        kind = words[position][0] if position < len(words) else None
        if kind == "number":
            return ("const", take())
        if kind not in ("name", "escaped"):
            fail(f"unexpected '{peek()}' in an expression")
        name = take()
        if peek() == "[":
            take("[")
            high = number()
            if peek() == ":":
                take(":")
                low = number()
                take("]")
                return ("slice", name, high, low)
            take("]")
            return ("bit", name, high)
        return ("net", name)

    while position < len(words):
        take("module")
        module = Module(take())
        if peek() == "(":
            take("(")
            while peek() != ")":
                module.ports.append(take())
                if peek() == ",":
                    take(",")
            take(")")
        take(";")
        while peek() != "endmodule":
            word = peek()
            if word is None:
                fail("file ends inside a module")
            if word in ("input", "output", "inout", "wire"):
                take()
                span = bit_range() if peek() == "[" else None
                while True:
                    name = take()
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        module.directions[name] = word
                    if peek() == ",":
                        take(",")
                        continue
                    take(";")
                    break
            elif word == "assign":
                take()
                left = expression()
                take("=")
                right = expression()
                take(";")
                module.assigns.append((left, right))
            else:
                cell = take()
                if peek() == "#":
                    fail("parameters on an instance")
                name = take()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression() if peek() != ")" else None
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, name, pins))
        take("endmodule")
        modules[module.name] = module
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules


def bits_of(module, expr):
    kind = expr[0]
    if kind == "const":
        return ["const"] * max(1, constant_width(expr[1]))
    if kind == "net":
        span = module.ranges.get(expr[1])
        if span is None:
            return [expr[1]]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{expr[1]}[{index}]" for index in range(high, low + step, step)]
    if kind == "bit":
        return [f"{expr[1]}[{expr[2]}]"]
    if kind == "slice":
        step = -1 if expr[2] >= expr[3] else 1
        return [f"{expr[1]}[{index}]" for index in range(expr[2], expr[3] + step, step)]
    if kind == "repeat":
        return bits_of(module, expr[2]) * expr[1]
    return [bit for part in expr[1] for bit in bits_of(module, part)]


def constant_width(text):
    if "'" in text:
        size = text.split("'")[0]
        return int(size) if size else 32
    return 32


def flatten(modules, top):
    """Yield (cell, instance path, {pin: [nets]}) with nets named at the top, and the port list of the top."""
    aliases = {}

    def find(net):
        while aliases.get(net, net) != net:
            net = aliases[net]
        return net

    def join(first, second):
        first, second = find(first), find(second)
        if first != second and "const" not in (first, second):
            aliases[second] = first

    cells = []

    def walk(module, prefix, port_map, depth):
        if depth > 32:
            raise Unreadable(f"hierarchy deeper than 32 levels at {prefix}")

        def net(bit):
            if bit == "const":
                return bit
            return port_map.get(bit, prefix + bit)

        for left, right in module.assigns:
            left_bits, right_bits = bits_of(module, left), bits_of(module, right)
            if len(left_bits) != len(right_bits):
                raise Unreadable(f"{module.name}: assign of unequal widths")
            for a, b in zip(left_bits, right_bits):
                if b != "const":
                    join(net(a), net(b))
        for cell, name, pins in module.instances:
            connected = {pin: [net(bit) for bit in bits_of(module, expr)] for pin, expr in pins.items() if expr}
            if cell in modules:
                child = modules[cell]
                child_map = {}
                for pin, nets in connected.items():
                    if pin not in child.directions:
                        raise Unreadable(f"{cell} has no port {pin}")
                    port_bits = bits_of(child, ("net", pin))
                    if len(port_bits) != len(nets):
                        raise Unreadable(f"{prefix}{name}.{pin}: width {len(nets)} against {len(port_bits)}")
                    child_map.update(zip(port_bits, nets))
                walk(child, f"{prefix}{name}/", child_map, depth + 1)
            else:
                cells.append((cell, prefix + name, connected))

    walk(modules[top], "", {}, 0)
    resolved = [(cell, name, {pin: [find(net) for net in nets] for pin, nets in pins.items()})
                for cell, name, pins in cells]
    return resolved, find


def read_netlist(path, top):
    modules = parse_verilog(path)
    if top is None:
        used = {cell for module in modules.values() for cell, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise Unreadable(f"{path}: cannot tell the top among {sorted(tops)}; give --top")
        top = tops[0]
    if top not in modules:
        raise Unreadable(f"{path}: no module {top}")
    cells, find = flatten(modules, top)
    module = modules[top]
    ports = {}
    for port in module.ports:
        if port not in module.directions:
            raise Unreadable(f"{path}: port {port} has no direction")
        for bit in bits_of(module, ("net", port)):
            ports[find(bit)] = (bit, module.directions[port])
    return cells, ports, set()


# DEF

def read_def(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", " ", text)
    sections = {}
    declared = {}
    for match in re.finditer(r"^\s*(COMPONENTS|NETS|PINS)\s+(\d+)\s*;(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        sections[match.group(1)] = match.group(3)
        declared[match.group(1)] = int(match.group(2))
    for required in ("COMPONENTS", "NETS"):
        if required not in sections:
            raise Unreadable(f"{path}: no {required} section")
    if not re.search(r"^\s*END\s+DESIGN\b", text, re.M):
        raise Unreadable(f"{path}: no END DESIGN")

    def statements(body, section):
        body = body.strip()
        if not body:
            return []
        if not body.endswith(";"):
            raise Unreadable(f"{path}: {section} does not end with ';'")
        items = [item.strip() for item in body[:-1].split(";")]
        for item in items:
            if not item.startswith("-"):
                raise Unreadable(f"{path}: cannot read '{item[:40]}' in {section}")
        if len(items) != declared[section]:
            raise Unreadable(f"{path}: {section} declares {declared[section]} entries and holds {len(items)}")
        return items

    components = {}
    for item in statements(sections["COMPONENTS"], "COMPONENTS"):
        words = item.split()
        if len(words) < 3:
            raise Unreadable(f"{path}: cannot read component '{item[:40]}'")
        components[words[1].replace("\\", "")] = words[2]

    ports = {}
    for item in statements(sections.get("PINS", ""), "PINS"):
        words = item.split()
        net = words[words.index("NET") + 1] if "NET" in words else None
        direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else None
        if net is None or direction is None:
            raise Unreadable(f"{path}: pin without net or direction: '{item[:40]}'")
        ports[net] = (words[1], direction)

    pins_by_instance = collections.defaultdict(dict)
    clock_nets = set()
    for item in statements(sections["NETS"], "NETS"):
        head = item.split("+", 1)
        words = head[0].split()
        net = words[1]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
            if instance == "PIN":
                continue
            instance = instance.replace("\\", "")
            if instance not in components:
                raise Unreadable(f"{path}: net {net} names unknown component {instance}")
            pins_by_instance[instance][pin] = [net]
        if len(head) > 1 and re.search(r"\+\s*USE\s+CLOCK\b", "+" + head[1]):
            clock_nets.add(net)
    cells = [(cell, name, pins_by_instance.get(name, {})) for name, cell in components.items()]
    return cells, ports, clock_nets


# GDS

def read_via_names(paths):
    """Names of the vias that a DEF (VIAS) or a LEF (VIA) defines."""
    names = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        if path.endswith(".def"):
            section = re.search(r"^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS\b", text, re.S | re.M)
            if section:
                names.update(re.findall(r"^\s*-\s+(\S+)", section.group(1), re.M))
        else:
            names.update(re.findall(r"^\s*VIA\s+(\S+)", text, re.M | re.I))
    return names


def read_gds(path, top, via_paths):
    """The cells placed in the top structure, one entry per instance, and the count of via instances."""
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise Unreadable(f"{path}: the klayout module is needed for a GDS ({error})")
    if not via_paths:
        raise Unreadable(f"{path}: a GDS needs --vias, the DEF and LEF that define its vias")
    vias = read_via_names(via_paths)
    layout = kdb.Layout()
    layout.read(path)
    if top is None:
        tops = [cell.name for cell in layout.top_cells()]
        if len(tops) != 1:
            raise Unreadable(f"{path}: cannot tell the top among {sorted(tops)}; give --top")
        top = tops[0]
    if not layout.has_cell(top):
        raise Unreadable(f"{path}: no structure {top}")
    cells = []
    via_count = 0
    for instance in layout.cell(top).each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("VIA_") and name[4:] in vias:
            via_count += instance.size()
            continue
        cells.extend((name, f"{name}#{len(cells) + index}", {}) for index in range(instance.size()))
    return cells, {}, set(), via_count


# Rules

# Spare cells are named spare_cNN_KIND_I, and each kind is one cell of the
# kit at any drive. Revision cells are the tie cells whose instance names
# match the pattern given. Both may drive nothing by design.
SPARE_NAME = re.compile(r"^spare_c[0-9]{2}_([a-z0-9]+)_[0-9]+$")
SPARE_KINDS = {
    "dfrbpq": r"sg13g2_dfrbpq_[0-9]+", "sdfrbpq": r"sg13g2_sdfrbpq_[0-9]+", "nand2": r"sg13g2_nand2_[0-9]+", "nor2": r"sg13g2_nor2_[0-9]+",
    "nand3": r"sg13g2_nand3_[0-9]+", "nor3": r"sg13g2_nor3_[0-9]+", "a21oi": r"sg13g2_a21oi_[0-9]+",
    "o21ai": r"sg13g2_o21ai_[0-9]+", "mux2": r"sg13g2_mux2_[0-9]+", "xor2": r"sg13g2_xor2_[0-9]+",
    "inv": r"sg13g2_inv_[0-9]+", "buf": r"sg13g2_buf_[0-9]+", "tielo": r"sg13g2_tielo", "tiehi": r"sg13g2_tiehi",
}
REVISION_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")


def unloaded_class(name, cell, revision_pattern):
    """'spare' or 'revision' for a cell that may drive nothing, else None."""
    match = SPARE_NAME.match(name)
    if match and match.group(1) in SPARE_KINDS and re.fullmatch(SPARE_KINDS[match.group(1)], cell):
        return "spare"
    if revision_pattern and cell in REVISION_CELLS and fnmatch.fnmatchcase(name, revision_pattern):
        return "revision"
    return None


def check(cells, ports, use_clock, approved, clock_tree, macros, library, library_macros, clocks, has_nets=True,
          revision_pattern=None):
    violations = []
    counts = collections.Counter(cell for cell, _, _ in cells)
    for cell, count in sorted(counts.items()):
        if cell in approved or cell in macros:
            continue
        violations.append(f"{cell}: {count} instance(s) outside the approved list")

    loads = collections.defaultdict(list)
    pins_of = {name: pins for _, name, pins in cells}
    for cell, name, pins in cells:
        for pin, nets in pins.items():
            for net in nets:
                loads[net].append((cell, name, pin))

    roots = set(use_clock)
    for clock in clocks:
        found = [net for net, (bit, direction) in ports.items() if bit == clock and direction == "input"]
        if not found:
            raise Unreadable(f"clock port {clock} not found")
        roots.update(found)

    clock_nets = set()
    pending = list(roots)
    on_tree = {}
    while pending:
        net = pending.pop()
        if net in clock_nets or net == "const":
            continue
        clock_nets.add(net)
        for cell, name, pin in loads.get(net, []):
            info = library.get(cell)
            if info is None or cell in macros or cell in library_macros:
                continue
            if info["flop"] or info["latch"]:
                continue
            if info["clock_gate"] and pin not in info["gate_clock_pin"]:
                continue
            outputs = info["gate_out_pin"] if info["clock_gate"] else info["outputs"]
            if not outputs:
                continue
            on_tree[name] = cell
            for output in outputs:
                pending.extend(pins_of[name].get(output, []))
    for name, cell in sorted(on_tree.items()):
        if cell not in clock_tree:
            violations.append(f"{name} ({cell}) is on a clock net and is not a clock-tree cell")

    # A GDS has no nets, so loads are judged on the netlists and DEFs only.
    unloaded = unloaded_cells(cells, ports, library) if has_nets else []
    meant = collections.defaultdict(list)
    for name, cell, pins in unloaded:
        kind = unloaded_class(name, cell, revision_pattern)
        if kind:
            meant[kind].append((name, cell))
        else:
            violations.append(f"{name} ({cell}) drives no load from {', '.join(pins)}")
    return violations, counts, len(clock_nets), len(on_tree), len(unloaded), meant


def base_pin(pin):
    return re.sub(r"\[[0-9]+\]$", "", pin)


def unloaded_cells(cells, ports, library):
    """Cells none of whose outputs reaches a cell input or an output port.

    A net is loaded when it reaches an input or inout of a cell, or an
    output or inout port. A pin of a hardened block counts as a load, since
    the netlist gives no directions for it. Only the whole cell is judged:
    a flop serves through Q or Q_N, and an SRAM or a partition through any
    of its data bits, so an unused complement or unused word bits are meant.
    """
    loaded = {net for net, (_, direction) in ports.items() if direction in ("output", "inout")}
    for cell, _, pins in cells:
        info = library.get(cell)
        for pin, nets in pins.items():
            if info is None or base_pin(pin) in info["inputs"] or base_pin(pin) in info["inouts"]:
                loaded.update(nets)
    loaded.discard("const")

    found = []
    for cell, name, pins in cells:
        info = library.get(cell)
        if info is None or not info["outputs"]:
            continue
        outputs = [pin for pin in pins if base_pin(pin) in info["outputs"]]
        if any(net in loaded for pin in outputs for net in pins[pin]):
            continue
        found.append((name, cell, sorted(outputs) or sorted(info["outputs"])))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate netlist (.v), DEF (.def) or GDS (.gds)")
    parser.add_argument("--lists", required=True, help="folder of approved.txt, clock_tree.txt and pins.json")
    parser.add_argument("--top", help="top module of a netlist")
    parser.add_argument("--clock", action="append", default=[], help="clock input port")
    parser.add_argument("--macro", action="append", default=[], help="macro or hardened block allowed as a cell")
    parser.add_argument("--vias", action="append", default=[], help="DEF or LEF whose vias a GDS places as structures")
    parser.add_argument("--revision-cells", metavar="PATTERN",
                        help="instance name pattern of the revision cells, whose unused tie cells drive nothing")
    args = parser.parse_args()

    try:
        approved = read_list(os.path.join(args.lists, "approved.txt"))
        clock_tree = read_list(os.path.join(args.lists, "clock_tree.txt"))
        with open(os.path.join(args.lists, "pins.json")) as handle:
            views = json.load(handle)
        library = views["cells"]
        if not os.path.isfile(args.design):
            raise Unreadable(f"{args.design}: no such file")
        if args.design.endswith(".def"):
            cells, ports, use_clock = read_def(args.design)
        elif args.design.endswith(".v"):
            cells, ports, use_clock = read_netlist(args.design, args.top)
        elif args.design.endswith(".gds"):
            if args.clock:
                raise Unreadable(f"{args.design}: a GDS has no nets, so the clock-tree rule cannot be checked on it")
            cells, ports, use_clock, _ = read_gds(args.design, args.top, args.vias)
        else:
            raise Unreadable(f"{args.design}: neither .v, .def nor .gds")
        if not cells:
            raise Unreadable(f"{args.design}: no cells")
        if args.revision_cells is not None and not args.revision_cells.strip():
            raise Unreadable("--revision-cells is empty")
        violations, counts, clock_net_count, tree_count, unloaded_count, meant = check(
            cells, ports, use_clock, approved, clock_tree, set(args.macro), library, set(views["macros"]), args.clock,
            has_nets=not args.design.endswith(".gds"), revision_pattern=args.revision_cells)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"check_cells: ERROR: {error}", file=sys.stderr)
        return 2

    total = sum(counts.values())
    flops = sum(count for cell, count in counts.items() if library.get(cell, {}).get("flop"))
    gates = sum(count for cell, count in counts.items() if library.get(cell, {}).get("clock_gate"))
    macros = sum(count for cell, count in counts.items() if cell in args.macro)
    loads_judged = (f"{unloaded_count} cells without load ({len(meant['spare'])} spare, {len(meant['revision'])} revision)"
                    if not args.design.endswith(".gds") else "loads not judged (no nets)")
    print(f"{args.design}: {total} cells ({flops} flops, {gates} clock gates, {macros} macros) of {len(counts)} kinds, "
          f"{clock_net_count} clock nets, {tree_count} cells on clock nets, {loads_judged}")
    for kind, label in (("spare", "SPARE"), ("revision", "REVISION")):
        for name, cell in sorted(meant[kind]):
            print(f"{label} {name} ({cell}) drives no load, as a {kind} cell")
        if meant[kind]:
            print(f"{len(meant[kind])} {kind} cells drive no load by design")
    for violation in violations:
        print(f"VIOLATION {violation}")
    print(f"check_cells: {'FAIL' if violations else 'PASS'} ({len(violations)} violations)")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
