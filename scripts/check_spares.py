#!/usr/bin/env python3
"""Holds the spare cells of a routed level to the plan and measures how far its registers lie from them."""

import argparse
import collections
import re
import sys

from check_floorplan import Failures, TARGETS, read_def, read_setup, trace_chains
from netlist import Unreadable, read_cells, read_lef_masters

# The plan's figures
CLUSTERS = 20
MIX = {
    "sdfrbpq": ("sg13g2_sdfrbpq_1", 2),
    "nand2": ("sg13g2_nand2_1", 2),
    "nor2": ("sg13g2_nor2_1", 2),
    "nand3": ("sg13g2_nand3_1", 1),
    "nor3": ("sg13g2_nor3_1", 1),
    "a21oi": ("sg13g2_a21oi_1", 1),
    "o21ai": ("sg13g2_o21ai_1", 1),
    "mux2": ("sg13g2_mux2_1", 1),
    "xor2": ("sg13g2_xor2_1", 1),
    "inv": ("sg13g2_inv_1", 2),
    "buf": ("sg13g2_buf_4", 1),
    "tiehi": ("sg13g2_tiehi", 1),
    "tielo": ("sg13g2_tielo", 5),
}
TIE_FANOUT = 8
REACH_UM = 300.0

# Datapath clusters follow the grid's, each within DATAPATH_REACH_UM (x plus
# y) of the middle of every cone that it serves: the combinational cells
# whose paths end at the D pins of the registers named.
DATAPATH_MIX = {
    "sdfrbpq": ("sg13g2_sdfrbpq_1", 4),
    "inv": ("sg13g2_inv_1", 4),
    "buf": ("sg13g2_buf_4", 2),
    "tielo": ("sg13g2_tielo", 4),
}
DATAPATH_CLUSTERS = {
    "cavity": {},
    "anhinga": {
        20: ("u_sum_loop.integral_i[", "u_sum_loop.drive_i["),
        21: ("u_sum_loop.integral_q[", "u_sum_loop.drive_q["),
    },
}
DATAPATH_REACH_UM = 100.0

SPARE_NAME = re.compile(r"^spare_c([0-9]{2})_([a-z0-9]+)_([0-9]+)$")
TIE_NET = re.compile(r"^spare_c([0-9]{2})_tie_([0-9]+)$")


def spare_cells(design, failures):
    """Spare cells by cluster, each {name: (kind, index, master)}."""
    clusters = collections.defaultdict(dict)
    for name, component in design["components"].items():
        if not name.startswith("spare"):
            continue
        match = SPARE_NAME.match(name)
        if not failures.check(match is not None, f"{name} ({component['master']}) has no spare name spare_cNN_KIND_I"):
            continue
        cluster, kind, index = int(match.group(1)), match.group(2), int(match.group(3))
        clusters[cluster][name] = (kind, index, component["master"])
    return clusters


def check_mix(failures, clusters, datapath):
    total = CLUSTERS + len(datapath)
    failures.check(sorted(clusters) == list(range(total)),
                   f"clusters {sorted(clusters)}, the plan has {total} numbered 00 to {total - 1:02d}")
    for cluster, cells in sorted(clusters.items()):
        mix = DATAPATH_MIX if cluster in datapath else MIX
        by_kind = collections.defaultdict(list)
        for name, (kind, index, master) in cells.items():
            by_kind[kind].append(index)
            if kind in mix:
                failures.check(master == mix[kind][0], f"{name} is a {master}, not a {mix[kind][0]}")
        for kind in sorted(set(by_kind) | set(mix)):
            wanted = mix[kind][1] if kind in mix else 0
            failures.check(sorted(by_kind.get(kind, [])) == list(range(wanted)),
                           f"cluster {cluster:02d} holds {kind} {sorted(by_kind.get(kind, []))}, the plan {wanted} "
                           f"numbered from 0")


def check_connections(failures, design, clusters, library, nets_of, used=frozenset()):
    """Inputs on the cluster's own tie nets, at most TIE_FANOUT a tie cell, outputs open."""
    spare_names = {name for cells in clusters.values() for name in cells} - used
    for net, connections in design["nets"].items():
        match = TIE_NET.match(net)
        if not match:
            continue
        cluster = int(match.group(1))
        drivers = [(inst, pin) for inst, pin in connections if inst != "PIN"
                   and design["components"][inst]["master"] in library
                   and pin in library[design["components"][inst]["master"]].outputs]
        loads = [(inst, pin) for inst, pin in connections if (inst, pin) not in drivers]
        wanted = f"spare_c{cluster:02d}_tielo_{match.group(2)}"
        failures.check([inst for inst, _ in drivers] == [wanted], f"tie net {net} is driven by {drivers}, not by {wanted}")
        failures.check(len(loads) <= TIE_FANOUT, f"tie net {net} has {len(loads)} loads, over {TIE_FANOUT}")
        strangers = [f"{inst}/{pin}" for inst, pin in loads if not inst.startswith(f"spare_c{cluster:02d}_")]
        failures.check(not strangers, f"tie net {net} reaches {strangers[:3]} outside its cluster")

    inputs = 0
    for cluster, cells in clusters.items():
        for name, (kind, _, master) in cells.items():
            if name in used:
                continue
            cell = library.get(master)
            if not failures.check(cell is not None, f"{name}: no Liberty for {master}"):
                continue
            for pin in cell.inputs:
                net = nets_of.get((name, pin))
                own = net is not None and TIE_NET.match(net) and int(TIE_NET.match(net).group(1)) == cluster
                failures.check(own, f"input {name}/{pin} is on {net}, not on a tie net of cluster {cluster:02d}")
                inputs += 1
            for pin in cell.outputs:
                net = nets_of.get((name, pin))
                if kind == "tielo":
                    failures.check(net is not None and TIE_NET.match(net) is not None, f"tie cell {name} drives {net}")
                else:
                    failures.check(net is None, f"output {name}/{pin} is on {net}, not open")
    return inputs, spare_names


