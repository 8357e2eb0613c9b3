#!/usr/bin/env python3
"""Mask layers on which two GDS files of a level differ, cell by cell."""

import argparse
import collections
import re
import sys

import klayout.db as db


def layer_names(map_path):
    names = {}
    with open(map_path) as stream:
        for line in stream:
            words = line.split('#', 1)[0].split()
            if len(words) >= 4 and words[2].isdigit() and words[3].isdigit():
                names.setdefault((int(words[2]), int(words[3])), words[0])
    return names


def cell_content(layout, cell):
    """Shapes by layer, and instances, of the cell itself."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = collections.Counter(str(shape) for shape in cell.shapes(index).each())
        if found:
            shapes[(info.layer, info.datatype)] = found
    instances = collections.Counter()
    for instance in cell.each_inst():
        instances[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.na, instance.nb,
                   str(instance.a), str(instance.b))] += 1
    return shapes, instances


def layers_below(layout, cell, memo):
    """Every layer that a cell and its children draw on."""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    found = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        found |= layers_below(layout, layout.cell(child), memo)
    memo[cell.cell_index()] = found
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('start', help="the release's GDS")
    parser.add_argument('result', help="the change's GDS")
    parser.add_argument('--map', required=True, help="the kit's layer map, for the layers' names")
    parser.add_argument('--allow', default='', help='layer names that may change, separated by commas')
    args = parser.parse_args()

    names = layer_names(args.map)
    layouts = []
    for path in (args.start, args.result):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    start, result = layouts
    if start.dbu != result.dbu:
        print(f'FAIL database units differ: {start.dbu} and {result.dbu}')
        return 1

    changed = collections.Counter()
    cells_changed = collections.defaultdict(set)
    memos = ({}, {})
    start_cells = {cell.name: cell for cell in start.each_cell()}
    result_cells = {cell.name: cell for cell in result.each_cell()}
    for name in sorted(set(start_cells) | set(result_cells)):
        if name not in start_cells or name not in result_cells:
            layout, cell, memo = ((start, start_cells[name], memos[0]) if name in start_cells
                                  else (result, result_cells[name], memos[1]))
            for layer in layers_below(layout, cell, memo):
                changed[layer] += 1
                cells_changed[layer].add(name)
            continue
        old_shapes, old_instances = cell_content(start, start_cells[name])
        new_shapes, new_instances = cell_content(result, result_cells[name])
        for layer in set(old_shapes) | set(new_shapes):
            old = old_shapes.get(layer, collections.Counter())
            new = new_shapes.get(layer, collections.Counter())
            difference = sum(((old - new) + (new - old)).values())
            if difference:
                changed[layer] += difference
                cells_changed[layer].add(name)
        for key in (old_instances - new_instances) + (new_instances - old_instances):
            child = key[0]
            for layout, cells, memo in ((start, start_cells, memos[0]), (result, result_cells, memos[1])):
                if child in cells:
                    for layer in layers_below(layout, cells[child], memo):
                        changed[layer] += 1
                        cells_changed[layer].add(name)

    allowed = {name for name in args.allow.split(',') if name}
    faults = []
    print(f'gds layers: {args.start} against {args.result}')
    for layer in sorted(changed):
        label = names.get(layer, 'unnamed')
        print(f'changed {label} {layer[0]}/{layer[1]}: {changed[layer]} shapes or instances, in cells '
              + ' '.join(sorted(cells_changed[layer])[:4]))
        if allowed and label not in allowed:
            faults.append(f'{label} {layer[0]}/{layer[1]} changed')
    masks = sorted({names.get(layer, f'{layer[0]}/{layer[1]}') for layer in changed})
    print('mask layers that differ: ' + (', '.join(masks) if masks else 'none'))
    for fault in faults:
        print('FAIL ' + fault)
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
