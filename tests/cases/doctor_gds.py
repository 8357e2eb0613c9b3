#!/usr/bin/env python3
"""Write a copy of a GDS in which one structure carries another cell's name, as bad input for the cell
report, or from whose top structure every instance of one cell is taken out, as bad input for the
antenna check, or with one box added to the top structure, as bad input for the mask layer comparison."""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--rename", nargs=2, metavar=("FROM", "TO"))
    action.add_argument("--remove-instances", metavar="CELL")
    action.add_argument("--add-box", metavar="LAYER/DATATYPE")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = kdb.Layout()
    layout.read(arguments.gds)
    if arguments.add_box:
        layer, datatype = (int(part) for part in arguments.add_box.split("/"))
        top = layout.top_cell()
        box = top.bbox()
        size = int(round(2.0 / layout.dbu))
        corner = box.center()
        top.shapes(layout.layer(layer, datatype)).insert(kdb.Box(corner.x, corner.y, corner.x + size, corner.y + size))
        layout.write(arguments.out)
        print(f"doctor: a 2 um box on {layer}/{datatype} added to {top.name} in {arguments.out}")
        return 0
    if arguments.remove_instances:
        name = arguments.remove_instances
        if not layout.has_cell(name):
            print(f"doctor: no structure {name} in {arguments.gds}", file=sys.stderr)
            return 1
        index = layout.cell(name).cell_index()
        top = layout.top_cell()
        doomed = [instance for instance in top.each_inst() if instance.cell_index == index]
        if not doomed:
            print(f"doctor: {top.name} places no {name}", file=sys.stderr)
            return 1
        for instance in doomed:
            instance.delete()
        layout.write(arguments.out)
        print(f"doctor: {len(doomed)} instances of {name} taken out of {top.name} in {arguments.out}")
        return 0
    old, new = arguments.rename
    if not layout.has_cell(old):
        print(f"doctor: no structure {old} in {arguments.gds}", file=sys.stderr)
        return 1
    if layout.has_cell(new):
        print(f"doctor: {arguments.gds} already has a structure {new}", file=sys.stderr)
        return 1
    layout.cell(old).name = new
    layout.write(arguments.out)
    print(f"doctor: {old} renamed {new} in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
