#!/usr/bin/env python3
"""Approved cell lists of the IHP SG13G2 standard cells, derived from the kit's Liberty."""

import argparse
import itertools
import json
import os
import re
import sys

GENERATOR = "scripts/approved_cells.py"


# Liberty reader

COMMENT = re.compile(r"/\*.*?\*/", re.S)
STATEMENT = re.compile(r'\s*(?:(\})|([A-Za-z_][\w.]*)\s*(?:(:)|(\()))')
VALUE = re.compile(r'[ \t]*("[^"]*"|[^"\n;}]*?)[ \t\r]*(?:;|\n|(?=\}))')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def split_args(text):
    return [arg.strip().strip('"') for arg in re.findall(r'"[^"]*"|[^,]+', text) if arg.strip()]


def parse_liberty(path):
    """Read the groups and attributes of a Liberty file; any statement that is not understood stops the run."""
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read()).replace("\\\n", " ")
    root = Group("root", [])
    stack = [root]
    position = 0
    while True:
        while position < len(text) and (text[position].isspace() or text[position] == ";"):
            position += 1
        if position >= len(text):
            break
        match = STATEMENT.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise SystemExit(f"{path}:{line}: cannot read '{text[position:position + 40].strip()}'")
        if match.group(1):
            stack.pop()
            if not stack:
                raise SystemExit(f"{path}: unbalanced braces")
            position = match.end()
            continue
        name = match.group(2)
        if match.group(3):
            end = VALUE.match(text, match.end())
            if not end:
                raise SystemExit(f"{path}: cannot read the value of {name}")
            stack[-1].attrs[name] = end.group(1).strip().strip('"')
            position = end.end()
            continue
        close = text.find(")", match.end())
        while text.count('"', match.end(), close) % 2:
            close = text.find(")", close + 1)
        if close < 0:
            raise SystemExit(f"{path}: unclosed parenthesis after {name}")
        args = split_args(text[match.end():close])
        after = close + 1
        while after < len(text) and text[after] in " \t\r":
            after += 1
        if after < len(text) and text[after] == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position = after + 1
        else:
            stack[-1].attrs.setdefault(name, args)
            position = after
    if len(stack) != 1:
        raise SystemExit(f"{path}: file ends inside a group")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise SystemExit(f"{path}: expected one library group")
    return libraries[0]


# Boolean functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^])")


