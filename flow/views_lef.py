#!/usr/bin/env python3
"""Mends the layout tool's abstract of humpback_tr and checks it against the final DEF."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from compare_abstracts import Failure, read_abstract  # noqa: E402

BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CHIP_LAYERS = ("TopMetal2", "TopVia2")
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Failure(f"the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    pins = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);\s*$", section(text, "PINS"), re.S | re.M):
        name, _, body = match.groups()
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", body)
        use = re.search(r"\+\s+USE\s+(\w+)", body)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", body)
        if not place:
            raise Failure(f"the DEF's pin {name} is not placed")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        shapes = set()
        for layer, *corners in re.findall(
                r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
            x1, y1, x2, y2 = (int(value) for value in corners)
            (a, b), (c, d) = ORIENTATIONS[orient](x1, y1), ORIENTATIONS[orient](x2, y2)
            shapes.add((layer, min(a, c) + x, min(b, d) + y, max(a, c) + x, max(b, d) + y))
        shapes = {(layer, *(round(value / units, 4) for value in rect)) for layer, *rect in shapes}
        pins[name] = {"direction": direction.group(1) if direction else "",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    stripes = []
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s*\+\s*SHAPE\s+\w+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
            section(text, "SPECIALNETS")):
        if layer == SUPPLY_LAYER:
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2
            xs = sorted((int(x1), int(x2)))
            ys = sorted((int(y1), int(y2)))
            stripes.append(((xs[0] - half) / units if xs[0] == xs[1] else xs[0] / units,
                            ys[0] / units if xs[0] == xs[1] else (ys[0] - half) / units,
                            (xs[1] + half) / units if xs[0] == xs[1] else xs[1] / units,
                            ys[1] / units if xs[0] == xs[1] else (ys[1] + half) / units))
    signal_top = re.findall(r"\b(TopMetal1|TopMetal2|TopVia1|TopVia2)\b", section(text, "NETS"))
    chip_special = re.findall(r"\b(TopMetal2|TopVia2)\b", section(text, "SPECIALNETS"))
    return {"die": die, "pins": pins, "stripes": stripes, "signal_top": signal_top, "chip_special": chip_special}


def read_directions(tech_lef):
    directions = {}
    for layer, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1", open(tech_lef).read(), re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        if direction:
            directions[layer] = direction.group(1)
    return directions


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def mend(text, layout):
    """Drops obstructions above Metal5 and pin rectangles that another of the same pin holds."""
    supply_rects = [shape[1:] for name in SUPPLIES for shape in layout["pins"][name]["shapes"]
                    if shape[0] == SUPPLY_LAYER]
    for stripe in layout["stripes"]:
        if not any(inside(stripe, rect) for rect in supply_rects):
            raise Failure(f"a {SUPPLY_LAYER} stripe at {stripe} lies outside the supply pins, "
                          f"so its obstruction cannot be dropped")
    if layout["signal_top"]:
        raise Failure(f"signal nets use {sorted(set(layout['signal_top']))}")

    lines = text.splitlines()
    out = []
    notes = collections.Counter()
    in_obstruction = in_port = False
    layer = None
    port_lines = []

    def flush_port():
        rects = collections.defaultdict(list)
        for index, line in enumerate(port_lines):
            words = line.replace(";", " ").split()
            if words and words[0] == "LAYER":
                current = words[1]
            elif words and words[0] == "RECT":
                rects[current].append((index, tuple(float(value) for value in words[-4:])))
        dropped = set()
        for entries in rects.values():
            for index, rect in entries:
                for other_index, other in entries:
                    if other_index != index and other_index not in dropped and inside(rect, other) \
                            and (rect != other or other_index < index):
                        dropped.add(index)
                        break
        notes["rectangles held by another of their pin"] += len(dropped)
        out.extend(line for index, line in enumerate(port_lines) if index not in dropped)
        port_lines.clear()

    for line in lines:
        words = line.replace(";", " ").split()
        head = words[0] if words else ""
        if in_port:
            if head == "END":
                flush_port()
                out.append(line)
                in_port = False
            else:
                port_lines.append(line)
            continue
        if in_obstruction:
            if head == "END":
                in_obstruction = False
            elif head == "LAYER":
                layer = words[1]
            if head != "END" and layer not in BLOCKED_LAYERS:
                if head == "LAYER":
                    notes[f"obstruction on {layer}"] += 1
                continue
            out.append(line)
            continue
        if head == "PORT":
            in_port = True
        elif head == "OBS":
            in_obstruction = True
            layer = None
        out.append(line)
    return "\n".join(out) + "\n", notes


def check(path, layout, directions):
    abstract = read_abstract(path)
    problems = []
    text = open(path).read()
    x0, y0, x1, y1 = layout["die"]
    if abstract["class"] != "BLOCK":
        problems.append(f"class {abstract['class']}, not BLOCK")
    if abstract["origin"] != (0.0, 0.0) or (x0, y0) != (0.0, 0.0):
        problems.append(f"origin {abstract['origin']} with the die at ({x0}, {y0})")
    if abs(abstract["size"][0] - (x1 - x0)) > 1e-3 or abs(abstract["size"][1] - (y1 - y0)) > 1e-3:
        problems.append(f"size {abstract['size']} against the die {x1 - x0} x {y1 - y0}")
    for layer in CHIP_LAYERS:
        if re.search(rf"\b{layer}\b", text):
            problems.append(f"{layer} appears in the abstract")
    if layout["chip_special"]:
        problems.append(f"the layout's supply nets use {sorted(set(layout['chip_special']))}")

    edges = collections.Counter()
    for name, pin in layout["pins"].items():
        if name not in abstract["pins"]:
            problems.append(f"pin {name} is missing")
            continue
        lef = abstract["pins"][name]
        if lef["direction"] != pin["direction"] or lef["use"] != pin["use"]:
            problems.append(f"pin {name} is {lef['direction']} {lef['use']}, the DEF's {pin['direction']} {pin['use']}")
        if name in SUPPLIES:
            if lef["use"] != SUPPLIES[name]:
                problems.append(f"pin {name} is USE {lef['use']}, not {SUPPLIES[name]}")
            if {shape[0] for shape in lef["shapes"]} != {SUPPLY_LAYER}:
                problems.append(f"supply pin {name} has shapes on {sorted({shape[0] for shape in lef['shapes']})}")
            covered = [shape for shape in pin["shapes"]
                       if not any(shape[0] == other[0] and inside(shape[1:], other[1:]) for other in lef["shapes"])]
            if covered or not lef["shapes"] <= pin["shapes"]:
                problems.append(f"supply pin {name} differs from the DEF's ({len(covered)} shapes not covered)")
            continue
        if lef["shapes"] != pin["shapes"]:
            problems.append(f"pin {name}: {sorted(lef['shapes'])} against the DEF's {sorted(pin['shapes'])}")
            continue
        for layer, a, b, c, d in lef["shapes"]:
            touching = [edge for edge, hit in (("west", a <= x0), ("east", c >= x1), ("south", b <= y0),
                                               ("north", d >= y1)) if hit]
            if len(touching) != 1:
                problems.append(f"pin {name} touches {touching or 'no'} edge")
                continue
            across = "HORIZONTAL" if touching[0] in ("west", "east") else "VERTICAL"
            if directions.get(layer) != across:
                problems.append(f"pin {name} on the {touching[0]} edge is on {layer}, which runs {directions.get(layer)}")
            edges[(touching[0], layer)] += 1
    for name in set(abstract["pins"]) - set(layout["pins"]):
        problems.append(f"pin {name} is not in the DEF")

    layers = set(abstract["obstructions"])
    if layers != set(BLOCKED_LAYERS):
        problems.append(f"obstructions on {sorted(layers)}, not {BLOCKED_LAYERS}")
    return abstract, edges, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="the layout tool's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF of the same layout")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        layout = read_def(args.def_file)
        text, notes = mend(open(args.abstract).read(), layout)
        with open(args.out + ".new", "w") as out:
            out.write(text)
        abstract, edges, problems = check(args.out + ".new", layout, read_directions(args.tech_lef))
    except (Failure, OSError, AttributeError, KeyError, ValueError) as error:
        print(f"views_lef.py FAIL: {error}")
        return 1

    for note, count in sorted(notes.items()):
        print(f"mended: {count} {note}")
    print(f"{abstract['name']} {abstract['size'][0]:g} x {abstract['size'][1]:g} um, "
          f"{len(abstract['pins'])} pins, obstructions on {', '.join(sorted(abstract['obstructions']))}")
    print("signal pins: " + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(edges.items())))
    for name in SUPPLIES:
        print(f"{name}: {len(abstract['pins'][name]['shapes'])} {SUPPLY_LAYER} rectangles")
    if problems:
        for problem in problems[:20]:
            print("  " + problem)
        if len(problems) > 20:
            print(f"  ... and {len(problems) - 20} more")
        print(f"views_lef.py FAIL ({len(problems)} problems)")
        return 1
    os.replace(args.out + ".new", args.out)
    print("views_lef.py: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
