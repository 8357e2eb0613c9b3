#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

# The specification's figures, by level.
TARGETS = {
    "cavity": {
        "utilization": 0.53,
        "utilization_tolerance": 0.005,
        # start recorded for the frozen outline at release 1.1, and the band
        # around it that a netlist must start in
        "start_recorded": 0.4968,
        "start_band": 0.01,
        "corridor_um": (40.0, 60.0),
        "channel_um": 40.0,
        "scan_chains": 2,
        "max_signal_layer": "Metal5",
        "supply_pin_layer": "TopMetal1",
    },
    "anhinga": {
        "aspect": (1.9, 2.1),
        "partitions": 4,
        "partition_gap_um": 25.0,
        "edge_um": (25.0, 35.0),
        "channel_um": 40.0,
        "scan_chains": 3,
        "max_signal_layer": "TopMetal1",
        "supply_pin_layer": "TopMetal2",
    },
}

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SCAN_MASTERS = re.compile(r"^sg13g2_sdfrbpq?_[0-9]+$")
# Spare flops are scan twins too, but stay off the chains until a metal-only
# change uses one.
SPARE_FLOP = re.compile(r"^spare_c[0-9]{2}_sdfrbpq_[0-9]+$")
CLOCK_GATES = re.compile(r"^sg13g2_s?lgcp_[0-9]+$")
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv)_[0-9]+$")
TRACK_X = 0.48
TRACK_Y = 0.42
ROW = 3.78


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_setup(path):
    """Plain 'set name value' lines of a flow settings file."""
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[match.group(1)] = value
    return settings


