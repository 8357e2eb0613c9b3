#!/usr/bin/env python3
"""Write a doctored copy of a routed DEF as bad input for a layout check.

By default every combinational cell gets a hold buffer's name, for the
hold-share check; the plain buffers alone came to under its limit once the
flow stopped padding hold. --swap-pins exchanges the placements of two pins and --remove-pin
deletes pins, for the south pin list. --remove-instances deletes the
components whose names match, with their pins on every net, and --move-pin
takes a cell pin off its net and puts it on another, for the spare check.
"""

import argparse
import re
import sys


def rename_buffers(text):
    renamed = 0

    def rename(match):
        nonlocal renamed
        renamed += 1
        return f"{match.group(1)}hold{900000 + renamed} {match.group(3)}"

    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError("no COMPONENTS section")
    section = re.sub(r"^(\s*-\s+)(?!hold\d+\s)(\S+)\s+(sg13g2_(?!fill|tie|s?df|s?lgcp|antenna)\w+)", rename,
                     text[start:end], flags=re.M)
    if renamed == 0:
        raise ValueError("no cell to rename")
    return text[:start] + section + text[end:], f"{renamed} cells renamed"


def pin_statements(text):
    section = re.search(r"^PINS\s+(\d+)\s*;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError("no PINS section")
    statements = re.findall(r"^\s*- .*?;\n", section.group(2), re.S | re.M)
    return section, statements


def find_pin(statements, name):
    for index, statement in enumerate(statements):
        if statement.split()[1].replace("\\", "") == name:
            return index
    raise ValueError(f"no pin {name}")


PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*-?\d+\s+-?\d+\s*\)")


def swap_pins(text, first, second):
    section, statements = pin_statements(text)
    one, other = find_pin(statements, first), find_pin(statements, second)
    places = [PLACEMENT.search(statements[index]) for index in (one, other)]
    if None in places:
        raise ValueError(f"{first} or {second} has no placement")
    statements[one] = PLACEMENT.sub(lambda _: places[1].group(0), statements[one], count=1)
    statements[other] = PLACEMENT.sub(lambda _: places[0].group(0), statements[other], count=1)
    body = f"PINS {section.group(1)} ;\n" + "".join(statements)
    return text[:section.start()] + body + text[section.end(2):], f"{first} and {second} swapped"


def remove_pins(text, names):
    section, statements = pin_statements(text)
    for name in names:
        del statements[find_pin(statements, name)]
    body = f"PINS {len(statements)} ;\n" + "".join(statements)
    return text[:section.start()] + body + text[section.end(2):], f"{', '.join(names)} removed"


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match, re.findall(r"^\s*- .*?;\n", match.group(2), re.S | re.M)


def replace_section(text, name, match, statements):
    body = f"{name} {len(statements)} ;\n" + "".join(statements)
    return text[:match.start()] + body + text[match.end(2):]


def connection(instance, pin):
    return re.compile(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)\s*")


def remove_instances(text, pattern):
    match, statements = section(text, "COMPONENTS")
    names = [statement.split()[1].replace("\\", "") for statement in statements]
    removed = {name for name in names if re.search(pattern, name)}
    if not removed:
        raise ValueError(f"no component matches {pattern}")
    kept = [statement for statement, name in zip(statements, names) if name not in removed]
    text = replace_section(text, "COMPONENTS", match, kept)
    match, statements = section(text, "NETS")
    pins = re.compile(r"\(\s*(\S+)\s+\S+\s*\)\s*")
    statements = [pins.sub(lambda found: "" if found.group(1).replace("\\", "") in removed else found.group(0), statement)
                  for statement in statements]
    return replace_section(text, "NETS", match, statements), f"{len(removed)} components matching {pattern} removed"


def shift_instances(text, pattern, dx, dy):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    match, statements = section(text, "COMPONENTS")
    location = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    shifted = 0

    def shift(statement):
        nonlocal shifted
        if not re.search(pattern, statement.split()[1].replace("\\", "")):
            return statement
        shifted += 1
        return location.sub(lambda found: f"+ {found.group(1)} ( {int(found.group(2)) + round(dx * units)} "
                                          f"{int(found.group(3)) + round(dy * units)} )", statement, count=1)

    statements = [shift(statement) for statement in statements]
    if not shifted:
        raise ValueError(f"no component matches {pattern}")
    return replace_section(text, "COMPONENTS", match, statements), f"{shifted} components matching {pattern} moved"


def move_pin(text, instance, pin, net):
    match, statements = section(text, "NETS")
    pattern = connection(instance, pin)
    statements = [pattern.sub("", statement, count=1) for statement in statements]
    target = [index for index, statement in enumerate(statements) if statement.split()[1] == net]
    if len(target) != 1:
        raise ValueError(f"no net {net}")
    head = re.match(r"^(\s*-\s+\S+\s+)", statements[target[0]])
    statements[target[0]] = head.group(1) + f"( {instance} {pin} ) " + statements[target[0]][head.end():]
    return replace_section(text, "NETS", match, statements), f"{instance}/{pin} moved to {net}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_path")
    parser.add_argument("--out", required=True)
    parser.add_argument("--swap-pins", nargs=2, metavar="PIN")
    parser.add_argument("--remove-pin", action="append", default=[], metavar="PIN")
    parser.add_argument("--remove-instances", metavar="REGEX")
    parser.add_argument("--move-pin", nargs=3, metavar=("INSTANCE", "PIN", "NET"))
    parser.add_argument("--shift-instances", nargs=3, metavar=("REGEX", "DX", "DY"), help="in um")
    arguments = parser.parse_args()

    with open(arguments.def_path) as handle:
        text = handle.read()
    try:
        if arguments.remove_instances or arguments.move_pin or arguments.shift_instances:
            done = []
            if arguments.shift_instances:
                pattern, dx, dy = arguments.shift_instances
                text, note = shift_instances(text, pattern, float(dx), float(dy))
                done.append(note)
            if arguments.remove_instances:
                text, note = remove_instances(text, arguments.remove_instances)
                done.append(note)
            if arguments.move_pin:
                text, note = move_pin(text, *arguments.move_pin)
                done.append(note)
            note = ", ".join(done)
        elif arguments.swap_pins or arguments.remove_pin:
            done = []
            if arguments.swap_pins:
                text, note = swap_pins(text, *arguments.swap_pins)
                done.append(note)
            if arguments.remove_pin:
                text, note = remove_pins(text, arguments.remove_pin)
                done.append(note)
            note = ", ".join(done)
        else:
            text, note = rename_buffers(text)
    except ValueError as error:
        print(f"doctor: {error}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"doctor: {note} in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
