#!/usr/bin/env python3
"""South pin list of the top from its routed DEF, checked against the converter partition's order."""

import argparse
import re
import sys


class Unreadable(Exception):
    pass


# DEF pins

def read_def_pins(path):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", " ", handle.read())
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.S | re.M)
    if not units or not die or not section:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS section")
    if not re.search(r"^\s*END\s+DESIGN\b", text, re.M):
        raise Unreadable(f"{path}: no END DESIGN")
    scale = float(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())

    body = section.group(2).strip()
    items = [item.strip() for item in body.split(";") if item.strip()]
    if len(items) != int(section.group(1)):
        raise Unreadable(f"{path}: PINS declares {section.group(1)} entries and holds {len(items)}")
    pins = {}
    for item in items:
        words = item.split()
        if words[0] != "-":
            raise Unreadable(f"{path}: cannot read '{item[:40]}' in PINS")
        name = words[1].replace("\\", "")
        fields = dict(re.findall(r"\+\s*(DIRECTION|USE)\s+(\S+)", item))
        if fields.get("USE", "SIGNAL") in ("POWER", "GROUND"):
            continue
        shapes = re.findall(r"\+\s*LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        places = re.findall(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        if len(shapes) != 1 or len(places) != 1:
            raise Unreadable(f"{path}: pin {name} has {len(shapes)} shapes and {len(places)} placements, one of each is read")
        layer, *corners = shapes[0]
        _, x, y, orient = places[0]
        box = placed_shape([int(value) for value in corners], int(x), int(y), orient, path, name)
        pins[name] = {
            "direction": fields.get("DIRECTION", "").lower(),
            "layer": layer,
            "box": tuple(value / scale for value in box),
        }
    return die_box, pins


def placed_shape(corners, x, y, orient, path, name):
    """The pin shape in die coordinates, for a shape given around the pin's placement point."""
    x1, y1, x2, y2 = corners
    turns = {
        "N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v), "W": lambda u, v: (-v, u), "E": lambda u, v: (v, -u),
        "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v), "FW": lambda u, v: (v, u), "FE": lambda u, v: (-v, -u),
    }
    if orient not in turns:
        raise Unreadable(f"{path}: pin {name} has orientation {orient}")
    points = [turns[orient](u, v) for u, v in ((x1, y1), (x2, y2))]
    xs = sorted(point[0] + x for point in points)
    ys = sorted(point[1] + y for point in points)
    return xs[0], ys[0], xs[1], ys[1]


# Ports of the netlist

def read_ports(path, top):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", handle.read(), flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Unreadable(f"{path}: no module {top}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", module.group(1), re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if not name:
                continue
            if high:
                step = -1 if int(high) >= int(low) else 1
                bits = [f"{name}[{index}]" for index in range(int(low), int(high) - step, -step)]
            else:
                bits = [name]
            ports[name] = (direction, bits)
    if not ports:
        raise Unreadable(f"{path}: module {top} has no ports")
    return ports


def expected_order(order, buses, ports):
    """Pin names in converter order. An item ending in '*' is a group prefix, which takes each bus in turn."""
    pins = []
    for item in order:
        if item.endswith("*"):
            prefix = item[:-1]
            for bus in buses:
                port = prefix + bus
                if port not in ports:
                    raise Unreadable(f"the netlist has no port {port}")
                pins.extend((bit, ports[port][0], port) for bit in ports[port][1])
        else:
            if item not in ports:
                raise Unreadable(f"the netlist has no port {item}")
            pins.extend((bit, ports[item][0], item) for bit in ports[item][1])
    return pins


# Checks

def check(die, pins, expected):
    failures = []
    south = sorted((name for name, pin in pins.items() if abs(pin["box"][1] - die[1]) < 1e-6),
                   key=lambda name: (pins[name]["box"][0] + pins[name]["box"][2]) / 2)
    wanted = [name for name, _, _ in expected]
    wanted_set = set(wanted)

    for name, direction, _ in expected:
        if name not in pins:
            failures.append(f"{name} is missing from the DEF")
        elif name not in south:
            failures.append(f"{name} is not on the south edge")
        elif pins[name]["direction"] != direction:
            failures.append(f"{name} is {pins[name]['direction']} in the DEF and {direction} in the netlist")
    for name in south:
        if name not in wanted_set:
            failures.append(f"{name} is on the south edge but not in the converter order")

    placed = [name for name in south if name in wanted_set]
    present = [name for name in wanted if name in placed]
    for index, (found, expect) in enumerate(zip(placed, present)):
        if found != expect:
            centre = (pins[found]["box"][0] + pins[found]["box"][2]) / 2
            failures.append(f"position {index}: {found} at x = {centre:.2f} um where the order has {expect}")
    return south, failures


# Outputs

def write_table(path, south, pins):
    with open(path, "w") as handle:
        handle.write("pin\tdirection\tlayer\tx_um\ty_um\twidth_um\theight_um\n")
        for name in south:
            pin = pins[name]
            x1, y1, x2, y2 = pin["box"]
            handle.write(f"{name}\t{pin['direction']}\t{pin['layer']}\t{(x1 + x2) / 2:.3f}\t{(y1 + y2) / 2:.3f}"
                         f"\t{x2 - x1:.3f}\t{y2 - y1:.3f}\n")


def write_rst(path, expected, pins, source, build):
    rows = []
    for port in dict.fromkeys(port for _, _, port in expected):
        bits = [name for name, _, owner in expected if owner == port]
        centres = [(pins[name]["box"][0] + pins[name]["box"][2]) / 2 for name in bits]
        sizes = {(round(pins[name]["box"][2] - pins[name]["box"][0], 3), round(pins[name]["box"][3] - pins[name]["box"][1], 3))
                 for name in bits}
        layers = {pins[name]["layer"] for name in bits}
        pitches = {round(second - first, 3) for first, second in zip(centres, centres[1:])}
        label = f"``{bits[0]}``" if len(bits) == 1 else f"``{bits[0]}`` to ``[{bits[-1].rsplit('[', 1)[1]}``"
        span = f"{centres[0]:,.2f}" if len(bits) == 1 else f"{centres[0]:,.2f} to {centres[-1]:,.2f}"
        pitch = ", ".join(f"{value:.2f}" for value in sorted(pitches)) if pitches else ""
        size = ", ".join(f"{width:.2f} x {height:.2f}" for width, height in sorted(sizes))
        rows.append((label, pins[bits[0]]["direction"], str(len(bits)), ", ".join(sorted(layers)), span, pitch, size))

    heads = ("Pins", "Direction", "Count", "Layer", "x of the centres (um)", "Pitch (um)", "Size (um)")
    widths = [max(len(head), *(len(row[index]) for row in rows)) for index, head in enumerate(heads)]
    rule = " ".join("=" * width for width in widths)
    lines = [
        f".. Generated by scripts/south_pins.py from {source} of build {build}. Do not edit: make integration-doc",
        "   writes it again.",
        "",
        rule,
        " ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(),
        rule,
    ]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the top")
    parser.add_argument("--netlist", required=True, help="netlist of the top, for the ports and their widths")
    parser.add_argument("--top", required=True)
    parser.add_argument("--order", nargs="+", required=True, help="ports and group prefixes (ending in *), west to east")
    parser.add_argument("--buses", nargs="+", required=True, help="buses of each group, in order")
    parser.add_argument("--out", help="pin list (TSV)")
    parser.add_argument("--rst", help="table of the buses and their spans (reStructuredText)")
    parser.add_argument("--build", default="unknown", help="build name for the table's first line")
    args = parser.parse_args()

    try:
        die, pins = read_def_pins(args.def_path)
        ports = read_ports(args.netlist, args.top)
        expected = expected_order(args.order, args.buses, ports)
    except (Unreadable, OSError, ValueError) as error:
        print(f"south_pins: ERROR: {error}", file=sys.stderr)
        return 2

    south, failures = check(die, pins, expected)
    print(f"{args.def_path}: {len(south)} signal pins on the south edge, {len(expected)} in the converter order")
    for failure in failures:
        print(f"MISMATCH {failure}")
    if failures:
        print(f"south_pins: FAIL ({len(failures)} mismatches)")
        return 1
    if args.out:
        write_table(args.out, south, pins)
    if args.rst:
        write_rst(args.rst, expected, pins, args.def_path, args.build)
    print("south_pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
