#!/usr/bin/env python3
"""Hold of the hold-buffer area share of a routed level to the specification's limit."""

import argparse
import fnmatch
import re
import sys

from netlist import Unreadable, read_def_components, read_lef_masters

# The router names the buffers of its hold repair hold<N>.
HOLD_NAME = re.compile(r"hold[0-9]+")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells, SRAMs and partitions")
    parser.add_argument("--fill", default="sg13g2_fill_*", help="pattern of the fill cells, which are not counted")
    parser.add_argument("--limit", type=float, required=True, help="largest share in percent")
    parser.add_argument("--level", required=True)
    arguments = parser.parse_args()

    try:
        masters = read_lef_masters(arguments.lef)
        components = read_def_components(arguments.def_path)
        cell_area = 0.0
        hold_area = 0.0
        hold_count = 0
        for name, master in components:
            if master not in masters:
                raise Unreadable(f"{arguments.def_path}: {name} is a {master}, which no LEF given defines")
            view = masters[master]
            if view.kind in ("BLOCK", "PAD", "COVER", "RING") or fnmatch.fnmatchcase(master, arguments.fill):
                continue
            cell_area += view.area
            if HOLD_NAME.fullmatch(name):
                hold_count += 1
                hold_area += view.area
        if cell_area == 0:
            raise Unreadable(f"{arguments.def_path}: no standard cell")
    except (OSError, Unreadable) as error:
        print(f"hold share: {error}", file=sys.stderr)
        return 1

    share = 100 * hold_area / cell_area
    verdict = "within" if share <= arguments.limit else "over"
    print(f"hold share: {arguments.level}: {hold_count} hold buffers, {hold_area:.0f} um2, "
          f"{share:.2f}% of {cell_area:.0f} um2 of cells, {verdict} the limit of {arguments.limit:g}%")
    return 0 if share <= arguments.limit else 1


if __name__ == "__main__":
    sys.exit(main())
