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
    parser.add_argument("--merge-copies", default="^$",
                        help="cells whose numbered copies from a block's layout are merged into them")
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

    # A hardened block brings its own copies of the kit's cells, which the
    # reader renames with a number. Each copy that is identical to the kit's
    # cell is replaced by it, so that the layout names every cell as the kit
    # does. A copy that differs stops the merge.
    merged = merge_copies(layout, re.compile(args.merge_copies))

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
    print(f"gds: {top.name}, {len(list(top.each_inst()))} instances, {pins} pin shapes, "
          f"{merged} copies merged, written to {args.out}")


def same_cell(layout, first, second):
    for index in layout.layer_indexes():
        shapes = [db.Region(cell.begin_shapes_rec(index)) for cell in (first, second)]
        if not (shapes[0] ^ shapes[1]).is_empty():
            return False
        texts = [sorted((text.string, text.x, text.y) for text in db.Texts(cell.begin_shapes_rec(index)).each())
                 for cell in (first, second)]
        if texts[0] != texts[1]:
            return False
    return True


def merge_copies(layout, pattern):
    copies = []
    for cell in layout.each_cell():
        match = re.fullmatch(r"(.+)\$[0-9]+", cell.name)
        if match and pattern.search(match.group(1)) and layout.has_cell(match.group(1)):
            copies.append((cell, layout.cell(match.group(1))))
    for copy, original in copies:
        if not same_cell(layout, copy, original):
            sys.exit(f"{copy.name} differs from {original.name}")
        for parent in [layout.cell(index) for index in copy.each_parent_cell()]:
            for instance in [each for each in parent.each_inst() if each.cell_index == copy.cell_index()]:
                instance.cell_index = original.cell_index()
        copy.delete()
    return len(copies)


if __name__ == "__main__":
    main()
