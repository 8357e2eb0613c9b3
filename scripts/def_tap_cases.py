#!/usr/bin/env python3
"""Cases of a tapped net for the DEF comparison's self-test, made from a routed DEF."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("--pin", default="( spare_c00_nand2_0 A )", help="pin that moves onto the tapped net")
    parser.add_argument("--out", required=True, help="folder for the cases")
    args = parser.parse_args()

    with open(args.start) as stream:
        text = stream.read()
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.S | re.M)
    body = nets.group(1)

    # the tie net that holds the pin, and the first signal net routed with
    # at least four wires on Metal2 and Metal3 alone
    entries = re.findall(r"^    - .*?;\n", body, re.S | re.M)
    tie = next(entry for entry in entries if args.pin in entry)
    tapped = None
    for entry in entries:
        if "+ USE SIGNAL" not in entry or "+ ROUTED" not in entry or entry is tie:
            continue
        wires = re.findall(r"(?:ROUTED|NEW) (Metal\d) \( (\d+) (\d+) \) \( [\d*]+ [\d*]+ \)\s*$", entry, re.M)
        if len(wires) >= 4 and all(layer in ("Metal2", "Metal3") for layer, _, _ in wires):
            tapped = entry
            break
    if tapped is None:
        sys.exit("no routed signal net to tap")
    name = tapped.split()[1]
    layer, x, y = wires[0]

    # The pin leaves the tie net and joins the tapped net, which gains a
    # branch wire on Metal2.
    moved_tie = tie.replace(" " + args.pin, "", 1)
    head, plus, rest = tapped.partition(" + ")
    kept = head + " " + args.pin + plus + rest[:-2].rstrip() + "\n      NEW Metal2 ( %s %s ) ( * %d ) ;\n" % (x, y, int(y) + 1260)
    routing = [line for line in kept.splitlines() if line.startswith("      NEW Metal")]
    line = next(line for line in routing if re.search(r"\) \( [\d*]+ [\d*]+ \)$", line) and line != routing[-1])
    point = re.search(r"\( (\d+) ", line)
    shifted = line[:point.start(1)] + str(int(point.group(1)) + 480) + line[point.end(1):]
    cases = {
        "tap_kept": kept,
        "tap_changed": kept.replace(line, shifted, 1),
        "tap_dropped": kept.replace(line + "\n", "", 1),
    }
    for case, entry in cases.items():
        with open("%s/%s.def" % (args.out, case), "w") as stream:
            stream.write(text.replace(tie, moved_tie, 1).replace(tapped, entry, 1))
    with open("%s/tap_nets.txt" % args.out, "w") as stream:
        stream.write("%s\n%s\n" % (name, tie.split()[1]))
    print("tapped net %s, pin %s, changed and dropped item: %s" % (name, args.pin, line.strip()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
