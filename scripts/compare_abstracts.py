#!/usr/bin/env python3
"""Compares two LEF abstracts of one block: outline, pins and obstructions must be identical."""

import argparse
import collections
import os
import re
import sys


class Failure(Exception):
    pass


def read_abstract(path):
    """The one MACRO of a LEF: class, size, origin, pins (direction, use, shapes) and obstructions."""
    text = open(path).read()
    macros = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        raise Failure(f"{path}: {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Failure(f"{path}: {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
    macro = {
        "name": name,
        "class": kind.group(1).strip() if kind else "",
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": {},
        "obstructions": collections.defaultdict(set),
    }

    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        shapes = set()
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.S | re.M):
            shapes |= shapes_of(port, path, pin)
        if not shapes:
            raise Failure(f"{path}: pin {pin} has no shapes")
        macro["pins"][pin] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }

    for obstruction in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M):
        for layer, *rect in shapes_of(obstruction, path, "OBS"):
            macro["obstructions"][layer].add(tuple(rect))
    return macro


def shapes_of(text, path, owner):
    """{(layer, x1, y1, x2, y2)} of the LAYER and RECT statements in a PORT or OBS."""
    shapes = set()
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [float(value) for value in words[1:] if value not in ("MASK",)][-4:]
            x1, y1, x2, y2 = values
            shapes.add((layer, *(round(value, 4) for value in (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))))
        elif words[0] in ("POLYGON", "VIA", "PATH"):
            raise Failure(f"{path}: {owner} has a {words[0]}, which this comparison does not read")
    return shapes


def differences(first, second):
    found = []
    for key in ("class", "size", "origin"):
        if first[key] != second[key]:
            found.append(f"macro {key}: {first[key]} against {second[key]}")
    for pin in sorted(set(first["pins"]) - set(second["pins"])):
        found.append(f"pin {pin} only in the first")
    for pin in sorted(set(second["pins"]) - set(first["pins"])):
        found.append(f"pin {pin} only in the second")
    for pin in sorted(set(first["pins"]) & set(second["pins"])):
        one, other = first["pins"][pin], second["pins"][pin]
        for key in ("direction", "use"):
            if one[key] != other[key]:
                found.append(f"pin {pin} {key}: {one[key]} against {other[key]}")
        if one["shapes"] != other["shapes"]:
            found.append(f"pin {pin} shapes: {describe(one['shapes'] - other['shapes'])} "
                         f"against {describe(other['shapes'] - one['shapes'])}")
    for layer in sorted(set(first["obstructions"]) | set(second["obstructions"])):
        one = first["obstructions"].get(layer, set())
        other = second["obstructions"].get(layer, set())
        if one != other:
            found.append(f"obstructions on {layer}: {len(one - other)} rectangles only in the first, "
                         f"{len(other - one)} only in the second")
    return found


def describe(shapes):
    listed = sorted(shapes)[:3]
    text = ", ".join(f"{layer} ({x1:g} {y1:g}) ({x2:g} {y2:g})" for layer, x1, y1, x2, y2 in listed)
    return text + (f" and {len(shapes) - 3} more" if len(shapes) > 3 else "") if shapes else "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    try:
        for path in (args.first, args.second):
            if not os.path.isfile(path):
                raise Failure(f"{path} does not exist")
        first, second = read_abstract(args.first), read_abstract(args.second)
    except (Failure, OSError, ValueError) as error:
        print(f"compare_abstracts FAIL: {error}")
        return 1

    found = differences(first, second)
    pins = len(first["pins"])
    layers = ", ".join(f"{layer} {len(rects)}" for layer, rects in sorted(first["obstructions"].items()))
    print(f"{args.first} against {args.second}")
    print(f"{first['name']}: {first['size'][0]:g} x {first['size'][1]:g} um, {pins} pins, obstructions {layers}")
    for line in found:
        print("  " + line)
    print("compare_abstracts:", "PASS" if not found else f"FAIL ({len(found)} differences)")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
