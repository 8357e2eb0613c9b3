#!/usr/bin/env python3
"""Differences between two routed DEF files of one design, net by net and layer by layer."""

import argparse
import re
import sys
from collections import Counter


def read_via_layers(lef_paths, def_text):
    layers = {}
    for path in lef_paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0].upper() == "VIA":
                    name = words[1]
                    layers[name] = []
                elif len(words) >= 2 and words[0].upper() == "END" and words[1] == name:
                    name = None
                elif name and len(words) >= 2 and words[0] == "LAYER":
                    layers[name].append(words[1].rstrip(";"))
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    if section:
        for name, stack in re.findall(r"-\s+(\S+).*?\+\s+LAYERS\s+(\S+\s+\S+\s+\S+)", section.group(1)):
            layers[name] = stack.split()
    return layers


def section(text, name):
    found = re.search(r"^%s \d+ ;\n(.*?)^END %s\n" % (name, name), text, re.S | re.M)
    if not found:
        raise SystemExit("no %s section" % name)
    return found.group(1)


def entries(body):
    """Each '- NAME ... ;' entry of a section, by name."""
    result = {}
    for block in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        name = block.split(None, 1)[0]
        result[name] = block
    return result


def routing_items(block):
    """Connections and wiring items of one net, each item with its layers."""
    head, _, wiring = block.partition("+ ROUTED")
    connections = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
    items = Counter()
    if not wiring:
        return connections, items
    wiring = re.split(r"\s\+\s(?!MASK)", wiring)[0]
    for part in re.split(r"\bNEW\b", wiring):
        words = part.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        via = None
        rect = None
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                points.append(words[index + 1:close])
                index = close + 1
            elif word == "RECT":
                close = words.index(")", index)
                rect = tuple(words[index + 2:close])
                index = close + 1
            elif word in ("VIRTUAL", "TAPER"):
                index += 1
            elif word in ("TAPERRULE", "STYLE"):
                index += 2
            else:
                via = word
                index += 1
        # '*' repeats the coordinate of the point before
        resolved = []
        for point in points:
            values = list(point)
            for axis in range(2):
                if values[axis] == "*" and resolved:
                    values[axis] = resolved[-1][axis]
            resolved.append(tuple(values))
        if rect:
            items[("rect", layer, resolved[0][:2], rect)] += 1
        if len(resolved) > 1 or (not rect and not via):
            items[("wire", layer, tuple(resolved))] += 1
        if via:
            items[("via", via, resolved[-1][:2])] += 1
    return connections, items


def item_layers(item, via_layers):
    if item[0] == "via":
        if item[1] not in via_layers:
            raise SystemExit("via %s is in no LEF or VIAS section given" % item[1])
        return via_layers[item[1]]
    return [item[1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("result")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF with the vias")
    parser.add_argument("--nets", default=None, help="file of the nets that may change, one a line")
    parser.add_argument("--layers", default="", help="layers that may change, separated by commas")
    args = parser.parse_args()

    with open(args.start) as stream:
        start = stream.read()
    with open(args.result) as stream:
        result = stream.read()
    via_layers = read_via_layers(args.lef, start + result)
    allowed_nets = None
    if args.nets:
        with open(args.nets) as stream:
            allowed_nets = {line.strip() for line in stream if line.strip()}
    allowed_layers = {layer for layer in args.layers.split(",") if layer}

    faults = []

    # header, cells, pins and supply wiring, compared as text
    for name in ("DIEAREA",):
        old = re.search(r"^%s .*$" % name, start, re.M).group(0)
        new = re.search(r"^%s .*$" % name, result, re.M).group(0)
        if old != new:
            faults.append("%s differs" % name)
    old = " ".join(section(start, "BLOCKAGES").split())
    if old != " ".join(section(result, "BLOCKAGES").split()):
        faults.append("BLOCKAGES differ")
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        old = entries(section(start, name))
        new = entries(section(result, name))
        changed = sorted(key for key in set(old) | set(new)
                         if " ".join(old.get(key, "").split()) != " ".join(new.get(key, "").split()))
        print("%s: %d entries, %d differ" % (name, len(old), len(changed)))
        for key in changed[:20]:
            print("  %s %s" % (name, key))
        if changed:
            faults.append("%d %s entries differ" % (len(changed), name))

    # signal nets
    old_nets = entries(section(start, "NETS"))
    new_nets = entries(section(result, "NETS"))
    changed_layers = Counter()
    rewired = []
    rerouted = []
    tapped = []
    kept_items = 0
    for name in sorted(set(old_nets) | set(new_nets)):
        old_connections, old_items = routing_items(old_nets.get(name, ""))
        new_connections, new_items = routing_items(new_nets.get(name, ""))
        if old_connections != new_connections:
            rewired.append(name)
        # A net that only gains pins, and was routed in the start, is tapped:
        # every item of its start must stay, and it may only gain items.
        if old_items and old_connections < new_connections:
            tapped.append(name)
            missing = old_items - new_items
            if missing:
                faults.append("tapped net %s lost or changed %d of its %d items"
                              % (name, sum(missing.values()), sum(old_items.values())))
            kept_items += sum((old_items & new_items).values())
        if old_items != new_items:
            rerouted.append(name)
            for item in (old_items - new_items) + (new_items - old_items):
                for layer in item_layers(item, via_layers):
                    changed_layers[layer] += 1
                    fault = "net %s differs on %s" % (name, layer)
                    if allowed_layers and layer not in allowed_layers and fault not in faults:
                        faults.append(fault)
        if allowed_nets is not None and name not in allowed_nets and (name in rewired or name in rerouted):
            faults.append("net %s differs but was not touched" % name)

    print("NETS: %d in the start, %d in the result" % (len(old_nets), len(new_nets)))
    print("nets with other connections: %d %s" % (len(rewired), " ".join(rewired[:20])))
    print("nets with other wiring: %d %s" % (len(rerouted), " ".join(rerouted[:20])))
    print("tapped nets: %d, with %d items of the start kept %s" % (len(tapped), kept_items, " ".join(tapped[:20])))
    print("items that differ by layer: %s" % (", ".join("%s %d" % pair for pair in sorted(changed_layers.items())) or "none"))
    for fault in faults[:50]:
        print("FAIL " + fault)
    if faults:
        print("def compare: %d differences outside what may change" % len(faults))
        return 1
    print("def compare: only the given nets and layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
