"""Stream a routed DEF to GDS, with the layouts of the kit's cells and SRAMs."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--allow-empty", default="^$", help="cells whose layout may be empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.map_file = args.map
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.paths_relative_to_cwd = True

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Every cell that the design places must have come with a layout.
    allowed = re.compile(args.allow_empty)
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0 and not allowed.search(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit("cells without a layout: " + " ".join(sorted(empty)[:20]))

    # The map draws each pin on the metal as well as on the pin layer, or the
    # top's wires would stop short of it. Check that, layer by layer.
    pins = 0
    for info in layout.layer_infos():
        if info.datatype != 2:
            continue
        marks = db.Region(top.shapes(layout.layer(info)))
        metal = db.Region(top.shapes(layout.layer(info.layer, 0)))
        if not (marks - metal).is_empty():
            sys.exit(f"pin shapes on {info} without metal under them")
        pins += marks.count()

    layout.write(args.out)
    print(f"gds: {top.name}, {len(list(top.each_inst()))} instances, {pins} pin shapes, written to {args.out}")


if __name__ == "__main__":
    main()
