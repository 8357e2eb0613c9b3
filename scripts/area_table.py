#!/usr/bin/env python3
"""Area of both levels by unit after synthesis and by cell class in the layout, one column per build."""

import argparse
import collections
import os
import re
import sys
import textwrap

from check_cells import unloaded_class
from integration_figures import rst_table
from netlist import Unreadable, read_cells, read_def_components, read_lef_masters, read_verilog

PARTITION = "cavity"
LEVELS = (PARTITION, "anhinga")

# Units by instance of the level's top module. Every cell outside them falls
# in the level's last row.
UNITS = {
    "cavity": [
        ("NCO", "u_nco"),
        ("Demodulator", "u_demodulator"),
        ("Offset removal", "u_offset"),
        ("CIC decimator", "u_cic"),
        ("Image canceller", "u_canceller"),
        ("Calibration", "u_calibration"),
        ("Tuning loop", "u_tuning"),
        ("Upconverter", "u_upconverter"),
        ("Capture buffer", "u_capture"),
        ("Registers", "u_registers"),
        ("Frequency bin", "u_bin"),
    ],
    "anhinga": [
        ("Program sequencer", "u_program_sequencer"),
        ("Program setpoint path", "u_program_setpoint"),
        ("Sum loop", "u_sum_loop"),
        ("Counterphasing split", "u_counterphase_split"),
        ("Register port", "u_register_port"),
        ("Top registers", "u_top_registers"),
        ("Post-mortem", "u_post_mortem"),
        ("Event decode", "u_event_decode"),
    ],
}
REST = {"cavity": "Partition glue", "anhinga": "Top glue and the rest"}
LEVEL_TITLE = {"cavity": "Partition (cavity)", "anhinga": "Top (anhinga)"}

# Instance names that the router gives the cells it adds
HOLD_NAME = re.compile(r"hold\d+")
REPAIR_NAME = re.compile(r"(load_slew|fanout|rebuffer|split|wire|max_[a-z]+|input|output)\d+")
CLOCK_TREE_NAME = re.compile(r"clkbuf_\S+")
REBUILT_NAME = re.compile(r"remap\d+")
ANTENNA_NAME = re.compile(r"(ANTENNA|partition_diode)_\d+")

CLASSES = [
    ("logic", "Logic from synthesis"),
    ("flops", "Flops"),
    ("clock gates", "Clock gates"),
    ("tie", "Tie cells"),
    ("spare", "Spare cells"),
    ("revision", "Revision cells"),
    ("rebuilt", "Logic rebuilt by timing repair"),
    ("repair", "Repair buffers"),
    ("hold", "Hold buffers"),
    ("clock tree", "Clock tree buffers and inverters"),
    ("antenna", "Antenna diodes"),
]

RULES = """\
=================================== ===================================================
Class                               Instance
=================================== ===================================================
Logic, flops, clock gates           named as in the synthesized netlist, by the
                                    Liberty function of its present cell
Tie cells                           a cell whose Liberty output is a constant
Spare cells                         ``spare_c<NN>_<kind>_<I>``, a cell of that kind
Revision cells                      a tie cell whose name matches the revision
                                    cells' pattern of the flow's settings
Logic rebuilt by timing repair      ``remap<N>``
Repair buffers                      ``load_slew<N>``, ``fanout<N>``, ``rebuffer<N>``,
                                    ``split<N>``, ``wire<N>``, ``max_<kind><N>``,
                                    ``input<N>``, ``output<N>``, a buffer or inverter
Hold buffers                        ``hold<N>``, a buffer or inverter
Clock tree buffers and inverters    ``clkbuf_*``, a buffer or inverter
Antenna diodes                      ``ANTENNA_<N>`` or ``partition_diode_<N>``, a LEF
                                    antenna cell
SRAM macros, partitions             a LEF block of the SRAMs or of the partition
Fill, taps                          a LEF spacer or well tap
=================================== ==================================================="""