def clock_nets(design, library, nets_of, clocks):
    """Nets of the clock trees, from the clock ports through buffers, inverters and clock gates."""
    found = set()
    pending = []
    for clock in clocks:
        net = nets_of.get(("PIN", clock))
        if net is None:
            raise Unreadable(f"clock port {clock} has no net")
        pending.append(net)
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for inst, pin in design["nets"][net]:
            if inst == "PIN":
                continue
            cell = library.get(design["components"][inst]["master"])
            if cell is None or cell.flop:
                continue
            if cell.clock_gate and pin == "CLK" or cell.buffer_sense is not None:
                pending.extend(nets_of[(inst, output)] for output in cell.outputs if (inst, output) in nets_of)
    return found


def cone_cells(design, library, nets_of, prefix):
    """Combinational cells of the cones that end at the D pins of the registers whose names start with prefix."""
    ends = [name for name, component in design["components"].items()
            if name.replace("\\", "").startswith(prefix) and library.get(component["master"]) is not None
            and library[component["master"]].flop]
    if not ends:
        raise Unreadable(f"no register named {prefix}...")
    pending = [nets_of[(name, "D")] for name in ends if (name, "D") in nets_of]
    if len(pending) != len(ends):
        raise Unreadable(f"a register named {prefix}... has no D net")
    cells, seen = set(), set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design["nets"][net]:
            cell = library.get(design["components"][inst]["master"]) if inst != "PIN" else None
            if cell is None or cell.flop or pin not in cell.outputs or inst in cells:
                continue
            cells.add(inst)
            pending.extend(nets_of[(inst, input_pin)] for input_pin in cell.inputs if (inst, input_pin) in nets_of)
    if not cells:
        raise Unreadable(f"the registers named {prefix}... have no combinational cone")
    return cells


