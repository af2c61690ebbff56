#!/usr/bin/env python3
"""Picture of a placed or routed DEF in which the SRAMs, the requantizer region with its
cells, the other standard cells and the spare cells are drawn in their own colours."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# layer: fill, frame
STYLE = {
    "cells": (0x9aa4b0, 0x9aa4b0),
    "region_cells": (0xe07b39, 0xe07b39),
    "srams": (0x2f5d9e, 0x1b3a66),
    "spares": (0x1e9e4a, 0x0b5d27),
    "used_spares": (0xd4148c, 0x7a0a50),
    "region": (None, 0xc0392b),
    "die": (None, 0x000000),
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        sys.exit(f"floorplan_picture: no COMPONENTS in {path}")
    found = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if place:
            found.append((name.replace("\\", ""), master, float(place.group(1)) / units,
                          float(place.group(2)) / units, place.group(3)))
    return die, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--outline", required=True, help="stem of the layout's outline files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--used", help="file that names the spare cells a change took, one a line")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, placed = components(args.def_file)
    region_text = open(args.outline + ".tcl").read()
    region_box = [float(v) for v in re.search(r"outline\(region\) \{([^}]*)\}", region_text).group(1).split()]
    members = set(line.strip() for line in open(args.outline + "_region.txt"))
    used = set(line.split()[0] for line in open(args.used)) if args.used else set()

    # spare cells are a few um across, so each is drawn 6 um larger all round to show at this scale
    margin = 6.0

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(STYLE)}
    counts = dict.fromkeys(STYLE, 0)
    for name, master, x, y, orient in placed:
        if master not in sizes:
            sys.exit(f"floorplan_picture: no LEF size for {master}")
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "srams" if master.startswith("RM_IHPSG13") else ("region_cells" if name in members else "cells")
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
        counts[kind] += 1
        if name.startswith("spare_") or name in used:
            spare_kind = "used_spares" if name in used else "spares"
            top.shapes(layers[spare_kind]).insert(db.DBox(x - margin, y - margin, x + width + margin, y + height + margin))
            counts[spare_kind] += 1
    top.shapes(layers["region"]).insert(db.DPath([db.DPoint(region_box[0], region_box[1]), db.DPoint(region_box[2], region_box[1]),
                                                  db.DPoint(region_box[2], region_box[3]), db.DPoint(region_box[0], region_box[3]),
                                                  db.DPoint(region_box[0], region_box[1])], 4.0))
    top.shapes(layers["die"]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]), db.DPoint(die[2], die[3]),
                                               db.DPoint(die[0], die[3]), db.DPoint(die[0], die[1])], 3.0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, (name, (fill, frame)) in enumerate(STYLE.items()):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@{index + 1}"
        node.frame_color = frame
        if fill is None:
            node.dither_pattern = 1
        else:
            node.fill_color = fill
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 5, die[1] - 5, die[2] + 5, die[3] + 5))
    height = round(args.width * (die[3] - die[1] + 10) / (die[2] - die[0] + 10))
    view.save_image(args.out, args.width, height)
    print(f"floorplan_picture: {counts['srams']} srams, {counts['region_cells']} region cells, "
          f"{counts['cells']} other cells, {counts['spares']} spare cells, {counts['used_spares']} used -> {args.out}")


if __name__ == "__main__":
    main()
