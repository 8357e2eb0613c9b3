#!/usr/bin/env python3
"""Compares two abstract LEF files pin by pin, in any order of the pins."""

import re
import sys


def blocks(path):
    with open(path) as stream:
        text = stream.read()
    text = "\n".join(line for line in text.splitlines() if not line.startswith("#"))
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n.*?^\s*END \1\n", text, re.S | re.M):
        pins[match.group(1)] = match.group(0)
    rest = re.sub(r"^\s*PIN (\S+)\n.*?^\s*END \1\n", "", text, flags=re.S | re.M)
    return pins, rest


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: lef_compare.py RELEASE.lef CHANGE.lef")
    old_pins, old_rest = blocks(sys.argv[1])
    new_pins, new_rest = blocks(sys.argv[2])
    differ = sorted(name for name in set(old_pins) | set(new_pins) if old_pins.get(name) != new_pins.get(name))
    for name in differ:
        print("pin %s differs" % name)
    if old_rest != new_rest:
        print("the LEF differs outside its pins")
    if differ or old_rest != new_rest or not old_pins:
        print("lef compare: %s and %s differ" % (sys.argv[1], sys.argv[2]))
        return 1
    print("lef compare: the same %d pins and obstructions" % len(old_pins))
    return 0


if __name__ == "__main__":
    sys.exit(main())
