#!/usr/bin/env python3
"""Write a run-time copy of the kit's antenna deck in which a diode protects a
gate only from the metal layer that joins them.

The kit's deck joins every layer of a net before it looks for a diode, so a
partition input whose diode or driver is reached only through a higher metal
counts as protected on every layer below it. The copy counts each layer's
ratio as zero only where a diode is already joined at that layer, and judges
every net by the rules without a diode. The copy is written outside the
repository; the kit's file is not changed.
"""

import argparse
import os
import re
import sys

# (what the kit's deck says, what the copy says, why)
EDITS = [
    (re.compile(r"^\s*script_dir\s*=.*$", re.M),
     lambda deck: f"script_dir = {deck!r}",
     "the copy lives elsewhere, so it names the kit's folder for its includes"),
    (re.compile(r"\{ var => eval\(layer\.to_s\) \}"),
     lambda deck: "{ 'd' => diode, var => eval(layer.to_s) }",
     "each layer's ratio sees the diodes joined up to that layer"),
    (re.compile(r"area\(#\{var\}\) / area"),
     lambda deck: "area(d) > 0.16 ? 0 : area(#{var}) / area",
     "a layer whose net already holds a diode adds nothing"),
    (re.compile(r"put\('has_diode', area\(d\) > 0\.16 \? 1 : 0\)"),
     lambda deck: "put('has_diode', 0)",
     "every net is judged by the rules without a diode"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("deck", help="the kit's antenna.drc")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    with open(arguments.deck) as stream:
        text = stream.read()
    folder = os.path.dirname(os.path.abspath(arguments.deck))
    for pattern, replacement, why in EDITS:
        found = len(pattern.findall(text))
        if found != 1:
            print(f"antenna_deck: expected one match of {pattern.pattern!r} ({why}), found {found}",
                  file=sys.stderr)
            return 1
        text = pattern.sub(lambda match: replacement(folder), text)
    with open(arguments.out, "w") as stream:
        stream.write(text)
    print(f"antenna_deck: {arguments.out} written from {arguments.deck}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
