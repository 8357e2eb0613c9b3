#!/usr/bin/env python3
"""Read the antenna report of the stricter deck (scripts/antenna_deck.py) and
fail on any marker, on a report of another cell, or on a report that lacks
one of the deck's rules."""

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.b_{m}" for m in METALS]
         + [f"Ant.e_{m}" for m in METALS] + [f"Ant.d_{v}" for v in VIAS] + [f"Ant.f_{v}" for v in VIAS])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()
    try:
        root = ElementTree.parse(arguments.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL antenna: {arguments.report} unreadable: {error}")
        return 1
    if root.tag != "report-database":
        print(f"FAIL antenna: {arguments.report} is no report database")
        return 1
    top = root.findtext("top-cell")
    if top != arguments.top:
        print(f"FAIL antenna: the report is of cell {top}, not {arguments.top}")
        return 1
    rules = {category.findtext("name") for category in root.iter("category")}
    missing = [rule for rule in RULES if rule not in rules]
    if missing:
        print(f"FAIL antenna: the report has no rule {', '.join(missing)}")
        return 1
    items = root.find("items")
    if items is None:
        print("FAIL antenna: the report has no items section")
        return 1
    markers = collections.Counter()
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if not category:
            print("FAIL antenna: a marker without a rule")
            return 1
        markers[category] += 1
    for rule, count in sorted(markers.items()):
        print(f"MARKER {rule}: {count}")
    verdict = "FAIL" if markers else "PASS"
    print(f"{verdict} antenna: {sum(markers.values())} markers in {len(RULES)} rules on {top}")
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
