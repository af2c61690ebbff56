#!/usr/bin/env python3
"""Outline, SRAM places, requantizer region and pin segments.

With --freeze the outline, SRAM places and pin segments are derived from the netlist and written
as the frozen floorplan. Otherwise they are read from that file, and only the requantizer region
follows the netlist."""

import argparse
import collections
import json
import math
import re
import sys

ASPECT = 1.5
UTILIZATION = 0.50
HALO = 20.0
CHANNEL = 135.0
SITE = 0.48
ROW = 3.78
INSET_X = 4.80
INSET_Y = 3.78
REGION_DENSITY = 0.45
# dequant, requant, regs and quant_tables together would fill 90% of the band between
# u_inter1 and u_err_wb, so the region holds the units that grow in the final revision
REGION_UNITS = ("u_requant", "u_regs")
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

# role: master, wrapper instance, orientation
MACROS = {
    "ref_bank0": ("RM_IHPSG13_1P_256x48_c2_bm_bist", "u_ref_bank0", "R0"),
    "ref_bank2": ("RM_IHPSG13_1P_256x48_c2_bm_bist", "u_ref_bank2", "MX"),
    "matrix": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "u_matrix", "R0"),
    "coef_hold": ("RM_IHPSG13_1P_256x48_c2_bm_bist", "u_coef_hold", "MX"),
    "ref_bank1": ("RM_IHPSG13_1P_256x48_c2_bm_bist", "u_ref_bank1", "R0"),
    "ref_bank3": ("RM_IHPSG13_1P_256x48_c2_bm_bist", "u_ref_bank3", "MX"),
    "inter0": ("RM_IHPSG13_2P_256x32_c2_bm_bist", "u_inter0", "R0"),
    "inter1": ("RM_IHPSG13_2P_256x32_c2_bm_bist", "u_inter1", "MX"),
    "err_wb": ("RM_IHPSG13_1P_256x48_c2_bm_bist", "u_err_wb", "MX"),
}


def snap(value, grid=0.005):
    return round(round(value / grid) * grid, 3)


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    return len(text)