def centre(component, masters):
    master = masters[component["master"]]
    x, y = component["location"]
    return x + master.width / 2, y + master.height / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--setup", required=True, help="the level's flow settings, for the scan ports")
    parser.add_argument("--lib", required=True, help="Liberty of the standard cells")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells, SRAMs and partitions")
    parser.add_argument("--clock", action="append", default=[], help="clock input port")
    parser.add_argument("--used", action="append", default=[],
                        help="patch of a metal-only change, whose spares are in use and not judged as spares")
    args = parser.parse_args()

    failures = Failures()
    try:
        library = read_cells(args.lib)
        masters = read_lef_masters(args.lef)
        settings = read_setup(args.setup)
        design = read_def(args.def_path)
        missing = sorted({component["master"] for component in design["components"].values()} - set(masters))
        if missing:
            raise Unreadable(f"no LEF for {missing}")
        unplaced = [name for name, component in design["components"].items() if component["location"] is None]
        if unplaced:
            raise Unreadable(f"{len(unplaced)} components are not placed, such as {unplaced[:3]}")
        nets_of = {}
        for net, connections in design["nets"].items():
            for connection in connections:
                nets_of[connection] = net
        if not args.clock:
            raise Unreadable("no --clock given")

        clusters = spare_cells(design, failures)
        if not clusters:
            raise Unreadable(f"{args.def_path}: no spare cell")
        datapath = DATAPATH_CLUSTERS[args.level]
        check_mix(failures, clusters, datapath)
        used = set()
        for patch in args.used:
            with open(patch) as stream:
                for line in stream:
                    words = line.split("#", 1)[0].split()
                    if len(words) >= 3 and words[0] in ("connect", "disconnect") and SPARE_NAME.match(words[1]):
                        used.add(words[1])
        if args.used:
            print(f"spares in use by the change: {len(used)} {' '.join(sorted(used))}")
            def pins(name):
                cell = library.get(design["components"][name]["master"])
                return len(cell.inputs) + len(cell.outputs) if cell else 0
            used_pins = sum(pins(name) for name in used if name in design["components"])
            level_pins = sum(pins(name) for name in design["components"])
            print(f"faults: the change's cells have {used_pins} pins, {2 * used_pins} stuck-at faults outside "
                  f"the chains' reach, of {2 * level_pins} at the level's standard-cell pins "
                  f"({100.0 * used_pins / level_pins:.3f}%)")
        inputs, spare_names = check_connections(failures, design, clusters, library, nets_of, used)

        # out of the scan chains and the clock trees
        lef_pins = {name: {"size": (master.width, master.height), "class": master.kind, "pins": {}}
                    for name, master in masters.items()}
        for name, cell in library.items():
            if name in lef_pins:
                lef_pins[name]["pins"] = {pin: {"direction": "OUTPUT"} for pin in cell.outputs}
        chain_failures = Failures()
        chains = trace_chains(chain_failures, design, lef_pins, settings, TARGETS[args.level]["scan_chains"])
        for item in chain_failures.items:
            failures.check(False, f"scan: {item}")
        chained = {flop for _, chain in chains for flop in chain}
        failures.check(chains, "no scan chain traced")
        in_chains = sorted(chained & spare_names)
        failures.check(not in_chains, f"spares in scan chains: {in_chains[:3]}")
        print(f"scan: {len(chains)} chains of {', '.join(str(len(chain)) for _, chain in chains)} flops, "
              f"{len(in_chains)} spares among them")
        trees = clock_nets(design, library, nets_of, args.clock)
        on_tree = sorted({f"{inst}/{pin}" for net in trees for inst, pin in design["nets"][net] if inst in spare_names})
        failures.check(not on_tree, f"spare pins on clock nets: {on_tree[:3]}")
        print(f"clock: {len(trees)} clock nets, {len(on_tree)} spare pins on them")

        # placement, area and reach
        centres = {}
        spare_area = 0.0
        for cluster, cells in sorted(clusters.items()):
            boxes = []
            for name in cells:
                component = design["components"][name]
                master = masters[component["master"]]
                x, y = component["location"]
                boxes.append((x, y, x + master.width, y + master.height))
                spare_area += master.area
            x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
            x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
            centres[cluster] = ((x0 + x1) / 2, (y0 + y1) / 2)
            print(f"cluster {cluster:02d}: {len(cells)} cells, centre ({centres[cluster][0]:.2f}, {centres[cluster][1]:.2f}) um, "
                  f"spread {x1 - x0:.1f} x {y1 - y0:.1f} um")
        standard_area = sum(masters[component["master"]].area for component in design["components"].values()
                            if masters[component["master"]].kind == "CORE"
                            and masters[component["master"]].subclass not in ("SPACER", "WELLTAP"))
        registers = [name for name, component in design["components"].items()
                     if name not in spare_names and library.get(component["master"]) is not None
                     and library[component["master"]].flop]
        failures.check(registers, "no register found")
        farthest, far_register, far_cluster = 0.0, None, None
        for name in registers:
            x, y = centre(design["components"][name], masters)
            cluster, (cx, cy) = min(centres.items(), key=lambda item: abs(item[1][0] - x) + abs(item[1][1] - y))
            distance = abs(cx - x) + abs(cy - y)
            if distance > farthest:
                farthest, far_register, far_cluster = distance, name, cluster
        failures.check(farthest <= REACH_UM, f"register {far_register} lies {farthest:.1f} um (x plus y) from the "
                                             f"nearest cluster centre ({far_cluster:02d}), over {REACH_UM:.0f} um")

        # datapath clusters by their cones
        for cluster, prefixes in sorted(datapath.items()):
            if cluster not in centres:
                continue
            cx, cy = centres[cluster]
            for prefix in prefixes:
                cone = cone_cells(design, library, nets_of, prefix)
                points = [centre(design["components"][name], masters) for name in cone]
                mx = sum(x for x, _ in points) / len(points)
                my = sum(y for _, y in points) / len(points)
                distance = abs(cx - mx) + abs(cy - my)
                print(f"cluster {cluster:02d}: {distance:.1f} um (x plus y) from the middle of the {len(cone)} cells "
                      f"before {prefix}...]")
                failures.check(distance <= DATAPATH_REACH_UM,
                               f"cluster {cluster:02d} lies {distance:.1f} um from the cone of {prefix}...], "
                               f"over {DATAPATH_REACH_UM:.0f} um")
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        print(f"spare check of {args.level} could not run: {error!r}")
        return 2

    cells = sum(len(cells) for cells in clusters.values())
    print(f"spares: {len(clusters)} clusters, {cells} cells, {inputs} inputs tied, {spare_area:.1f} um2, "
          f"{100 * spare_area / standard_area:.2f} % of {standard_area:.0f} um2 of standard cells")
    if far_register is not None:
        print(f"reach: {len(registers)} registers, the farthest {far_register} at {farthest:.1f} um from cluster "
              f"{far_cluster:02d}")
    for item in failures.items:
        print(f"FAIL {item}")
    print(f"spare check of {args.level}: {'FAIL' if failures.items else 'PASS'} ({len(failures.items)} misses)")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
