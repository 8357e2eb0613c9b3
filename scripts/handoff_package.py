#!/usr/bin/env python3
"""Hand-off package as an integrator receives it: manifest, GDS top cells against the LEF, south pins against the LEF."""

import argparse
import hashlib
import os
import sys

import klayout.db


class Refused(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(folder, expected):
    path = os.path.join(folder, "MANIFEST.tsv")
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle]
    if not rows or rows[0] != ["file", "bytes", "sha256", "commit"]:
        raise Refused(f"{path}: the header is not file, bytes, sha256, commit")
    problems = []
    listed = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 4 or not all(row):
            raise Refused(f"{path} line {number}: not four fields")
        listed[row[0]] = row
    commits = {row[3] for row in listed.values()}
    if len(commits) != 1:
        problems.append(f"the manifest names {len(commits)} builds: {', '.join(sorted(commits))}")
    for name in sorted(set(expected) - set(listed)):
        problems.append(f"{name} is not in the manifest")
    present = set(os.listdir(folder)) - {"MANIFEST.tsv"}
    for name in sorted(present - set(listed)):
        problems.append(f"{name} is in the folder but not in the manifest")
    for name, (_, size, digest, _) in sorted(listed.items()):
        file = os.path.join(folder, name)
        if not os.path.isfile(file):
            problems.append(f"{name} is in the manifest but not in the folder")
        elif os.path.getsize(file) != int(size):
            problems.append(f"{name} has {os.path.getsize(file)} bytes, the manifest says {size}")
        elif sha256(file) != digest:
            problems.append(f"{name} does not match its SHA-256 in the manifest")
    return len(listed), commits, problems


def read_lef(path, name):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and len(words) == 2:
                pin = words[1]
            elif pin and words[:1] == ["LAYER"] and len(words) == 3:
                layer = words[1]
            elif pin and words[:1] == ["RECT"] and pin not in pins:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pins[pin] = (layer, (x1 + x2) / 2, (y1 + y2) / 2, x2 - x1, y2 - y1)
            elif words[:2] == ["END", pin]:
                pin = None
    if size is None:
        raise Refused(f"{path}: no SIZE for {name}")
    return size, pins


def check_gds(path, name, size):
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        return [f"{os.path.basename(path)} has the top cells {', '.join(tops) or 'none'}, not {name} alone"]
    box = layout.top_cell().dbbox()
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - size[0]) > 1e-3 \
            or abs(box.height() - size[1]) > 1e-3:
        return [f"{os.path.basename(path)}: {name} spans {box}, the LEF gives {size[0]} x {size[1]} um"]
    return []


def check_south_pins(path, pins):
    problems = []
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle]
    if not rows or rows[0][:4] != ["pin", "direction", "layer", "x_um"]:
        raise Refused(f"{path}: unexpected header")
    for row in rows[1:]:
        name, _, layer, x, y, width, height = row
        shape = pins.get(name)
        expected = (layer, float(x), float(y), float(width), float(height))
        if shape is None:
            problems.append(f"{name} of the south pin list has no pin in the LEF")
        elif shape[0] != layer or any(abs(a - b) > 1e-3 for a, b in zip(shape[1:], expected[1:])):
            problems.append(f"{name} is {shape} in the LEF and {expected} in the south pin list")
    return len(rows) - 1, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--level", action="append", required=True, help="level whose GDS and LEF are in the folder")
    parser.add_argument("--top", required=True, help="level with the south pins")
    parser.add_argument("--expect", nargs="+", required=True, help="file names the package must hold")
    args = parser.parse_args()

    problems = []
    try:
        count, commits, found = check_manifest(args.folder, args.expect)
        problems += found
        print(f"package: {count} files in the manifest of build {', '.join(sorted(commits))}")
        lefs = {}
        for level in args.level:
            lefs[level] = read_lef(os.path.join(args.folder, f"{level}.lef"), level)
            found = check_gds(os.path.join(args.folder, f"{level}.gds"), level, lefs[level][0])
            problems += found
            if not found:
                print(f"package: {level}.gds has the top cell {level}, {lefs[level][0][0]} x {lefs[level][0][1]} um as in the LEF")
        rows, found = check_south_pins(os.path.join(args.folder, "south_pins.tsv"), lefs[args.top][1])
        problems += found
        print(f"package: {rows} south pins, {rows - len(found)} of them as in {args.top}.lef")
    except (Refused, OSError, ValueError, KeyError) as error:
        print(f"package: ERROR: {error}", file=sys.stderr)
        return 2

    for problem in problems[:20]:
        print(f"package: {problem}")
    if problems:
        print(f"package: FAIL ({len(problems)} problems)")
        return 1
    print("package: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
