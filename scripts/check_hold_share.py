#!/usr/bin/env python3
"""Hold of the hold-buffer area share of a routed level to the specification's limit."""

import argparse
import fnmatch
import re
import sys

# The router names the buffers of its hold repair hold<N>.
HOLD_NAME = re.compile(r"hold[0-9]+")


class Unreadable(Exception):
    pass


def read_lef_masters(paths):
    """Master name to (width, height, class) in microns."""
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
                elif words[0] == "CLASS" and "class" not in found:
                    found["class"] = words[1]
                elif words == ["END", name]:
                    if "size" not in found or "class" not in found:
                        raise Unreadable(f"{path}: MACRO {name} has no SIZE or CLASS")
                    masters[name] = (*found["size"], found["class"])
                    name = None
        if name is not None:
            raise Unreadable(f"{path}: MACRO {name} is not closed")
    if not masters:
        raise Unreadable(f"no MACRO in {', '.join(paths)}")
    return masters


def read_def_components(path):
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
            width, height, kind = masters[master]
            if kind in ("BLOCK", "PAD", "COVER", "RING") or fnmatch.fnmatchcase(master, arguments.fill):
                continue
            cell_area += width * height
            if HOLD_NAME.fullmatch(name):
                hold_count += 1
                hold_area += width * height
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