def read_liberty(path):
    """Area, pin directions and whether it is a flip-flop, for each cell."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = text[match.end():block_end(text, match.start())]
        area = re.search(r"^\s*area\s*:\s*([\d.]+)", body, re.M)
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end():block_end(body, pin.start())]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            pins[pin.group(1)] = direction.group(1) if direction else "input"
        is_flop = re.search(r"^\s*ff\s*\(", body, re.M) is not None
        cells[match.group(1)] = (float(area.group(1)) if area else 0.0, pins, is_flop)
    return cells


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_netlist(path, top):
    text = open(path).read()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"outline: module {top} not found in {path}")
    body = module.group(1)
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
            connections[pin.group(1)] = pin.group(2).strip()
        instances.append((master, name.lstrip("\\"), connections))
    return instances


def path_parts(name):
    return re.split(r"[./]", name)


def find_macros(instances):
    found = {}
    for role, (master, wrapper, _) in MACROS.items():
        hits = [name for cell, name, _ in instances
                if cell == master and wrapper in path_parts(name)]
        if len(hits) != 1:
            sys.exit(f"outline: {len(hits)} instances of {master} under {wrapper}")
        found[role] = hits[0]
    macro_names = {name for cell, name, _ in instances if cell.startswith("RM_IHPSG13")}
    if macro_names != set(found.values()):
        sys.exit(f"outline: SRAMs without a place: {sorted(macro_names - set(found.values()))}")
    return found


def region_members(instances, cells, units):
    """Cells of the requantizer units: named ones by their path, unnamed gates
    by the registers that their fan-out cone reaches."""
    def unit(name):
        head = path_parts(name)[0]
        return head if head.startswith("u_") else None

    drivers = {}
    loads = collections.defaultdict(list)
    sequential = set()
    for index, (master, name, connections) in enumerate(instances):
        _, pins, is_flop = cells.get(master, (0.0, {}, False))
        if is_flop or master.startswith("RM_IHPSG13"):
            sequential.add(index)
        for pin, net in connections.items():
            if pins.get(pin) == "output":
                drivers[net] = index
            else:
                loads[net].append(index)

    # walk back from every register, SRAM and port load, labelling the cone
    labels = collections.defaultdict(set)
    stack = []
    for index in sequential:
        owner = unit(instances[index][1]) or "top"
        for pin, net in instances[index][2].items():
            if cells.get(instances[index][0], (0, {}, 0))[1].get(pin) != "output":
                stack.append((net, owner))
    while stack:
        net, owner = stack.pop()
        index = drivers.get(net)
        if index is None or index in sequential or owner in labels[index]:
            continue
        labels[index].add(owner)
        pins = cells.get(instances[index][0], (0, {}, 0))[1]
        for pin, input_net in instances[index][2].items():
            if pins.get(pin) != "output":
                stack.append((input_net, owner))

    members = []
    for index, (master, name, _) in enumerate(instances):
        if master.startswith("RM_IHPSG13"):
            continue
        owner = unit(name)
        if owner in units:
            members.append(index)
        elif owner is None and labels[index] and labels[index] <= set(units):
            members.append(index)
    return members


def place_macros(width, height, sizes, names):
    """Places in core coordinates: west column flush west, east column flush
    east, pins of each pair facing across its channel."""
    def size(role):
        return sizes[MACROS[role][0]]

    wa, ha = size("ref_bank0")
    wm, hm = size("matrix")
    wi, hi = size("inter0")
    places = {
        "coef_hold": (0.0, 0.0),
        "matrix": (0.0, ha + CHANNEL),
        "ref_bank0": (0.0, height - ha),
        "ref_bank2": (0.0, height - 2 * ha - CHANNEL),
        "err_wb": (width - wa, 0.0),
        "ref_bank1": (width - wa, height - ha),
        "ref_bank3": (width - wa, height - 2 * ha - CHANNEL),
    }
    places["inter0"] = (width - wi, places["ref_bank3"][1] - 2 * HALO - hi)
    places["inter1"] = (width - wi, places["inter0"][1] - CHANNEL - hi)
    return {role: (snap(x), snap(y), MACROS[role][2], names[role], *size(role))
            for role, (x, y) in places.items()}


def blocked_area(width, height, places):
    """Area of the core under SRAMs and halos, overlaps counted once."""
    boxes = []
    for x, y, _, _, w, h in places.values():
        boxes.append((max(0.0, x - HALO), max(0.0, y - HALO),
                      min(width, x + w + HALO), min(height, y + h + HALO)))
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, -1.0
        for low, high in spans:
            low = max(low, top)
            if high > low:
                covered += high - low
                top = high
        area += covered * (right - left)
    return area


def core_size(die_height):
    die_width = snap(ASPECT * die_height)
    width = math.floor((die_width - 2 * INSET_X) / SITE + 1e-6) * SITE
    height = math.floor((die_height - 2 * INSET_Y) / ROW + 1e-6) * ROW
    return die_width, round(width, 3), round(height, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="humpback_tr")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", help="stem of the .mk, .tcl and _region.txt files")
    parser.add_argument("--frozen", help="the frozen floorplan to read")
    parser.add_argument("--freeze", help="derive the floorplan and write it here")
    parser.add_argument("--region-density", type=float, default=REGION_DENSITY,
                        help="share of the region's rows that its cells fill")
    parser.add_argument("--region-blockage", type=float, default=REGION_DENSITY,
                        help="partial blockage over the region, 0 for none")
    parser.add_argument("--region-units", nargs="+", default=REGION_UNITS)
    args = parser.parse_args()
    if bool(args.freeze) == bool(args.frozen) or (args.frozen and not args.out):
        parser.error("give --freeze FILE, or --frozen FILE with --out STEM")

    cells = read_liberty(args.liberty)
    sizes = read_lef_sizes(args.lef)
    instances = read_netlist(args.netlist, args.top)
    names = find_macros(instances)

    # base netlist and its scan growth
    counts = collections.Counter(master for master, _, _ in instances if not master.startswith("RM_IHPSG13"))
    missing = sorted(m for m in counts if m not in cells)
    if missing:
        sys.exit(f"outline: cells without Liberty area: {missing}")
    base_area = sum(cells[m][0] * n for m, n in counts.items())
    flops = {m: n for m, n in counts.items() if cells[m][2]}
    unswapped = sorted(m for m in flops if m not in SCAN_TWINS and m not in SCAN_TWINS.values())
    if unswapped:
        sys.exit(f"outline: flip-flops without a scan twin: {unswapped}")
    growth = sum((cells[SCAN_TWINS[m]][0] - cells[m][0]) * n for m, n in flops.items() if m in SCAN_TWINS)
    cell_area = base_area + growth
    macro_area = sum(sizes[MACROS[r][0]][0] * sizes[MACROS[r][0]][1] for r in MACROS)

    if args.freeze:
        # smallest die, in steps of 0.2 um of height, whose free core holds the cells at the target
        die_height = 0.8 * math.sqrt((cell_area / UTILIZATION + macro_area) / ASPECT)
        die_height = math.floor(die_height / 0.2) * 0.2
        while True:
            die_width, width, height = core_size(die_height)
            places = place_macros(width, height, sizes, names)
            free = width * height - blocked_area(width, height, places)
            if cell_area / free <= UTILIZATION:
                break
            die_height = round(die_height + 0.2, 1)
    else:
        frozen = json.load(open(args.frozen))
        die_width, die_height = frozen["die"][2], frozen["die"][3]
        width = round(frozen["core"][2] - frozen["core"][0], 3)
        height = round(frozen["core"][3] - frozen["core"][1], 3)
        places = {}
        for role, (name, master, x, y, orient) in frozen["macros"].items():
            if names.get(role) != name or MACROS[role][0] != master:
                sys.exit(f"outline: the netlist has no {master} named {name} for {role}")
            places[role] = (round(x - INSET_X, 3), round(y - INSET_Y, 3), orient, name, *sizes[master])
        free = width * height - blocked_area(width, height, places)

    # column checks
    wa, ha = sizes[MACROS["ref_bank0"][0]]
    wm, hm = sizes[MACROS["matrix"][0]]
    wi, hi = sizes[MACROS["inter0"][0]]
    back_gap = places["ref_bank2"][1] - (places["matrix"][1] + hm)
    band = places["inter1"][1] - ha
    spine = width - wm - wi - 2 * HALO
    if back_gap < 2 * HALO or band < 4 * HALO or spine < 4 * HALO:
        sys.exit(f"outline: columns do not fit: back gap {back_gap:.1f}, band {band:.1f}, spine {spine:.1f} um")

    # requantizer region: from the east edge into the spine, between err_wb and inter1
    members = region_members(instances, cells, args.region_units)
    region_area = sum(cells[instances[i][0]][0] for i in members)
    region_area += sum(cells[SCAN_TWINS[instances[i][0]]][0] - cells[instances[i][0]][0]
                       for i in members if instances[i][0] in SCAN_TWINS)
    rows = band - 2 * HALO
    region_width = max(region_area / args.region_density / rows, wi + 2 * HALO + 40.0)
    region_width = min(math.ceil(region_width / SITE) * SITE, width - wm - HALO)
    region = (snap(width - region_width), snap(ha), width, places["inter1"][1])
    region_density = region_area / (region_width * rows)

    matrix_low, matrix_high = places["matrix"][1], places["matrix"][1] + hm
    pair_low, pair_high = places["inter1"][1], places["inter0"][1] + hi
    overlap = max(0.0, min(matrix_high, pair_high) - max(matrix_low, pair_low))

    die = (0.0, 0.0, die_width, round(die_height, 3))
    core = (INSET_X, INSET_Y, round(INSET_X + width, 3), round(INSET_Y + height, 3))

    # pin segments along the die edges, clear of the SRAMs and their halos
    def die_y(y):
        return round(INSET_Y + y, 3)

    def die_x(x):
        return round(INSET_X + x, 3)

    pins = {
        "west": (die_y(places["matrix"][1] + hm + HALO), die_y(places["ref_bank2"][1] - HALO)),
        "east": (die_y(ha + HALO), die_y(places["inter1"][1] - HALO)),
        "north": (die_x(wa + HALO), die_x(width - wa - HALO)),
        "south": (die_x(wa + HALO), die_x(width - wa - HALO)),
    }
    if args.frozen:
        pins = {edge: tuple(span) for edge, span in frozen["pins"].items()}

    print(f"netlist                 {args.netlist}")
    print(f"standard cells          {sum(counts.values())}, {sum(flops.values())} flip-flops")
    print(f"cell area               {base_area:12.1f} um2")
    for master, count in sorted(flops.items()):
        if master in SCAN_TWINS:
            delta = cells[SCAN_TWINS[master]][0] - cells[master][0]
            print(f"  {master:18s} {count:6d} x {delta:6.2f} -> {SCAN_TWINS[master]}")
    print(f"scan growth             {growth:12.1f} um2")
    print(f"cell area with scan     {cell_area:12.1f} um2")
    print(f"SRAM area               {macro_area:12.1f} um2")
    print(f"die                     {die_width:.3f} x {die_height:.3f} um (3:2)")
    print(f"core                    {width:.3f} x {height:.3f} um at ({INSET_X}, {INSET_Y})")
    print(f"core area               {width * height:12.1f} um2")
    print(f"SRAMs with halos        {width * height - free:12.1f} um2")
    print(f"free area               {free:12.1f} um2")
    print(f"utilization             {100 * cell_area / free:12.2f} %")
    print(f"west back gap           {back_gap:12.1f} um")
    print(f"spine beside matrix     {spine:12.1f} um")
    print(f"matrix beside inter     {overlap:12.1f} um of height")
    print(f"region                  {region_width:.2f} x {band:.2f} um, {len(members)} cells, "
          f"{region_area:.1f} um2, {100 * region_density:.1f} % of its rows")

    if args.freeze:
        with open(args.freeze, "w") as frozen_file:
            json.dump({
                "generated_by": "flow/outline.py --freeze, from the base netlist at RTL freeze",
                "netlist_cells": sum(counts.values()),
                "cell_area_with_scan_um2": round(cell_area, 1),
                "utilization_pct": round(100 * cell_area / free, 2),
                "die": list(die),
                "core": list(core),
                "halo": HALO,
                "macros": {role: [name, MACROS[role][0], die_x(x), die_y(y), orient]
                           for role, (x, y, orient, name, w, h) in places.items()},
                "pins": {edge: list(span) for edge, span in pins.items()},
            }, frozen_file, indent=2)
            frozen_file.write("\n")
        return

    with open(args.out + ".mk", "w") as mk:
        mk.write("export DIE_AREA = {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*die))
        mk.write("export CORE_AREA = {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*core))

    with open(args.out + ".tcl", "w") as tcl:
        tcl.write(f"set ::outline(halo) {HALO}\n")
        tcl.write(f"set ::outline(region_density) {round(100 * args.region_blockage)}\n")
        tcl.write("set ::outline(region) {{{:.3f} {:.3f} {:.3f} {:.3f}}}\n".format(
            *(region[0] + INSET_X, region[1] + INSET_Y, region[2] + INSET_X, region[3] + INSET_Y)))
        for role, (x, y, orient, name, w, h) in places.items():
            tcl.write(f"set ::outline(macro,{role}) {{{{{name}}} {MACROS[role][0]} "
                      f"{die_x(x):.3f} {die_y(y):.3f} {orient}}}\n")
        for edge, (low, high) in pins.items():
            tcl.write(f"set ::outline(pins,{edge}) {{{low:.3f} {high:.3f}}}\n")

    with open(args.out + "_region.txt", "w") as text:
        for index in members:
            text.write(instances[index][1] + "\n")


if __name__ == "__main__":
    main()