def read_lef(paths):
    """Size, class and signal pins (direction, lowest y) of every macro."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "SIZE" and pin is None:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": None, "use": "SIGNAL", "ys": []}
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin is not None and words[0] == "DIRECTION":
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    macros[name]["pins"][pin]["use"] = words[1]
                elif pin is not None and words[0] == "RECT":
                    macros[name]["pins"][pin]["ys"].append((float(words[2]), float(words[4])))
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    section = None
    entry = []
    ended = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["END", "DESIGN"]:
                ended = True
            elif words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?[0-9]+$", word)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append(line)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section is not None:
                entry.extend(words)
                if words[-1] == ";":
                    parse_entry(design, section, entry)
                    entry = []
    if not ended or "die" not in design or "dbu" not in design:
        raise ValueError(f"{path}: no UNITS, DIEAREA or END DESIGN")
    scale = design["dbu"]
    design["die"] = [value / scale for value in design["die"]]
    for component in design["components"].values():
        if component["location"] is not None:
            component["location"] = tuple(value / scale for value in component["location"])
    for pin in design["pins"].values():
        if pin["location"] is not None:
            pin["location"] = tuple(value / scale for value in pin["location"])
            pin["box"] = tuple(value / scale for value in pin["box"])
    rows = []
    for line in design["rows"]:
        words = line.split()
        x, y = float(words[3]) / scale, float(words[4]) / scale
        count_x, count_y = int(words[7]), int(words[9])
        step_x = float(words[11]) / scale
        rows.append((x, y, x + max(count_x, 1) * step_x, y + ROW * max(count_y, 1)))
    design["rows"] = rows
    return design


def parse_entry(design, section, words):
    if words[0] != "-":
        return
    if section == "COMPONENTS":
        component = {"master": words[2], "location": None, "orient": None, "status": None}
        words[1] = words[1].replace("\\", "")
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = word
                component["location"] = (float(words[index + 2]), float(words[index + 3]))
                component["orient"] = words[index + 5]
        design["components"][words[1]] = component
    elif section == "PINS":
        pin = {"net": None, "layer": None, "location": None, "box": None, "direction": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
                pin["box"] = tuple(float(words[index + offset]) for offset in (3, 4, 7, 8))
            elif word in ("PLACED", "FIXED", "FIRM") and pin["location"] is None:
                pin["location"] = (float(words[index + 2]), float(words[index + 3]))
        design["pins"][words[1]] = pin
    elif section == "NETS":
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        design["nets"][words[1]] = connections
    elif section == "SPECIALNETS":
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                design["special_layers"].add(words[index + 1])


def placed_box(component, lef):
    x, y = component["location"]
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def on_grid(value, pitch):
    return abs(value / pitch - round(value / pitch)) < 1e-6


def pin_edge(component, lef):
    """The edge of a placed macro that holds its signal pins."""
    lows = [low for pin in lef[component["master"]]["pins"].values()
            if pin["use"] == "SIGNAL" for low, _ in pin["ys"]]
    if not lows:
        return None
    bottom = min(lows) < 1e-6
    if not bottom:
        return None
    return {"N": "south", "FN": "south", "S": "north", "FS": "north"}.get(component["orient"])


def pin_channel(box, edge, depth):
    if edge == "south":
        return (box[0], box[1] - depth, box[2], box[1])
    return (box[0], box[3], box[2], box[3] + depth)


def check_macro_channels(failures, macros, core, targets, lef, boxes):
    depth = targets["channel_um"]
    for name, component in macros.items():
        edge = pin_edge(component, lef)
        if not failures.check(edge is not None, f"macro {name}: no pin edge for orientation {component['orient']}"):
            continue
        channel = pin_channel(boxes[name], edge, depth)
        inside = channel[1] >= core[1] - 1e-6 and channel[3] <= core[3] + 1e-6
        failures.check(inside, f"macro {name}: its pins face the core edge, not a {depth:.0f} um channel")
        for other in macros:
            if other != name:
                failures.check(not overlaps(channel, boxes[other]),
                               f"macro {name}: {other} lies within {depth:.0f} um of its pin edge")


def check_keepouts(failures, design, macros, boxes, halo):
    for name in macros:
        x0, y0, x1, y1 = boxes[name]
        keepout = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
        crossing = [row for row in design["rows"] if overlaps(row, keepout)]
        failures.check(not crossing, f"macro {name}: {len(crossing)} rows inside its {halo} um keep-out")
        intruders = [cell for cell, component in design["components"].items()
                     if cell not in macros and component["location"] is not None and
                     overlaps(boxes[cell], keepout)]
        failures.check(not intruders,
                       f"macro {name}: {len(intruders)} cells inside its keep-out, such as {intruders[:3]}")


def bus_order(names):
    def key(name):
        match = re.match(r"^(.*)\[([0-9]+)\]$", name)
        return (match.group(1), int(match.group(2))) if match else (name, -1)
    return sorted(names, key=key)


def cavity_south_order(pins, prefix=""):
    order = []
    for bus in ("sample", "drive", "tune", "tune_valid"):
        bits = [name for name in pins if re.match(rf"^{re.escape(prefix + bus)}(\[[0-9]+\])?$", name)]
        order.extend(bus_order(bits))
    return order


def check_pin_row(failures, design, expected, low, high, label):
    placed = [design["pins"][name] for name in expected]
    xs = [(pin["location"][0] if pin["location"] else None) for pin in placed]
    for name, x in zip(expected, xs):
        if not failures.check(x is not None, f"pin {name} is not placed"):
            return
        failures.check(low <= x <= high, f"pin {name} at x {x:.2f} um lies outside {label} ({low:.2f} to {high:.2f} um)")
        failures.check(on_grid(x, TRACK_X), f"pin {name} at x {x:.3f} um is off the {TRACK_X} um track grid")
    for index in range(1, len(expected)):
        failures.check(xs[index] > xs[index - 1],
                       f"pin {expected[index]} is not east of {expected[index - 1]} ({label} order)")


def pin_side(pin, die):
    x0, y0, x1, y1 = die
    x, y = pin["location"]
    if abs(y - y0) < 2.0:
        return "south"
    if abs(y - y1) < 2.0:
        return "north"
    if abs(x - x0) < 2.0:
        return "west"
    if abs(x - x1) < 2.0:
        return "east"
    return "inside"


def signal_pins(design):
    return {name: pin for name, pin in design["pins"].items() if pin.get("use", "SIGNAL") not in ("POWER", "GROUND")}


def check_layers(failures, design, settings, targets):
    top = targets["max_signal_layer"]
    failures.check(settings.get("max_signal_layer") == top,
                   f"max_signal_layer is {settings.get('max_signal_layer')}, the target is {top}")
    failures.check(settings.get("min_signal_layer") in LAYERS, "min_signal_layer is not a routing layer")
    highest = LAYERS.index(top)
    for name, pin in signal_pins(design).items():
        failures.check(pin["layer"] in LAYERS[:highest + 1], f"pin {name} on {pin['layer']}, above {top}")
    supply = targets["supply_pin_layer"]
    for name, pin in design["pins"].items():
        if pin.get("use") in ("POWER", "GROUND"):
            failures.check(pin["layer"] == supply, f"supply pin {name} on {pin['layer']}, not {supply}")
    above = [layer for layer in design["special_layers"] if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(supply)]
    failures.check(not above, f"supply wires on {above}, above {supply}")


def trace_chains(failures, design, lef, settings, expected):
    """Follows each chain from its scan input to its scan output."""
    scan_in = settings["scan_in_port"]
    scan_out = settings["scan_out_port"]
    sync_patterns = settings.get("sync_first_stages", "").split()
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net
    flops = {name for name, component in design["components"].items()
             if SCAN_MASTERS.match(component["master"]) and not SPARE_FLOP.match(name)}
    seen = set()
    chains = []
    bits = sorted(int(match.group(1)) for name in design["pins"]
                  for match in [re.match(rf"^{re.escape(scan_in)}\[([0-9]+)\]$", name)] if match)
    for bit in bits:
        net = net_of.get(("PIN", f"{scan_in}[{bit}]"))
        chain = []
        complete = False
        while net is not None:
            followers, ended = shift_loads(design, net_of, flops, net, f"{scan_out}[{bit}]")
            if ended is not None and not followers:
                failures.check(not ended, f"chain {bit} reaches {scan_out}[{bit}] inverted")
                complete = True
                break
            if len(followers) != 1 or followers[0][0] in chain:
                chain = None
                break
            follower, inverted = followers[0]
            failures.check(not inverted, f"chain {bit} reaches {follower} inverted")
            chain.append(follower)
            net = net_of.get((follower, "Q"))
        if chain and complete:
            chains.append((bit, chain))
            seen.update(chain)
    failures.check(len(chains) == expected, f"{len(chains)} scan chains run from {scan_in} to {scan_out}, the target is {expected}")
    missing = flops - seen
    failures.check(not missing, f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    for bit, chain in chains:
        last = chain[-1]
        failures.check(not any(match_glob(pattern, last) for pattern in sync_patterns),
                       f"chain {bit} ends on the synchronizer first stage {last}")
        domains = {clock_root(design, lef, net_of, flop) for flop in chain}
        failures.check(len(domains) == 1, f"chain {bit} mixes the clock domains {sorted(domains)}")
    return chains


def shift_loads(design, net_of, flops, net, scan_out):
    """Scan inputs and the scan output reached from a net, through buffers and
    pairs of inverters, which repair after routing may put on a shift path.
    Each reached pin comes with whether an odd number of inverters lies
    before it."""
    followers = []
    ended = None
    pending = [(net, False)]
    seen = set()
    for _ in range(256):
        if not pending:
            break
        current, inverted = pending.pop()
        if (current, inverted) in seen:
            continue
        seen.add((current, inverted))
        for inst, pin in design["nets"][current]:
            if inst == "PIN":
                if pin == scan_out:
                    ended = inverted
            elif pin == "SCD" and inst in flops:
                followers.append((inst, inverted))
            elif pin == "A" and re.match(r"^sg13g2_buf_[0-9]+$", design["components"][inst]["master"]):
                output = net_of.get((inst, "X"))
                if output is not None:
                    pending.append((output, inverted))
            elif pin == "A" and re.match(r"^sg13g2_inv_[0-9]+$", design["components"][inst]["master"]):
                output = net_of.get((inst, "Y"))
                if output is not None:
                    pending.append((output, not inverted))
    return followers, ended


def match_glob(pattern, name):
    return re.match("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$", name) is not None


def clock_root(design, lef, net_of, flop):
    net = net_of.get((flop, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        ports = [pin for inst, pin in design["nets"][net] if inst == "PIN"]
        if ports:
            return ports[0]
        driver = None
        for inst, pin in design["nets"][net]:
            master = design["components"][inst]["master"]
            if lef.get(master, {}).get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                driver = (inst, master)
        if driver is None:
            return None
        inst, master = driver
        if CLOCK_GATES.match(master):
            net = net_of.get((inst, "CLK"))
        elif CLOCK_PASS.match(master):
            net = net_of.get((inst, "A"))
        else:
            return f"logic {inst}"
    return None


def cell_area(design, lef, names):
    total = 0.0
    for name in names:
        width, height = lef[design["components"][name]["master"]]["size"]
        total += width * height
    return total


def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))


def frozen_outline(settings):
    """Die and core of the level's settings, as boxes in um."""
    die = (0.0, 0.0, float(settings["die_width"]), float(settings["die_height"]))
    x, y = float(settings["core_llx"]), float(settings["core_lly"])
    core = (x, y, x + float(settings["core_width"]), y + float(settings["core_height"]))
    return die, core


