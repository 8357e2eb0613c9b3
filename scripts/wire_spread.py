#!/usr/bin/env python3
"""Spread of each signal net's capacitance between the global-route estimate
and sign-off's extraction, and what the spread follows.

For each net that both SPEF files hold, by sign-off's capacitance:
  * sign-off over the estimate;
  * sign-off over the net's routed length on each layer (from the routed DEF)
    times the flow's value for that layer, that is, what per-layer values
    would give with the routes known exactly;
  * the correlation of the first ratio with the mean occupancy of the global
    routes' guides along the net (guides per gcell and layer, over the
    layer's tracks), and with the share of the routed length over macros.
"""

import argparse
import collections
import math
import re
import sys

GCELL_PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42, "TopMetal1": 2.28}
CLASSES = ((0, 5), (5, 20), (20, 80), (80, math.inf))


class Unreadable(Exception):
    pass


def spef_caps(path, design):
    """Total capacitance of each net in fF, and the part of it coupled to
    other nets, by name."""
    names, caps, coupled, unit, in_map, named = {}, {}, {}, None, False, None
    net, in_caps = None, False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                named = line.split()[1].strip('"')
            elif line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                factors = {"PF": 1e3, "FF": 1.0}
                if scale not in factors:
                    raise Unreadable(f"{path}: capacitance unit '{scale}'")
                unit = float(value) * factors[scale]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if unit is None:
                    raise Unreadable(f"{path}: *D_NET before *C_UNIT")
                net = names.get(fields[1], fields[1])
                caps[net] = float(fields[2]) * unit
                coupled[net] = 0.0
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*") and not re.match(r"\*\d+[ :]", line):
                in_caps = False
            elif in_caps and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    coupled[net] += float(fields[3]) * unit
    if not caps:
        raise Unreadable(f"{path}: no *D_NET")
    if named != design:
        raise Unreadable(f"{path} is of design {named}, the DEF of {design}")
    return caps, coupled


def guides(path):
    """Guide boxes of each net: (x0, y0, x1, y1, layer) in database units."""
    result, net = collections.defaultdict(list), None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields == ["("]:
                continue
            if fields == [")"]:
                net = None
            elif len(fields) == 1:
                net = fields[0].replace("\\", "")
            elif len(fields) == 5 and net is not None:
                result[net].append((*map(int, fields[:4]), fields[4]))
            else:
                raise Unreadable(f"{path}:{number}: unread line")
    if not result:
        raise Unreadable(f"{path}: no guides")
    return result


def read_def(path):
    """The routed DEF's database units, its text and its NETS section."""
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match or "\nNETS " not in text or "END NETS" not in text:
        raise Unreadable(f"{path}: no units or no NETS section")
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not design:
        raise Unreadable(f"{path}: no DESIGN")
    return float(match.group(1)), design.group(1), text[text.index("\nNETS "):text.index("END NETS")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--layers", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macros", required=True, help="instance and box in um, one macro a line")
    args = parser.parse_args()
    try:
        run(args)
    except (Unreadable, OSError, ValueError) as error:
        print(f"wire_spread: {error}", file=sys.stderr)
        return 1
    return 0