class Library:
    def __init__(self, lib, macro_libs, lef, macro_lefs):
        self.cells = read_cells(lib)
        self.macros = {}
        for path in macro_libs:
            self.macros.update(read_cells(path))
        self.masters = read_lef_masters([lef] + macro_lefs)
        self.sram_masters = set(read_lef_masters(macro_lefs)) if macro_lefs else set()

    def is_tie(self, master):
        cell = self.cells.get(master)
        return bool(cell and not cell.inputs and set(cell.outputs.values()) <= {"0", "1"} and cell.outputs)

    def is_buffer(self, master):
        cell = self.cells.get(master)
        return bool(cell and cell.buffer_sense is not None)


def check_files(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise Unreadable("missing input: " + ", ".join(missing))


def rtl_checksums(path):
    sums = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and re.fullmatch(r"[0-9a-f]{64}", words[0]) and words[1].startswith(("rtl/", "constraints/")):
                sums[words[1]] = words[0]
    if not sums:
        raise Unreadable(f"{path}: no checksum of the RTL")
    return sums


# Synthesis

def leaf_counts(modules, name, library, memo, level):
    """Leaf cells of a module and all below it, by master."""
    if name in memo:
        return memo[name]
    counts = collections.Counter()
    for instance in modules[name].instances:
        if instance.master in modules and instance.master != PARTITION:
            counts.update(leaf_counts(modules, instance.master, library, memo, level))
        elif instance.master in library.cells or instance.master in library.macros:
            counts[instance.master] += 1
        elif instance.master == PARTITION and level != PARTITION:
            counts[instance.master] += 1
        else:
            raise Unreadable(f"{name}.{instance.name} is a {instance.master}, an unknown cell")
    memo[name] = counts
    return counts


def netlist_total(modules, top):
    """Leaf cells of the whole netlist, walked instance by instance apart from the roll-up."""
    total = collections.Counter()

    def visit(name):
        for instance in modules[name].instances:
            if instance.master in modules and instance.master != PARTITION:
                visit(instance.master)
            else:
                total[instance.master] += 1

    visit(top)
    return total


def synthesis_level(level, units_path, flat_path, library):
    modules = read_verilog([units_path])
    if level not in modules:
        raise Unreadable(f"{units_path}: no module {level}")
    memo = {}
    try:
        leaf_counts(modules, level, library, memo, level)
    except Unreadable as error:
        raise Unreadable(f"{units_path}: {error}")
    total = netlist_total(modules, level)

    rows = collections.OrderedDict((label, collections.Counter()) for label, _ in UNITS[level])
    rows[REST[level]] = collections.Counter()
    assigned = {}
    rest_instances = []
    for instance in modules[level].instances:
        if instance.master in modules and instance.master != PARTITION:
            counts = leaf_counts(modules, instance.master, library, memo, level)
        else:
            counts = collections.Counter({instance.master: 1})
        label = next((label for label, name in UNITS[level] if name == instance.name), None)
        if label is None:
            label = REST[level]
            if instance.master in modules:
                rest_instances.append(instance.name)
        assigned[instance.name] = label
        rows[label].update(counts)
    # A unit without registers can leave no instance of its own: synthesis
    # then groups its logic with the level's glue, and the table says so.
    absent = [label for label, name in UNITS[level] if name not in assigned]
    if sum(rows.values(), collections.Counter()) != total:
        raise Unreadable(f"{units_path}: the units of {level} do not add up to the netlist")

    flat = read_verilog([flat_path])
    if level not in flat:
        raise Unreadable(f"{flat_path}: no module {level}")
    if any(instance.master in flat for instance in flat[level].instances):
        raise Unreadable(f"{flat_path}: {level} is not flat")
    try:
        flat_total = leaf_counts(flat, level, library, {}, level)
    except Unreadable as error:
        raise Unreadable(f"{flat_path}: {error}")
    return {"rows": rows, "total": total, "flat": flat_total, "rest": rest_instances, "absent": absent,
            "flat_masters": {instance.name: instance.master for instance in flat[level].instances}}


def standard(counts, library):
    cells = sum(count for master, count in counts.items() if master in library.cells)
    area = sum(count * library.cells[master].area for master, count in counts.items() if master in library.cells)
    return cells, area


# Layout

def classify(name, master, library, partition_masters, synthesized, revision_pattern=None):
    view = library.masters.get(master) or partition_masters.get(master)
    if view is None:
        raise Unreadable(f"{name} is a {master}, which no LEF given defines")
    if view.kind == "BLOCK":
        if master in library.sram_masters:
            return "sram"
        if master in partition_masters:
            return "partition"
        raise Unreadable(f"{name} is a block {master}, neither SRAM nor partition")
    if view.subclass == "SPACER":
        return "fill"
    if view.subclass == "WELLTAP":
        return "tap"
    if view.subclass == "ANTENNACELL":
        if ANTENNA_NAME.fullmatch(name):
            return "antenna"
        raise Unreadable(f"antenna cell {name} ({master}) has no name of a diode insertion")
    cell = library.cells.get(master)
    if cell is None:
        raise Unreadable(f"{name} is a {master}, which the Liberty does not define")
    designed = unloaded_class(name, master, revision_pattern)
    if designed:
        return designed
    if library.is_tie(master):
        return "tie"
    if name in synthesized:
        if cell.flop:
            return "flops"
        if cell.clock_gate:
            return "clock gates"
        return "logic"
    for pattern, kind in ((HOLD_NAME, "hold"), (REPAIR_NAME, "repair"), (CLOCK_TREE_NAME, "clock tree")):
        if pattern.fullmatch(name):
            if not library.is_buffer(master):
                raise Unreadable(f"{name} is named as a {kind} buffer but is a {master}")
            return kind
    if REBUILT_NAME.fullmatch(name):
        if cell.state is not None:
            raise Unreadable(f"{name} is named as rebuilt logic but is a {master}")
        return "rebuilt"
    raise Unreadable(f"cannot classify {name} ({master})")


def layout_level(path, library, partition_masters, synthesized, revision_pattern=None):
    counts = collections.Counter()
    areas = collections.Counter()
    present = set()
    masters = set()
    resized = {"logic": [0, 0.0], "scan": [0, 0.0]}
    for name, master in read_def_components(path):
        try:
            kind = classify(name, master, library, partition_masters, synthesized, revision_pattern)
        except Unreadable as error:
            raise Unreadable(f"{path}: {error}")
        view = library.masters.get(master) or partition_masters[master]
        counts[kind] += 1
        areas[kind] += view.area
        present.add(name)
        masters.add(master)
        before = synthesized.get(name)
        if before is not None and before != master:
            if before not in library.masters:
                raise Unreadable(f"{path}: {name} was a {before}, which no LEF given defines")
            was = library.cells.get(before)
            now = library.cells.get(master)
            key = "scan" if was and now and was.flop and not was.scan_flop and now.scan_flop else "logic"
            resized[key][0] += 1
            resized[key][1] += view.area - library.masters[before].area
    removed = [name for name in synthesized if name not in present]
    removed_area = sum(library.masters[synthesized[name]].area for name in removed)
    return {"counts": counts, "areas": areas, "resized": resized, "removed": (len(removed), removed_area),
            "masters": masters}


# Columns

class Column:
    def __init__(self, label, build, units, description=None):
        self.label = label
        self.build = build
        self.units = units
        self.description = description

    def inputs(self):
        paths = [os.path.join(self.build, PARTITION, f"{PARTITION}.lef")]
        for level in LEVELS:
            paths += [os.path.join(self.units, level, "synth.v"), os.path.join(self.units, level, "synth.hash")]
            paths += [os.path.join(self.build, level, name) for name in ("synth.v", "synth.hash", "5_place.def", "final.def")]
        return paths

    def read(self, library, revision_pattern=None):
        check_files(self.inputs())
        partition_masters = read_lef_masters([os.path.join(self.build, PARTITION, f"{PARTITION}.lef")])
        if PARTITION not in partition_masters:
            raise Unreadable(f"{self.build}: the partition LEF defines no {PARTITION}")
        self.synthesis = {}
        self.layout = {}
        for level in LEVELS:
            units_sums = rtl_checksums(os.path.join(self.units, level, "synth.hash"))
            build_sums = rtl_checksums(os.path.join(self.build, level, "synth.hash"))
            if units_sums != build_sums:
                differ = sorted(path for path in set(units_sums) | set(build_sums) if units_sums.get(path) != build_sums.get(path))
                raise Unreadable(f"{self.label}: {self.units}/{level} and {self.build}/{level} were synthesized "
                                 f"from other sources ({', '.join(differ)})")
            synthesis = synthesis_level(level, os.path.join(self.units, level, "synth.v"),
                                        os.path.join(self.build, level, "synth.v"), library)
            self.synthesis[level] = synthesis
            self.layout[level] = {stage: layout_level(os.path.join(self.build, level, f"{stage}.def"), library,
                                                      partition_masters, synthesis["flat_masters"], revision_pattern)
                                  for stage in ("5_place", "final")}


def parse_pairs(items, option):
    pairs = []
    for item in items:
        label, _, path = item.partition("=")
        if not label or not path:
            raise Unreadable(f"{option} {item} is not LABEL=PATH")
        pairs.append((label, path))
    return pairs


# Report

def paragraph(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False) + [""]


def number(value):
    return f"{value:,.0f}"


def change(value):
    return "0" if round(value) == 0 else f"{value:+,.0f}"


def right_aligned(rows, first):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    return [[cell if index < first else cell.rjust(widths[index]) for index, cell in enumerate(row)] for row in rows]


def column_heads(columns, figures):
    heads = []
    for index, column in enumerate(columns):
        heads += [f"{column.label} {figure}" for figure in figures]
        if index:
            heads.append(f"{column.label} change um2")
    return heads


def figures_row(columns, values):
    """values: (count, area) a column, the change in area against the first."""
    row = []
    for index, (count, area) in enumerate(values):
        row += [number(count), number(area)]
        if index:
            row.append(change(area - values[0][1]))
    return row


def synthesis_section(level, columns, library):
    lines = [f"{LEVEL_TITLE[level]} after synthesis", "-" * len(f"{LEVEL_TITLE[level]} after synthesis"), ""]
    rows = []
    for label, instance in UNITS[level] + [(REST[level], "")]:
        values = [standard(column.synthesis[level]["rows"][label], library) for column in columns]
        rows.append([label, instance or "\\-"] + figures_row(columns, values))
    totals = [standard(column.synthesis[level]["total"], library) for column in columns]
    rows.append(["Units in all, the netlist's total", "\\-"] + figures_row(columns, totals))
    flats = [standard(column.synthesis[level]["flat"], library) for column in columns]
    rows.append(["Flat netlist of the flow", "\\-"] + figures_row(columns, flats))
    heads = ["Unit", "Instance"] + column_heads(columns, ("cells", "um2"))
    lines += rst_table(heads, right_aligned(rows, 2))

    lines.append("")
    macro_rows = []
    keys = sorted({(label, master) for column in columns
                   for label, counts in column.synthesis[level]["rows"].items()
                   for master in counts if master not in library.cells})
    for label, master in keys:
        counts = [column.synthesis[level]["rows"][label][master] for column in columns]
        area = library.macros[master].area if master in library.macros else None
        macro_rows.append([label, master, "\\-" if area is None else f"{area:,.0f}"] + [str(count) for count in counts])
    if macro_rows:
        lines += rst_table(["Unit", "Macro or partition", "um2 each"] + [f"{column.label} count" for column in columns],
                           right_aligned(macro_rows, 2))
        lines.append("")
    for column in columns:
        for label in column.synthesis[level]["absent"]:
            lines += paragraph(f"In column {column.label} the synthesis by unit left no instance of {label}: "
                               f"its logic, which holds no register, is counted in {REST[level]}.")
    rest = sorted(set().union(*(column.synthesis[level]["rest"] for column in columns)))
    named = ", ".join(f"``{name}``" for name in rest)
    others = {0: ".", 1: f" and the instance {named}."}.get(len(rest), f" and the instances {named}.")
    lines += paragraph(f"{REST[level]} holds the cells of ``{level}`` itself{others}")
    return lines


def layout_section(level, stage, columns):
    title = f"{LEVEL_TITLE[level]} {'final layout' if stage == 'final' else 'at placement'} by cell class"
    lines = [title, "-" * len(title), ""]
    rows = []

    def add(label, pick, area_format=number):
        values = [pick(column.layout[level][stage]) for column in columns]
        row = [label]
        for index, (count, area) in enumerate(values):
            row += [number(count), area_format(area)]
            if index:
                row.append(change(area - values[0][1]))
        rows.append(row)

    def of_kind(kind):
        return lambda layout: (layout["counts"][kind], layout["areas"][kind])

    for kind, label in CLASSES:
        add(label, of_kind(kind))
    add("Standard cells in all", lambda layout: (sum(layout["counts"][kind] for kind, _ in CLASSES),
                                                  sum(layout["areas"][kind] for kind, _ in CLASSES)))
    add("SRAM macros", of_kind("sram"))
    if level != PARTITION:
        add("Partitions", of_kind("partition"))
    add("Placed cells, all but fill and taps", placed)
    add("Fill", of_kind("fill"))
    add("Taps", of_kind("tap"))
    add("Resizing of logic (area change)", lambda layout: tuple(layout["resized"]["logic"]), change)
    add("Scan flops for plain flops (area change)", lambda layout: tuple(layout["resized"]["scan"]), change)
    add("Cells of synthesis removed", lambda layout: layout["removed"])
    lines += rst_table(["Class"] + column_heads(columns, ("cells", "um2")), right_aligned(rows, 1))
    lines.append("")
    return lines


def placed(layout):
    kinds = [kind for kind, _ in CLASSES] + ["sram", "partition"]
    return sum(layout["counts"][kind] for kind in kinds), sum(layout["areas"][kind] for kind in kinds)


def chip_section(columns, library):
    lines = ["Chip in all", "-----------", ""]
    rows = []
    top = LEVELS[1]

    def partitions(column):
        return column.layout[top]["final"]["counts"]["partition"]

    def chip(column, pick):
        return partitions(column) * pick(column, PARTITION) + pick(column, top)

    def synthesized(column, level):
        return standard(column.synthesis[level]["flat"], library)[0]

    def macros(column, level):
        return sum(count for master, count in column.synthesis[level]["flat"].items() if master in library.macros)

    def placed_count(column, level):
        count = placed(column.layout[level]["final"])[0]
        return count - column.layout[level]["final"]["counts"]["partition"]

    def synthesized_area(column, level):
        return standard(column.synthesis[level]["flat"], library)[1]

    def standard_cells(column, level):
        return sum(column.layout[level]["final"]["counts"][kind] for kind, _ in CLASSES)

    def standard_area(column, level):
        return sum(column.layout[level]["final"]["areas"][kind] for kind, _ in CLASSES)

    for label, pick in (("Standard cells after synthesis", synthesized),
                        ("Standard-cell area after synthesis (um2)", synthesized_area),
                        ("SRAM macros", macros),
                        ("Placed cells, all but fill and taps", placed_count),
                        ("Standard cells in the final layouts", standard_cells),
                        ("Standard-cell area in the final layouts (um2)", standard_area)):
        rows.append([label] + [number(chip(column, pick)) for column in columns])
    first = columns[0]
    for label, pick in (("Placed standard cells against the first column (%)", standard_cells),
                        ("Placed standard-cell area against the first column (%)", standard_area)):
        base = chip(first, pick)
        rows.append([label] + [f"{100 * (chip(column, pick) - base) / base:+.1f}" for column in columns])
    lines += rst_table(["Figure"] + [column.label for column in columns], right_aligned(rows, 1))
    lines.append("")
    return lines


def area_differences(columns, library):
    used = set()
    for column in columns:
        for level in LEVELS:
            used.update(column.synthesis[level]["flat"])
            for layout in column.layout[level].values():
                used.update(layout["masters"])
    notes = []
    for master in sorted(used):
        if master in library.cells and master in library.masters:
            liberty = library.cells[master].area
            lef = library.masters[master].area
            if abs(liberty - lef) > 0.001:
                notes.append(f"``{master}`` ({liberty:.3f} um2 in the Liberty, {lef:.3f} um2 in the LEF)")
    return notes


def write_report(path, columns, library, command, notes=None):
    lines = [f".. Generated by scripts/area_table.py through ``{command}``. Do not edit by hand; run it again.", "",
             "Area by unit and cell class", "===========================", ""]
    lines += paragraph("Each column is one build of both levels. The units come from a synthesis that keeps every "
                       "module apart and optimizes across its borders (``make synth-units``), and their cells are "
                       "rolled up by the unit's instance. That netlist is a little larger than the flow's flat "
                       "netlist, whose total is given below the units. Areas after synthesis are the Liberty areas "
                       "of the standard cells alone, and the macros are listed apart.")
    lines += paragraph("The layout rows count every instance of the placed and the final DEF, classed by its name "
                       "and cell, and their areas are the cells' LEF footprints. Resizing and the scan flops are "
                       "area changes of cells that kept their synthesized names and are already counted in the "
                       "rows above them. The requirements count the placed cells without fill and taps.")
    rows = [[column.label, column.description or f"``{column.build}``",
             "the same sources" if column.description else f"``{column.units}``"] for column in columns]
    lines += rst_table(["Column", "Build", "Units synthesis"], rows)
    lines.append("")
    for level in LEVELS:
        lines += synthesis_section(level, columns, library)
    for stage in ("final", "5_place"):
        for level in LEVELS:
            lines += layout_section(level, stage, columns)
    lines += chip_section(columns, library)
    lines += ["Classes", "-------", ""]
    lines += paragraph("Every instance of a layout falls in exactly one class, and an instance that no rule "
                       "matches stops the table.")
    lines += RULES.splitlines()
    lines.append("")
    differences = area_differences(columns, library)
    if differences:
        lines += paragraph("The LEF footprint differs from the Liberty area for " + " and ".join(differences)
                           + ", so a cell's area after synthesis and in the layout can differ a little.")
    if notes:
        with open(notes) as handle:
            text = handle.read().rstrip("\n")
        if not text:
            raise Unreadable(f"{notes} is empty")
        lines += [f".. The rest is {notes}, written by hand and appended as it stands.", "", text, ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--column", action="append", required=True, metavar="LABEL=BUILD",
                        help="build folder with both levels' synthesis, placed and final DEF, in table order")
    parser.add_argument("--units", action="append", default=[], metavar="LABEL=FOLDER",
                        help="synthesis by unit of a column, BUILD/units unless given")
    parser.add_argument("--lib", required=True, help="Liberty of the standard cells")
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of an SRAM")
    parser.add_argument("--lef", required=True, help="LEF of the standard cells")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of an SRAM")
    parser.add_argument("--describe", action="append", default=[], metavar="LABEL=TEXT[;LABEL=TEXT]",
                        help="what a column's build is, in place of its folder in the table")
    parser.add_argument("--notes", help="hand-written text appended after the tables")
    parser.add_argument("--revision-cells", metavar="PATTERN", help="instance name pattern of the revision cells")
    parser.add_argument("--command", default="scripts/area_table.py", help="command named in the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        pairs = parse_pairs(args.column, "--column")
        units = dict(parse_pairs(args.units, "--units"))
        labels = [label for label, _ in pairs]
        if len(set(labels)) != len(labels):
            raise Unreadable("two columns share a label")
        unknown = set(units) - set(labels)
        if unknown:
            raise Unreadable(f"--units for no column: {', '.join(sorted(unknown))}")
        descriptions = dict(parse_pairs([item for text in args.describe for item in text.split(";") if item.strip()],
                                        "--describe"))
        unknown = set(descriptions) - set(labels)
        if unknown:
            raise Unreadable(f"--describe for no column: {', '.join(sorted(unknown))}")
        columns = [Column(label, build, units.get(label, os.path.join(build, "units")), descriptions.get(label))
                   for label, build in pairs]
        check_files([args.lib, args.lef] + args.macro_lib + args.macro_lef)
        library = Library(args.lib, args.macro_lib, args.lef, args.macro_lef)
        if args.revision_cells is not None and not args.revision_cells.strip():
            raise Unreadable("--revision-cells is empty")
        for column in columns:
            column.read(library, args.revision_cells)
            print(f"area table: {column.label}: read {column.build} and {column.units}")
        if args.notes:
            check_files([args.notes])
        write_report(args.out, columns, library, args.command, args.notes)
    except (Unreadable, OSError, ValueError) as error:
        print(f"area table: ERROR: {error}", file=sys.stderr)
        return 1
    print(f"area table: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
