#!/usr/bin/env python3
"""Slack of sign-off's worst endpoints at each stage of the flow, against sign-off's own."""

import argparse
import glob
import os
import sys

STAGES = ["5_place", "6_clock", "7_global_route", "8_route", "9_eco"]


class Unreadable(Exception):
    pass


def signoff_slacks(folder, corner, side):
    paths = glob.glob(os.path.join(folder, "timing", "func", corner + "_*", "sta.tsv"))
    if len(paths) != 1:
        raise Unreadable(f"expected one func/{corner}_*/sta.tsv under {folder}, found {len(paths)}")
    slacks = {}
    with open(paths[0]) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) < 6:
                raise Unreadable(f"{paths[0]}:{number}: short slack row")
            try:
                value = float(fields[4])
            except ValueError:
                raise Unreadable(f"{paths[0]}:{number}: slack '{fields[4]}' is no number")
            endpoint = fields[5]
            slacks[endpoint] = min(value, slacks.get(endpoint, value))
    if not slacks:
        raise Unreadable(f"{paths[0]} has no {side} slack rows")
    return slacks


def endpoints(args):
    for side, corner, count in (("max", "slow", args.setup), ("min", "fast", args.hold)):
        slacks = signoff_slacks(args.signoff, corner, side)
        for endpoint, value in sorted(slacks.items(), key=lambda item: item[1])[:count]:
            print(f"{side}\t{corner}\t{endpoint}\t{value:.4f}")


def table(args):
    wanted = []
    with open(args.endpoints) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in ("max", "min"):
                raise Unreadable(f"{args.endpoints}:{number}: unreadable endpoint line")
            wanted.append((fields[0], fields[2], float(fields[3])))
    if not wanted:
        raise Unreadable(f"{args.endpoints} lists no endpoint")
    found = {}
    for log in args.logs:
        stages = set()
        with open(log) as stream:
            for number, line in enumerate(stream, 1):
                if not line.startswith("slack\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6 or fields[1] not in STAGES:
                    raise Unreadable(f"{log}:{number}: unreadable slack line")
                found[(fields[1], fields[2], fields[4])] = float(fields[5])
                stages.add(fields[1])
        if not stages:
            raise Unreadable(f"{log} has no slack line")
    rows = []
    for side, name, signoff in wanted:
        cells = []
        for stage in STAGES:
            if (stage, side, name) not in found:
                raise Unreadable(f"no {side} slack of {name} at {stage}")
            cells.append(f"{found[(stage, side, name)]:+8.3f}")
        rows.append(("setup" if side == "max" else "hold", f"``{name}``", cells, f"{signoff:+8.3f}"))
    width = max(len(row[1]) for row in rows)
    rule = " ".join(["=" * 5, "=" * width] + ["=" * 8] * (len(STAGES) + 1))
    print(rule)
    print(f"{'Check':5} {'Endpoint':{width}} " + " ".join(f"{stage[0]:8}" for stage in STAGES) + " sign-off")
    print(rule)
    for check, name, cells, signoff in rows:
        print(f"{check:5} {name:{width}} " + " ".join(cells) + " " + signoff)
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    picker = commands.add_parser("endpoints", help="sign-off's worst endpoints, functional mode")
    picker.add_argument("signoff", help="folder of a sign-off run with its timing groups")
    picker.add_argument("--setup", type=int, default=10)
    picker.add_argument("--hold", type=int, default=5)
    maker = commands.add_parser("table", help="table of the endpoints at each stage")
    maker.add_argument("endpoints", help="output of the endpoints command")
    maker.add_argument("logs", nargs="+", help="output of scripts/stage_slack.tcl, one file or more")
    args = parser.parse_args()
    try:
        endpoints(args) if args.command == "endpoints" else table(args)
    except (Unreadable, OSError) as error:
        print(f"stage_slack: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