def run(args):
    import numpy

    values, scale = {}, None
    with open(args.layers) as stream:
        for line in stream:
            layer, _ohms, farads, corner_scale = line.split("\t")
            values[layer] = float(farads)
            scale = float(corner_scale)
    if not values:
        raise Unreadable(f"{args.layers}: no layer values")
    macros = []
    with open(args.macros) as stream:
        for line in stream:
            macros.append(tuple(float(v) for v in line.split("\t")[1:5]))
    if not macros:
        raise Unreadable(f"{args.macros}: no macro")

    unit, design, section = read_def(args.def_path)
    estimate, _ = spef_caps(args.estimate, design)
    signoff, coupled = spef_caps(args.signoff, design)
    boxes = guides(args.guides)

    # occupancy of the guides: wire runs only (a box longer than one gcell)
    gcell = min(min(x1 - x0, y1 - y0) for box in boxes.values() for x0, y0, x1, y1, _ in box)
    usage, cells_of = collections.Counter(), {}
    for net, box in boxes.items():
        cells = set()
        for x0, y0, x1, y1, layer in box:
            if layer not in GCELL_PITCH or (x1 - x0 <= gcell and y1 - y0 <= gcell):
                continue
            for gx in range(x0 // gcell, (x1 - 1) // gcell + 1):
                for gy in range(y0 // gcell, (y1 - 1) // gcell + 1):
                    cells.add((gx, gy, layer))
        cells_of[net] = cells
        for cell in cells:
            usage[cell] += 1
    gcell_um = gcell / unit

    def inside(a, b):
        total = 0.0
        for x0, y0, x1, y1 in macros:
            if a[1] == b[1] and y0 <= a[1] <= y1:
                low, high = sorted((a[0], b[0]))
                total += max(0.0, min(high, x1) - max(low, x0))
            elif a[0] == b[0] and x0 <= a[0] <= x1:
                low, high = sorted((a[1], b[1]))
                total += max(0.0, min(high, y1) - max(low, y0))
        return total

    rows = []
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        if net not in signoff or net not in estimate or not cells_of.get(net):
            continue
        length, over = collections.Counter(), 0.0
        for part in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", statement)[1:]:
            fields = part.split()
            if not fields:
                continue
            layer, previous = fields[0], None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                if previous is None:
                    point = (float(x) / unit, float(y) / unit)
                else:
                    point = (previous[0] if x == "*" else float(x) / unit,
                             previous[1] if y == "*" else float(y) / unit)
                    length[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    if layer in values:
                        over += inside(previous, point)
                previous = point
        per_layer = sum(values.get(layer, 0.0) * um for layer, um in length.items()) * scale
        wire = sum(um for layer, um in length.items() if layer in values)
        if per_layer <= 0:
            continue
        occupancy = sum(usage[cell] * GCELL_PITCH[cell[2]] / gcell_um for cell in cells_of[net]) / len(cells_of[net])
        rows.append((signoff[net], estimate[net], per_layer, occupancy, over / wire, coupled[net] / signoff[net]))
    if len(rows) < 100:
        raise Unreadable(f"only {len(rows)} nets are in both SPEF files, the guides and the DEF")

    table = numpy.array(rows)
    print(f"nets compared: {len(rows)} (routed length per layer times the flow's values, slow scale {scale})")
    print("class (fF)   nets    sign-off / estimate    sign-off / per-layer    correlation of the first ratio with")
    print("                     p10    p50    p90      p10    p50    p90      occupancy  over macros  coupled share")
    for low, high in CLASSES:
        mask = (table[:, 0] >= low) & (table[:, 0] < high)
        if mask.sum() < 10:
            raise Unreadable(f"class {low} to {high} fF has {mask.sum()} nets")
        ratio = table[mask, 0] / table[mask, 1]
        known = table[mask, 0] / table[mask, 2]
        occupancy = numpy.corrcoef(ratio, table[mask, 3])[0, 1]
        share = table[mask, 4]
        macro = numpy.corrcoef(ratio, share)[0, 1] if share.std() > 0 else float("nan")
        coupling = numpy.corrcoef(ratio, table[mask, 5])[0, 1]
        a, b, c = numpy.percentile(ratio, [10, 50, 90])
        d, e, f = numpy.percentile(known, [10, 50, 90])
        name = f"{low}-{high if high != math.inf else 'up'}"
        print(f"{name:10s} {mask.sum():6d}   {a:.3f}  {b:.3f}  {c:.3f}    {d:.3f}  {e:.3f}  {f:.3f}    {occupancy:+.3f}      {macro:+.3f}       {coupling:+.3f}")


if __name__ == "__main__":
    sys.exit(main())
