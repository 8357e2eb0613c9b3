#!/usr/bin/env python3
"""Approved-list report of one level: every cell type in its netlists and GDS, with counts."""

import argparse
import collections
import json
import os
import sys

import check_cells


def read_stage(path, top, vias):
    if path.endswith(".v"):
        cells, ports, use_clock = check_cells.read_netlist(path, top)
        return cells, ports, use_clock, None
    if path.endswith(".def"):
        cells, ports, use_clock = check_cells.read_def(path)
        return cells, ports, use_clock, None
    if path.endswith(".gds"):
        return check_cells.read_gds(path, top, vias)
    raise check_cells.Unreadable(f"{path}: neither .v, .def nor .gds")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="top module or structure of the level")
    parser.add_argument("--lists", required=True, help="folder of the approved lists")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=PATH",
                        help="netlist, DEF or GDS of one stage, in report order")
    parser.add_argument("--clock", action="append", default=[], help="clock input port, for the netlists")
    parser.add_argument("--macro", action="append", default=[], help="SRAM or hardened block allowed as a cell")
    parser.add_argument("--vias", action="append", default=[], help="DEF or LEF whose vias the GDS places")
    parser.add_argument("--build", default="unknown", help="build name for the header")
    parser.add_argument("--revision-cells", help="instance pattern of the revision cells, whose unused tie cells drive nothing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stages = []
    for item in args.stage:
        name, _, path = item.partition("=")
        if not name or not path:
            print(f"cell_report: ERROR: --stage {item} is not NAME=PATH", file=sys.stderr)
            return 2
        stages.append((name, path))

    try:
        approved = check_cells.read_list(os.path.join(args.lists, "approved.txt"))
        clock_tree = check_cells.read_list(os.path.join(args.lists, "clock_tree.txt"))
        with open(os.path.join(args.lists, "pins.json")) as handle:
            views = json.load(handle)
        library = views["cells"]
        results = []
        for name, path in stages:
            if not os.path.isfile(path):
                raise check_cells.Unreadable(f"{path}: no such file")
            cells, ports, use_clock, via_count = read_stage(path, args.level, args.vias)
            if not cells:
                raise check_cells.Unreadable(f"{path}: no cells")
            clocks = args.clock if via_count is None else []
            violations, counts, clock_nets, on_tree, _, _ = check_cells.check(
                cells, ports, use_clock, approved, clock_tree, set(args.macro), library, set(views["macros"]), clocks,
                has_nets=via_count is None, revision_pattern=args.revision_cells)
            results.append((name, path, counts, violations, clock_nets, on_tree, via_count))
    except (check_cells.Unreadable, OSError, ValueError, KeyError) as error:
        print(f"cell_report: ERROR: {error}", file=sys.stderr)
        return 2

    def kind(cell):
        if cell in args.macro:
            return "SRAM" if cell in views["macros"] else "block"
        if cell in clock_tree:
            return "clock tree"
        if cell in approved:
            return "approved"
        return "OUTSIDE"

    names = [name for name, *_ in results]
    types = sorted(set().union(*(counts for _, _, counts, *_ in results)))
    width = max(len("Cell type"), *(len(cell) for cell in types))
    lines = [
        f"Approved cells of {args.level}, build {args.build}",
        "",
        f"The approved list has {len(approved)} cells, derived from the kit's Liberty by scripts/approved_cells.py.",
        f"The class 'clock tree' marks the {len(clock_tree)} of them that may also drive clock nets. SRAMs and blocks",
        "allowed as cells:",
    ] + [f"  {macro}" for macro in args.macro] + [
        "",
    ]
    for name, path, counts, violations, clock_nets, on_tree, via_count in results:
        if via_count is None:
            rule = f"{clock_nets} clock nets, {on_tree} cells on them" if args.clock else "no clock named"
        else:
            rule = f"{via_count} via instances left out, no nets for the clock-tree rule"
        lines.append(f"{name:8} {path}: {sum(counts.values())} cells of {len(counts)} types, {rule}")
    lines.append("")
    header = f"{'Cell type':{width}}  {'Class':10}" + "".join(f"  {name:>8}" for name in names)
    lines += [header, "-" * len(header)]
    for cell in types:
        row = f"{cell:{width}}  {kind(cell):10}"
        for _, _, counts, *_ in results:
            row += f"  {counts[cell]:>8,}" if cell in counts else f"  {'-':>8}"
        lines.append(row)
    totals = f"{'total':{width}}  {'':10}" + "".join(f"  {sum(counts.values()):>8,}" for _, _, counts, *_ in results)
    lines += ["-" * len(header), totals, ""]

    failures = [(name, violation) for name, _, _, violations, *_ in results for violation in violations]
    for name, violation in failures:
        lines.append(f"VIOLATION {name}: {violation}")
    outside = collections.Counter(cell for cell in types if kind(cell) == "OUTSIDE")
    lines.append(f"Cell types outside the approved list: {len(outside)}")
    lines.append(f"cell_report: {'FAIL' if failures else 'PASS'} ({len(failures)} violations)")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    for line in lines[-2 - len(failures):]:
        print(line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