def check_outline(failures, design, settings, label):
    """The die and the core (the rows' extent) of a DEF against the frozen outline."""
    die, core = frozen_outline(settings)
    placed_core = core_box(design)

    def text(box):
        return f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um at ({box[0]:.2f}, {box[1]:.2f})"

    def same(first, second):
        return all(abs(a - b) < 0.0005 for a, b in zip(first, second))

    failures.check(same(design["die"], die), f"{label} die {text(design['die'])}, the frozen die is {text(die)}")
    failures.check(same(placed_core, core), f"{label} core {text(placed_core)}, the frozen core is {text(core)}")


def report_utilization(design, settings, lef, label):
    """Area of every cell and macro over the frozen core."""
    _, core = frozen_outline(settings)
    area = (core[2] - core[0]) * (core[3] - core[1])
    cells = cell_area(design, lef, design["components"])
    print(f"{label} utilization {100 * cells / area:.2f} % ({cells:.0f} um2 of cells and macros "
          f"over the frozen core of {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um)")
    return cells / area


def check_cavity(failures, design, start, settings, lef):
    targets = TARGETS["cavity"]
    core = core_box(design)
    die = design["die"]
    halo = float(settings["macro_halo"])
    macros = {name: component for name, component in design["components"].items()
              if lef[component["master"]]["class"] == "BLOCK"}
    boxes = {name: placed_box(component, lef) for name, component in design["components"].items()
             if component["location"] is not None}

    # frozen outline and the utilization in it
    check_outline(failures, start, settings, "floorplan")
    check_outline(failures, design, settings, "placed")
    # The outline was drawn for the target at the RTL freeze and stays frozen,
    # because the chip integrates it, so later netlists may start emptier but
    # never fuller.
    utilization = report_utilization(start, settings, lef, "starting")
    limit = targets["utilization"] + targets["utilization_tolerance"]
    failures.check(utilization <= limit,
                   f"starting utilization {100 * utilization:.2f} %, over the {100 * targets['utilization']:.0f} % "
                   f"at which the frozen outline was drawn")
    # A netlist that lost or gained logic by mistake starts outside the band
    # around the recorded start.
    low = targets["start_recorded"] - targets["start_band"]
    high = targets["start_recorded"] + targets["start_band"]
    failures.check(low - 5e-5 <= utilization <= high + 5e-5,
                   f"starting utilization {100 * utilization:.2f} %, outside {100 * low:.2f} to {100 * high:.2f} % "
                   f"around the {100 * targets['start_recorded']:.2f} % recorded for the frozen outline")
    report_utilization(design, settings, lef, "placed")
    for value, label in ((die[2] - die[0], "die width"), (core[0], "core origin x"), (core[2] - core[0], "core width")):
        failures.check(on_grid(value, TRACK_X), f"{label} {value:.3f} um is off the {TRACK_X} um grid")
    failures.check(on_grid(core[3] - core[1], ROW), f"core height {core[3] - core[1]:.3f} um is not whole rows")

    # macros
    masters = sorted(component["master"] for component in macros.values())
    failures.check(len(macros) == 4, f"{len(macros)} macros, the partition holds 4")
    for name in macros:
        box = boxes[name]
        failures.check(core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= box[1] and box[3] <= core[3] + 1e-6,
                       f"macro {name} lies outside the core")
        failures.check(macros[name]["status"] in ("FIXED", "FIRM"), f"macro {name} is {macros[name]['status']}, not fixed")
    roles = {}
    for role, key in (("capture", "capture_pattern"), ("nco", "nco_pattern"),
                      ("calibration", "calibration_pattern"), ("bias", "bias_pattern")):
        found = [name for name in macros if match_glob(settings[key], name)]
        if failures.check(len(found) == 1, f"{len(found)} macros match the {role} pattern {settings[key]}"):
            roles[role] = found[0]
    if len(roles) == 4:
        capture = boxes[roles["capture"]]
        failures.check(abs(capture[1] - core[1]) < 1e-6, "the capture buffer is not on the south edge of the core")
        failures.check(pin_edge(macros[roles["capture"]], lef) == "north", "the capture buffer's pins do not face north")
        corridor = capture[0] - core[0]
        low, high = targets["corridor_um"]
        failures.check(low <= corridor <= high, f"west corridor {corridor:.2f} um, the target is about 50 um")
        tables = [boxes[roles[role]] for role in ("nco", "calibration", "bias")]
        failures.check(all(abs(table[2] - capture[2]) < ROW for table in tables), "the tables are not in a column on the east side")
        failures.check(capture[3] <= tables[0][1] and tables[0][3] <= tables[1][1] + 1e-6 and tables[1][3] <= tables[2][1] + 1e-6,
                       "the column is not capture buffer, NCO, calibration, bias from south to north")
        print(f"west corridor {corridor:.2f} um, macros {', '.join(masters)}")
    check_macro_channels(failures, macros, core, targets, lef, boxes)
    check_keepouts(failures, design, macros, boxes, halo)

    # pins
    pins = signal_pins(design)
    south = cavity_south_order(pins)
    failures.check(len(south) == 47, f"{len(south)} cavity pins, the converter interface has 47")
    corridor_end = boxes[roles["capture"]][0] - halo if "capture" in roles else core[2]
    check_pin_row(failures, design, south, die[0], corridor_end, "the west corridor")
    for name, pin in pins.items():
        if pin["location"] is None:
            failures.check(False, f"pin {name} is not placed")
            continue
        side = pin_side(pin, die)
        wanted = "south" if name in south else "north"
        failures.check(side == wanted, f"pin {name} on the {side} edge, not {wanted}")
        if side == "north":
            failures.check(on_grid(pin["location"][0], TRACK_X), f"pin {name} is off the {TRACK_X} um track grid")

    check_layers(failures, design, settings, targets)
    chains = trace_chains(failures, design, lef, settings, targets["scan_chains"])
    for bit, chain in chains:
        print(f"scan chain {bit}: {len(chain)} flops")


