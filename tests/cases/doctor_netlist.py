#!/usr/bin/env python3
"""Write a copy of a gate netlist with one pin of one flop tied to a constant, as bad input for a self-test."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--instance", required=True, help="start of the instance name, without the escape")
    parser.add_argument("--pin", required=True, help="pin to tie, such as SCD or RESET_B")
    parser.add_argument("--value", required=True, choices=["0", "1"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    statement = re.compile(r"^\s*(sg13g2_\w+)\s+\\?(" + re.escape(arguments.instance) + r"\S*)\s*\((.*?)\);",
                           re.M | re.S)
    matches = list(statement.finditer(text))
    if len(matches) != 1:
        print(f"doctor: {len(matches)} instances start with {arguments.instance}", file=sys.stderr)
        return 1
    match = matches[0]
    body = match.group(3)
    pin = re.compile(r"\." + re.escape(arguments.pin) + r"\(([^()]*)\)")
    found = pin.search(body)
    if not found:
        print(f"doctor: {match.group(2)} has no pin {arguments.pin}", file=sys.stderr)
        return 1
    if found.group(1).strip() == f"1'b{arguments.value}":
        print(f"doctor: {match.group(2)}/{arguments.pin} is already 1'b{arguments.value}", file=sys.stderr)
        return 1
    body = body[:found.start()] + f".{arguments.pin}(1'b{arguments.value})" + body[found.end():]
    text = text[:match.start(3)] + body + text[match.end(3):]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"doctor: {match.group(2)}/{arguments.pin} was {found.group(1).strip()}, now 1'b{arguments.value}, in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
