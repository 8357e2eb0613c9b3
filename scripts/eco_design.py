#!/usr/bin/env python3
"""Writes the design JSON of a metal-only change: a level's design with the
metal revisions of its patches as Verilog defines."""

import argparse
import json
import re
import sys


def metal_revision(path):
    values = []
    with open(path) as stream:
        for line in stream:
            words = line.split("#", 1)[0].split()
            if words[:2] == ["revision", "metal"]:
                if len(words) != 3 or not words[2].isdigit():
                    raise SystemExit("%s: cannot read '%s'" % (path, line.strip()))
                values.append(int(words[2]))
    if len(values) != 1:
        raise SystemExit("%s: %d 'revision metal' lines, expected one" % (path, len(values)))
    return values[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--patch", action="append", default=[], metavar="DEFINE=PATCH")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)
    defines = dict(design.get("defines") or {})
    for entry in args.patch:
        name, _, path = entry.partition("=")
        if not re.fullmatch(r"[A-Z_][A-Z0-9_]*", name) or not path:
            raise SystemExit("--patch %s is not DEFINE=PATCH" % entry)
        defines[name] = metal_revision(path)
    design["defines"] = defines
    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print("%s: %s" % (args.out, ", ".join("%s=%d" % item for item in sorted(defines.items()))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
