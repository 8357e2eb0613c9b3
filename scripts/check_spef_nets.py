#!/usr/bin/env python3
"""Check that every net of a SPEF joins all its pins through its resistors."""

import argparse
import re
import sys


class Unreadable(Exception):
    pass


def components(edges, pins):
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in edges:
        parent[find(first)] = find(second)
    return {find(pin) for pin in pins}


def check(path):
    names = {}
    nets = 0
    split = []
    net = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("*D_NET"):
                if net is not None:
                    raise Unreadable(f"{path}:{number}: *D_NET inside net {net['name']}")
                fields = text.split()
                if len(fields) < 3:
                    raise Unreadable(f"{path}:{number}: {text}")
                net = {"name": names.get(fields[1], fields[1]), "pins": set(), "edges": []}
                section = None
                continue
            if net is None:
                match = re.match(r"^(\*\d+)\s+(\S+)$", text)
                if match:
                    names[match.group(1)] = match.group(2)
                continue
            if text in ("*CONN", "*CAP", "*RES"):
                section = text
                continue
            if text == "*END":
                nets += 1
                if len(net["pins"]) > 1 and len(components(net["edges"], net["pins"])) > 1:
                    split.append(net["name"])
                net = None
                continue
            fields = text.split()
            if section == "*CONN" and fields[0] in ("*I", "*P"):
                net["pins"].add(fields[1])
            elif section == "*RES":
                if len(fields) < 4:
                    raise Unreadable(f"{path}:{number}: {text}")
                net["edges"].append((fields[1], fields[2]))
    if net is not None:
        raise Unreadable(f"{path}: ends inside net {net['name']}")
    if nets == 0:
        raise Unreadable(f"{path}: no nets")
    return nets, split


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", nargs="+")
    args = parser.parse_args()
    failed = False
    for path in args.spef:
        try:
            nets, split = check(path)
        except (OSError, Unreadable) as error:
            print(f"check_spef_nets: ERROR: {error}", file=sys.stderr)
            return 2
        print(f"{path}: {nets} nets, {len(split)} with pins that the resistors do not join")
        for name in split[:20]:
            print(f"SPLIT {name}")
        failed = failed or bool(split)
    print(f"check_spef_nets: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