def parse_function(text):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{text}'")
        items.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    items.append(None)
    position = 0

    def peek():
        return items[position]

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        word = take()
        if word == "!":
            return ("not", primary())
        if word == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(f"unbalanced parentheses in '{text}'")
            node = inner
        elif word in ("0", "1"):
            node = ("const", int(word))
        elif word and re.match(r"[A-Za-z_]", word):
            node = ("var", word)
        else:
            raise ValueError(f"unexpected '{word}' in '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    # precedence from high to low: ! and ', ^, and, or
    def xor_term():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def product():
        node = xor_term()
        while peek() in ("*", "&") or (peek() and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def expression():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    tree = expression()
    if peek() is not None:
        raise ValueError(f"trailing text in '{text}'")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def truth_table(tree, inputs):
    return [evaluate(tree, dict(zip(inputs, bits))) for bits in itertools.product((0, 1), repeat=len(inputs))]


# Cell classes

def first_delay(pin):
    """Mean of the first entries of the cell_rise and cell_fall tables of a pin's arcs."""
    values = []
    for timing in pin.find("timing"):
        for table in timing.find("cell_rise") + timing.find("cell_fall"):
            raw = table.attrs.get("values")
            if raw:
                values.append(float(re.split(r"[,\s]+", " ".join(raw).strip())[0]))
    return sum(values) / len(values) if values else None


def describe(cell, widths=None):
    widths = widths or {}
    pins = {}
    for pin in cell.find("pin"):
        for name in pin.args:
            pins[name] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            for name in pin.args:
                pins[name] = pin
        pins.setdefault(bus.args[0], bus)
    inputs = sorted(name for name, pin in pins.items() if pin.attrs.get("direction") == "input")
    outputs = sorted(name for name, pin in pins.items() if pin.attrs.get("direction") == "output")
    inouts = sorted(name for name, pin in pins.items() if pin.attrs.get("direction") == "inout")
    info = {
        "name": cell.args[0],
        "area": float(cell.attrs.get("area", 0)),
        "inputs": inputs,
        "outputs": outputs,
        "inouts": inouts,
        "clock_pins": sorted(name for name, pin in pins.items() if pin.attrs.get("clock") == "true"),
        "gate_clock_pin": [name for name, pin in pins.items() if pin.attrs.get("clock_gate_clock_pin") == "true"],
        "gate_out_pin": [name for name, pin in pins.items() if pin.attrs.get("clock_gate_out_pin") == "true"],
        "clock_gate": "clock_gating_integrated_cell" in cell.attrs,
        "flop": bool(cell.find("ff") or cell.find("ff_bank")),
        "latch": bool(cell.find("latch") or cell.find("latch_bank")),
        "three_state": any("three_state" in pins[name].attrs for name in outputs + inouts),
        "bus_hold": any(pins[name].attrs.get("driver_type") == "bus_hold" for name in pins),
        "filler": cell.attrs.get("is_filler_cell") == "true",
        "functions": {name: pins[name].attrs["function"] for name in outputs if "function" in pins[name].attrs},
        "max_capacitance": {name: float(pins[name].attrs["max_capacitance"])
                            for name in outputs if "max_capacitance" in pins[name].attrs},
        "delay": {name: first_delay(pins[name]) for name in outputs},
        "widths": {bus.args[0]: widths[bus.attrs["bus_type"]] for bus in cell.find("bus")},
    }
    return info


def classify(cells):
    """Return {cell: reason} for every cell that the approved list drops."""
    dropped = {}
    plain = {}
    for name, info in cells.items():
        if info["three_state"]:
            dropped[name] = "three-state output"
            continue
        if info["bus_hold"]:
            dropped[name] = "bus holder, which only serves three-state nets"
            continue
        if info["latch"] and not info["clock_gate"]:
            dropped[name] = "stand-alone latch"
            continue
        if info["flop"] or info["clock_gate"] or len(info["outputs"]) != 1:
            continue
        output = info["outputs"][0]
        if output not in info["functions"]:
            continue
        tree = parse_function(info["functions"][output])
        used = sorted(variables(tree))
        if used != info["inputs"]:
            raise SystemExit(f"{name}: function {info['functions'][output]} does not use the inputs {info['inputs']}")
        table = truth_table(tree, used)
        plain[name] = (used, table)
        if len(used) >= 5:
            dropped[name] = f"{len(used)}-input function {info['functions'][output]}"
        elif len(used) == 4 and min(table.count(0), table.count(1)) == 1:
            dropped[name] = f"four-input single-level gate {info['functions'][output]}"

    # Delay cells are buffers far slower than the fastest buffer at the smallest slew and load.
    buffers = {name: cells[name]["delay"][cells[name]["outputs"][0]]
               for name, (used, table) in plain.items() if len(used) == 1 and table == [0, 1]}
    fastest = min(delay for delay in buffers.values() if delay is not None)
    for name, delay in buffers.items():
        if delay is None:
            raise SystemExit(f"{name}: buffer without delay tables")
        if delay > 2.0 * fastest:
            dropped[name] = f"delay cell ({delay:.3f} ns against {fastest:.3f} ns for the fastest buffer)"
    return dropped, plain


def clock_tree_cells(cells, dropped, plain):
    """Clock gates, and inverters and buffers of at least four times the weakest one's drive."""
    chosen = {}
    for name, info in cells.items():
        if name in dropped:
            continue
        if info["clock_gate"]:
            chosen[name] = "integrated clock gate"
    for table_kind, label in (([0, 1], "buffer"), ([1, 0], "inverter")):
        members = {name: cells[name]["max_capacitance"][cells[name]["outputs"][0]]
                   for name, (used, table) in plain.items() if len(used) == 1 and table == table_kind and name not in dropped}
        weakest = min(members.values())
        for name, capacitance in members.items():
            drive = capacitance / weakest
            if drive >= 4.0 - 1e-6:
                chosen[name] = f"{label}, drive {drive:.0f}"
    return chosen


def write_list(path, names, reasons, title):
    with open(path, "w") as handle:
        handle.write(f"# {title}\n# Generated by {GENERATOR} from the kit's Liberty; do not edit.\n")
        for name in sorted(names):
            reason = reasons.get(name, "")
            handle.write(f"{name}\t{reason}\n" if reason else f"{name}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser.add_argument("--lib", default=os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"))
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of a macro, for its pin directions")
    parser.add_argument("--out", required=True, help="folder for the lists")
    args = parser.parse_args()

    library = parse_liberty(args.lib)
    cells = {cell.args[0]: describe(cell) for cell in library.find("cell")}
    if not cells:
        raise SystemExit(f"{args.lib}: no cells")
    dropped, plain = classify(cells)
    approved = sorted(set(cells) - set(dropped))
    clock_tree = clock_tree_cells(cells, dropped, plain)

    macros = {}
    for path in args.macro_lib:
        macro_library = parse_liberty(path)
        widths = {kind.args[0]: int(kind.attrs["bit_width"]) for kind in macro_library.find("type")}
        for cell in macro_library.find("cell"):
            macros[cell.args[0]] = describe(cell, widths)

    os.makedirs(args.out, exist_ok=True)
    write_list(os.path.join(args.out, "approved.txt"), approved, {},
               "Approved standard cells")
    write_list(os.path.join(args.out, "dont_use.txt"), dropped, dropped,
               "Cells outside the approved list, barred from synthesis and every repair step")
    write_list(os.path.join(args.out, "clock_tree.txt"), clock_tree, clock_tree,
               "Cells allowed on clock nets")
    pins = {name: {key: info[key] for key in ("inputs", "outputs", "inouts", "clock_pins", "gate_clock_pin",
                                               "gate_out_pin", "clock_gate", "flop", "latch", "widths")}
            for name, info in list(cells.items()) + list(macros.items())}
    with open(os.path.join(args.out, "pins.json"), "w") as handle:
        json.dump({"generator": GENERATOR, "library": os.path.basename(args.lib),
                   "macros": sorted(macros), "cells": pins}, handle, indent=1, sort_keys=True)

    with open(os.path.join(args.out, "stubs.v"), "w") as handle:
        handle.write(f"// Port declarations of the kit's cells and macros, for lint\n// Generated by {GENERATOR}; do not edit.\n")
        for name, info in sorted(list(cells.items()) + list(macros.items())):
            ports = []
            for direction in ("input", "output", "inout"):
                for pin in info[direction + "s"]:
                    width = info["widths"].get(pin)
                    ports.append(f"{direction} [{width - 1}:0] {pin}" if width else f"{direction} {pin}")
            handle.write(f"module {name}({', '.join(ports)});\nendmodule\n")

    print(f"{len(cells)} cells: {len(approved)} approved, {len(dropped)} dropped, {len(clock_tree)} for clock trees")
    for name in sorted(dropped):
        print(f"  dropped {name}: {dropped[name]}")


if __name__ == "__main__":
    sys.exit(main())
