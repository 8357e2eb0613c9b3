#!/usr/bin/env python3
"""Copy a SPEF with the resistors of its first net of three or more pins taken out."""

import argparse

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("spef")
parser.add_argument("--out", required=True)
args = parser.parse_args()

lines = open(args.spef).read().split("\n")
out = []
net_lines = []
pins = 0
cut = None
for line in lines:
    text = line.strip()
    if text.startswith("*D_NET"):
        net_lines = [line]
        pins = 0
        continue
    if net_lines:
        net_lines.append(line)
        if text.startswith("*I ") or text.startswith("*P "):
            pins += 1
        if text == "*END":
            if cut is None and pins >= 3:
                cut = net_lines[0].split()[1]
                section = None
                for kept in net_lines:
                    if kept.strip() in ("*CONN", "*CAP", "*RES"):
                        section = kept.strip()
                    elif section == "*RES" and kept.strip() != "*END":
                        continue
                    out.append(kept)
            else:
                out.extend(net_lines)
            net_lines = []
        continue
    out.append(line)
if cut is None:
    raise SystemExit("doctor_spef: no net with three pins")
open(args.out, "w").write("\n".join(out))
print(f"doctor_spef: resistors of net {cut} taken out")
