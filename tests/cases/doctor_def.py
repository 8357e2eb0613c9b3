#!/usr/bin/env python3
"""Write a copy of a routed DEF in which every plain buffer carries a hold buffer's name, as bad input for the hold-share check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.def_path) as handle:
        text = handle.read()
    renamed = 0

    def rename(match):
        nonlocal renamed
        renamed += 1
        return f"{match.group(1)}hold{900000 + renamed} {match.group(3)}"

    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        print("doctor: no COMPONENTS section", file=sys.stderr)
        return 1
    section = re.sub(r"^(\s*-\s+)(?!hold\d+\s)(\S+)\s+(sg13g2_buf_\d+)", rename, text[start:end], flags=re.M)
    if renamed == 0:
        print("doctor: no buffer to rename", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(text[:start] + section + text[end:])
    print(f"doctor: {renamed} buffers renamed in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
