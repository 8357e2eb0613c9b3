#!/usr/bin/env python3
"""Write a copy of a GDS in which one structure carries another cell's name, as bad input for the cell report."""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--rename", nargs=2, required=True, metavar=("FROM", "TO"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = kdb.Layout()
    layout.read(arguments.gds)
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
