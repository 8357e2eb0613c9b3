#!/usr/bin/env python3
"""Layout figures of the integration notes: clock latency of the timing views, supply straps, scan chains and the package's timing."""

import argparse
import bisect
import collections
import re
import sys

import netlist


def rst_table(heads, rows):
    widths = [max(len(head), *(len(row[index]) for row in rows)) for index, head in enumerate(heads)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


# Clock latency from the clock-tree path arcs of a timing view

def table_value(group, templates, transition, path):
    template = templates.get(group.args[0]) if group.args else None
    index = group.attributes.get("index_1") or (template.attributes.get("index_1") if template else None)
    values = group.attributes.get("values")
    if not index or not values:
        raise netlist.Unreadable(f"{path}: a clock-tree table has no index or values")
    points = [float(value) for value in index[0].split(",")]
    delays = [float(value) for value in values[0].split(",")]
    if len(points) != len(delays):
        raise netlist.Unreadable(f"{path}: a clock-tree table is not one-dimensional")
    if transition <= points[0]:
        return delays[0]
    if transition >= points[-1]:
        return delays[-1]
    upper = bisect.bisect_right(points, transition)
    share = (transition - points[upper - 1]) / (points[upper] - points[upper - 1])
    return delays[upper - 1] + share * (delays[upper] - delays[upper - 1])


def clock_latencies(path, transition):
    library = netlist.read_liberty(path)
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    found = {}
    for cell in library.children("cell"):
        for pin in cell.children("pin"):
            for timing in pin.children("timing"):
                kind = timing.attributes.get("timing_type", "")
                kind = kind[0] if isinstance(kind, list) else kind
                if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                    continue
                rise = timing.children("cell_rise")
                if len(rise) != 1:
                    raise netlist.Unreadable(f"{path}: {pin.args[0]} {kind} has no single cell_rise table")
                found.setdefault(pin.args[0], {})[kind[:3]] = table_value(rise[0], templates, transition, path)
    if not found:
        raise netlist.Unreadable(f"{path}: no clock-tree path arcs")
    for pin, pair in found.items():
        if set(pair) != {"min", "max"}:
            raise netlist.Unreadable(f"{path}: {pin} lacks a min or max clock-tree path")
    return found


# Supply straps from the supply pins of a DEF

def supply_straps(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS\b", text, re.S | re.M)
    if not units or not section:
        raise netlist.Unreadable(f"{path}: no UNITS or PINS section")
    scale = float(units.group(1))
    straps = collections.defaultdict(list)
    for item in section.group(1).split(";"):
        use = re.search(r"\+\s*USE\s+(POWER|GROUND)\b", item)
        if not use:
            continue
        net = re.search(r"\+\s*NET\s+(\S+)", item).group(1)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", item)
        if not place:
            raise netlist.Unreadable(f"{path}: supply pin {net} is not placed in orientation N")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            box = [(int(x1) + origin_x) / scale, (int(y1) + origin_y) / scale,
                   (int(x2) + origin_x) / scale, (int(y2) + origin_y) / scale]
            straps[(net, layer)].append(box)
    if not straps:
        raise netlist.Unreadable(f"{path}: no supply pins")
    rows = []
    for (net, layer), boxes in sorted(straps.items()):
        horizontal = all(box[2] - box[0] > box[3] - box[1] for box in boxes)
        low, high = (1, 3) if horizontal else (0, 2)
        centres = sorted((box[low] + box[high]) / 2 for box in boxes)
        along = (0, 2) if horizontal else (1, 3)
        span = f"{min(box[along[0]] for box in boxes):,.2f} to {max(box[along[1]] for box in boxes):,.2f}"
        widths = sorted({round(box[high] - box[low], 3) for box in boxes})
        steps = collections.Counter(round(second - first, 3) for first, second in zip(centres, centres[1:]))
        pitch = steps.most_common(1)[0][0] if steps else 0.0
        regular, extra = longest_run(centres, pitch)
        spread = f"{regular[0]:,.2f} to {regular[-1]:,.2f}" if len(regular) > 1 else f"{regular[0]:,.2f}"
        if extra:
            spread += ", and " + ", ".join(f"{value:,.2f}" for value in extra)
        rows.append((net, layer, "horizontal" if horizontal else "vertical", str(len(centres)),
                     ", ".join(f"{width:.2f}" for width in widths), f"{pitch:.2f}" if pitch else "", spread, span))
    return rows


def longest_run(centres, pitch):
    best = [centres[0]]
    for start in range(len(centres)):
        run = [centres[start]]
        for value in centres[start + 1:]:
            if abs(value - run[-1] - pitch) < 1e-3:
                run.append(value)
        if len(run) > len(best):
            best = run
    return best, [value for value in centres if value not in best]


# Timing of the package as the read-back found it

def readback(path):
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle]
    if not rows or rows[0][:5] != ["level", "mode", "corner", "setup_ns", "hold_ns"] or len(rows) < 2:
        raise netlist.Unreadable(f"{path}: no read-back results")
    if any(len(row) < 5 for row in rows[1:]):
        raise netlist.Unreadable(f"{path}: a read-back row has fewer than five fields")
    return [(row[0], row[1], row[2], f"{float(row[3]):.3f}", f"{float(row[4]):.3f}") for row in rows[1:]]


# Scan chains from the stitch logs

def scan_chains(level, path):
    with open(path) as handle:
        chains = re.findall(r"^scan: chain (\d+) on (\S+), (\d+) flops$", handle.read(), re.M)
    if not chains:
        raise netlist.Unreadable(f"{path}: no scan chains reported")
    return [(level, chain, clock, f"{int(flops):,}") for chain, clock, flops in chains]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", action="append", required=True, metavar="LEVEL:CORNER=LIB",
                        help="timing view of a level at a corner")
    parser.add_argument("--supply-def", action="append", required=True, metavar="LEVEL=DEF")
    parser.add_argument("--scan-log", action="append", required=True, metavar="LEVEL=LOG")
    parser.add_argument("--readback", required=True, help="results of the package read-back")
    parser.add_argument("--transition", type=float, default=0.1, help="input transition at the clock pins (ns)")
    parser.add_argument("--build", default="unknown")
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    def pairs(items):
        for item in items:
            label, _, path = item.partition("=")
            if not label or not path:
                raise netlist.Unreadable(f"{item} is not LABEL=PATH")
            yield label, path

    try:
        latency_rows = []
        for label, path in pairs(args.view):
            level, _, corner = label.partition(":")
            for pin, pair in sorted(clock_latencies(path, args.transition).items()):
                latency_rows.append((level, pin, corner, f"{pair['min']:.3f}", f"{pair['max']:.3f}"))
        strap_rows = [(level,) + row for level, path in pairs(args.supply_def) for row in supply_straps(path)]
        chain_rows = [row for level, path in pairs(args.scan_log) for row in scan_chains(level, path)]
        readback_rows = readback(args.readback)
    except (netlist.Unreadable, OSError, ValueError, AttributeError) as error:
        print(f"integration_figures: ERROR: {error}", file=sys.stderr)
        return 2

    lines = [
        f".. Generated by scripts/integration_figures.py from build {args.build}. Do not edit: make integration-doc",
        "   writes it again. doc/integration.rst includes each part between its begin and end comments.",
        "",
        ".. begin latency",
        "",
        f"Clock latency at the clock pins (rising edge, {args.transition:g} ns input transition), from the clock-tree",
        f"path arcs of the timing views of build {args.build}:",
        "",
    ]
    lines += rst_table(("Level", "Clock pin", "Corner", "Earliest (ns)", "Latest (ns)"), latency_rows)
    lines += ["", ".. end latency", "", ".. begin supply", "",
              f"Supply pins in the routed DEF of build {args.build}, in um from the die's lower left corner:", ""]
    lines += rst_table(("Level", "Net", "Layer", "Direction", "Count", "Width", "Pitch", "Centres", "Extent"), strap_rows)
    lines += ["", ".. end supply", "", ".. begin chains", "",
              f"Scan chains as the scan stitch of build {args.build} reported them:", ""]
    lines += rst_table(("Level", "Chain", "Clock", "Flops"), chain_rows)
    lines += ["", ".. end chains", "", ".. begin readback", "",
              f"Worst slack of the package of build {args.build}, read back in the open timer:", ""]
    lines += rst_table(("Level", "Mode", "Corner", "Setup (ns)", "Hold (ns)"), readback_rows)
    lines += ["", ".. end readback"]
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for row in latency_rows + strap_rows + chain_rows + readback_rows:
        print("integration_figures: " + " | ".join(row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