def check_anhinga(failures, design, start, settings, lef):
    targets = TARGETS["anhinga"]
    die = design["die"]
    if start is not None:
        check_outline(failures, start, settings, "floorplan")
        report_utilization(start, settings, lef, "starting")
    check_outline(failures, design, settings, "placed")
    report_utilization(design, settings, lef, "placed")
    width, height = die[2] - die[0], die[3] - die[1]
    low, high = targets["aspect"]
    print(f"die {width:.2f} x {height:.2f} um")
    failures.check(low <= width / height <= high, f"aspect {width / height:.2f}, the target is about 2:1 with the long side south")
    boxes = {name: placed_box(component, lef) for name, component in design["components"].items()
             if component["location"] is not None}
    partitions = sorted((name for name, component in design["components"].items() if component["master"] == "cavity"),
                        key=lambda name: boxes[name][0])
    failures.check(len(partitions) == targets["partitions"], f"{len(partitions)} partitions, the target is {targets['partitions']}")
    orients = {design["components"][name]["orient"] for name in partitions}
    failures.check(len(orients) == 1, f"partitions in several orientations {sorted(orients)}")
    for name in partitions:
        x, y = design["components"][name]["location"]
        failures.check(on_grid(x - die[0], TRACK_X) and on_grid(y - die[1], TRACK_Y),
                       f"partition {name} origin ({x:.3f}, {y:.3f}) is off the track grid")
        edge_low, edge_high = targets["edge_um"]
        failures.check(edge_low <= y - die[1] <= edge_high, f"partition {name} is {y - die[1]:.2f} um from the south edge")
    for west, east in zip(partitions, partitions[1:]):
        gap = boxes[east][0] - boxes[west][2]
        print(f"channel {west} to {east}: {gap:.2f} um")
        failures.check(0 < gap <= targets["partition_gap_um"], f"channel between {west} and {east} is {gap:.2f} um")
    if partitions:
        failures.check(boxes[partitions[0]][0] - die[0] <= targets["edge_um"][1] and die[2] - boxes[partitions[-1]][2] <= targets["edge_um"][1],
                       "the row of partitions is not about 30 um from the west and east edges")

    # pins under each corridor, in converter order, core_clk between groups 1 and 2
    pins = signal_pins(design)
    corridor = float(settings["partition_corridor"])
    south = []
    for index, name in enumerate(partitions):
        group = cavity_south_order(pins, f"cav{index}_")
        failures.check(len(group) == 47, f"{len(group)} pins for cavity {index}, the converter interface has 47")
        check_pin_row(failures, design, group, boxes[name][0], boxes[name][0] + corridor, f"the corridor of {name}")
        south.extend(group)
    if len(partitions) == 4 and "core_clk" in pins and pins["core_clk"]["location"]:
        x = pins["core_clk"]["location"][0]
        failures.check(boxes[partitions[1]][2] <= x <= boxes[partitions[2]][0], "core_clk is not between the cavity 1 and 2 groups")
        south.append("core_clk")
    for name, pin in pins.items():
        if pin["location"] is None:
            failures.check(False, f"pin {name} is not placed")
            continue
        wanted = "south" if name in south else "north"
        failures.check(pin_side(pin, die) == wanted, f"pin {name} on the {pin_side(pin, die)} edge, not {wanted}")

    # SRAMs in the north corners, pins facing south
    srams = {name: component for name, component in design["components"].items()
             if lef[component["master"]]["class"] == "BLOCK" and component["master"] != "cavity"}
    for role, key, corner in (("program", "program_pattern", "west"), ("post-mortem", "post_mortem_pattern", "east")):
        found = [name for name in srams if match_glob(settings[key], name)]
        if not failures.check(len(found) == 1, f"{len(found)} macros match the {role} pattern"):
            continue
        box = boxes[found[0]]
        failures.check(pin_edge(srams[found[0]], lef) == "south", f"the {role} SRAM's pins do not face south")
        near = box[0] - die[0] < 100 if corner == "west" else die[2] - box[2] < 100
        failures.check(near and die[3] - box[3] < 100, f"the {role} SRAM is not in the north-{corner} corner")
    core = core_box(design)
    check_macro_channels(failures, srams, core, targets, lef, boxes)

    check_layers(failures, design, settings, targets)
    chains = trace_chains(failures, design, lef, settings, targets["scan_chains"])
    for bit, chain in chains:
        print(f"scan chain {bit}: {len(chain)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True, help="placed and stitched DEF")
    parser.add_argument("--start", help="DEF of the scan-inserted floorplan, for the starting utilization")
    parser.add_argument("--setup", required=True, help="the level's flow settings")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--utilization", type=float, help="another starting utilization target, for the self-test")
    args = parser.parse_args()
    if args.utilization is not None:
        TARGETS["cavity"]["utilization"] = args.utilization

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram/lef", name) for name in sorted(os.listdir(os.path.join(kit, "sg13g2_sram/lef")))
             if name.startswith("RM_IHPSG13_1P_") and name.endswith("_c2_bm_bist.lef")]
    lefs += args.lef

    failures = Failures()
    try:
        settings = read_setup(args.setup)
        lef = read_lef(lefs)
        design = read_def(args.def_path)
        missing = sorted({component["master"] for component in design["components"].values()} - set(lef))
        if missing:
            raise ValueError(f"no LEF for {missing}")
        if args.level == "cavity":
            if not args.start:
                raise ValueError("the cavity needs --start for its starting utilization")
            check_cavity(failures, design, read_def(args.start), settings, lef)
        else:
            check_anhinga(failures, design, read_def(args.start) if args.start else None, settings, lef)
    except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        print(f"floorplan check of {args.level} could not run: {error!r}")
        return 2

    for item in failures.items:
        print(f"FAIL {item}")
    print(f"floorplan check of {args.level}: {'FAIL' if failures.items else 'PASS'} ({len(failures.items)} misses)")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
