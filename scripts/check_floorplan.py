#!/usr/bin/env python3
"""Checks a placed DEF against the floorplan rules of humpback_tr."""

import argparse
import collections
import re
import sys

UTILIZATION_BAND = (0.45, 0.60)
ASPECT = 1.5
ASPECT_TOLERANCE = 0.002
CHAIN_COUNT = 8
CHAIN_BALANCE = 0.02
SRAM_ORIENTS = {"N", "FS"}
TOP_LAYER = "Metal5"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
EDGES = [
    ("west", re.compile(r"^(vld_|ahb_)")),
    ("east", re.compile(r"^vlc_")),
    ("north", re.compile(r"^dram_")),
    ("south", re.compile(r"^(clk|hclk|rst_n|hresetn|test_mode|scan_en|scan_in|scan_out)(\[|$)")),
]
EXCLUDED_CELLS = re.compile(r"^sg13g2_(fill|decap)_")
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"^sg13g2_inv_")
SYNC_FIRST_STAGE = re.compile(r"sync[^.]*\.stages\[0\]")


class Failure(Exception):
    pass


def read_lefs(paths):
    """Size, class and output pins of each macro in the LEFs."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {pin.group(1): pin.group(2) for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S)}
            masters[match.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1) if kind else "", "pins": set(pins),
                "outputs": {pin for pin, text in pins.items() if re.search(r"DIRECTION\s+OUTPUT", text)},
            }
    return masters


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * max(step_x, 1)) / units,
                     (y + count_y * max(step_y, 1)) / units))

    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        components[name] = {
            "master": master,
            "placed": place is not None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", section(text, "PINS"), re.S | re.M):
        name, net, rest = match.groups()
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        pins[name] = {
            "net": net,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
            "layers": re.findall(r"\+\s+LAYER\s+(\S+)", rest),
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }

    nets = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        name, rest = match.groups()
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
    return die, rows, components, pins, nets


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def union_area(boxes):
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        top = None
        for low, high in spans:
            low = low if top is None else max(low, top)
            if high > low:
                area += (high - low) * (right - left)
                top = high
    return area


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_outline(die, core, components, masters, halo, report):
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(width / height - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        raise Failure(f"die {width:.3f} x {height:.3f} um is not 3:2")
    if not (die[0] < core[0] < core[2] < die[2] and die[1] < core[1] < core[3] < die[3]):
        raise Failure(f"core {core} does not lie inside the die {die}")

    srams = {name: c for name, c in components.items() if masters.get(c["master"], {}).get("class") == "BLOCK"}
    if len(srams) != 9:
        raise Failure(f"{len(srams)} SRAMs in the DEF, not 9")
    sram_boxes = {}
    for name, component in srams.items():
        if not component["placed"]:
            raise Failure(f"SRAM {name} is not placed")
        if component["orient"] not in SRAM_ORIENTS:
            raise Failure(f"SRAM {name} is in {component['orient']}, only R0 (N) and MX (FS) are allowed")
        sram_boxes[name] = box(component, masters[component["master"]])
        b = sram_boxes[name]
        if b[0] < die[0] or b[1] < die[1] or b[2] > die[2] or b[3] > die[3]:
            raise Failure(f"SRAM {name} leaves the die")
    names = sorted(sram_boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlaps(sram_boxes[first], sram_boxes[second]):
                raise Failure(f"SRAMs {first} and {second} overlap")

    halos = [(max(core[0], b[0] - halo), max(core[1], b[1] - halo), min(core[2], b[2] + halo), min(core[3], b[3] + halo))
             for b in sram_boxes.values()]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(halos)

    cell_area = 0.0
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None:
            raise Failure(f"no LEF for {component['master']} ({name})")
        if master["class"] != "CORE":
            continue
        if not component["placed"]:
            raise Failure(f"cell {name} is not placed")
        cell = box(component, master)
        for sram, b in sram_boxes.items():
            if overlaps(cell, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)):
                raise Failure(f"cell {name} lies within the halo of {sram}")
        if not EXCLUDED_CELLS.match(component["master"]):
            cell_area += master["width"] * master["height"]
    utilization = cell_area / free
    report.append(f"die {width:.3f} x {height:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
    report.append(f"cell area {cell_area:.1f} um2, free area {free:.1f} um2, utilization {100 * utilization:.2f} %")
    if not UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1]:
        raise Failure(f"utilization {100 * utilization:.2f} % is outside "
                      f"{100 * UTILIZATION_BAND[0]:.0f} to {100 * UTILIZATION_BAND[1]:.0f} %")


def check_pins(die, pins, report):
    counts = collections.Counter()
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        bare = name.replace("\\", "")
        expected = [edge for edge, pattern in EDGES if pattern.match(bare)]
        if len(expected) != 1:
            raise Failure(f"pin {bare} has no edge in the plan")
        if pin["x"] is None:
            raise Failure(f"pin {bare} is not placed")
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        edge = min(distances, key=distances.get)
        if distances[edge] > 1.0 or edge != expected[0]:
            raise Failure(f"pin {bare} is on the {edge} edge, not the {expected[0]}")
        for layer in pin["layers"]:
            if layer not in LAYERS or LAYERS.index(layer) > LAYERS.index(TOP_LAYER):
                raise Failure(f"pin {bare} is on {layer}, above {TOP_LAYER}")
        counts[edge] += 1
    report.append("pins " + ", ".join(f"{edge} {counts[edge]}" for edge, _ in EDGES))


def check_chains(path, components, pins, nets, masters, report):
    chains = collections.defaultdict(list)
    lockups = collections.defaultdict(list)
    with open(path) as text:
        header = text.readline().split()
        if header != ["chain", "position", "instance", "clock"]:
            raise Failure(f"{path} does not start with the chain report's header")
        for line in text:
            chain, position, instance, clock = line.rstrip("\n").split("\t")
            if instance not in components:
                raise Failure(f"chain {chain}: {instance} is not in the DEF")
            (lockups if clock == "lockup" else chains)[int(chain)].append(instance)
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise Failure(f"chains {sorted(chains)} in the report, not 0 to {CHAIN_COUNT - 1}")
    lengths = [len(chains[c]) for c in range(CHAIN_COUNT)]
    mean = sum(lengths) / CHAIN_COUNT
    if (max(lengths) - min(lengths)) > CHAIN_BALANCE * mean:
        raise Failure(f"chain lengths {lengths} differ by more than {100 * CHAIN_BALANCE:.0f} %")
    for chain in range(CHAIN_COUNT):
        if SYNC_FIRST_STAGE.search(chains[chain][-1].replace("\\", "")):
            raise Failure(f"chain {chain} ends on the first stage of a synchronizer, {chains[chain][-1]}")
    scan_flops = {name for name, c in components.items() if "SCD" in masters.get(c["master"], {}).get("pins", ())}
    stitched = [name for c in chains.values() for name in c]
    if len(set(stitched)) != len(stitched) or set(stitched) != scan_flops:
        raise Failure(f"the chains hold {len(set(stitched))} flip-flops of {len(scan_flops)} scan flip-flops")

    # the stitching in the DEF's nets, back through buffers
    net_of = {}
    driver_of = {}
    for net, members in nets.items():
        for instance, pin in members:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                is_driver = pins.get(pin, {}).get("direction") == "INPUT"
            else:
                is_driver = pin in masters[components[instance]["master"]]["outputs"]
            if is_driver:
                driver_of[net] = (instance, pin)

    # repairs may put buffers or pairs of inverters into a scan connection
    def source(net):
        inversions = 0
        while net in driver_of:
            instance, pin = driver_of[net]
            master = "" if instance == "PIN" else components[instance]["master"]
            if INVERTERS.match(master):
                inversions += 1
            elif not BUFFERS.match(master):
                return (instance, pin) if inversions % 2 == 0 else None
            net = net_of.get((instance, "A"))
        return None

    lockup_q = {(name, "Q") for names in lockups.values() for name in names}
    for chain in range(CHAIN_COUNT):
        previous = ("PIN", f"scan_in[{chain}]")
        for instance in chains[chain]:
            found = source(net_of.get((instance, "SCD")))
            if found in lockup_q and chain in lockups:
                found = source(net_of.get((found[0], "D")))
            if found != previous:
                raise Failure(f"chain {chain}: the scan input of {instance} comes from {found}, not {previous}")
            previous = (instance, "Q")
        port_net = pins.get(f"scan_out[{chain}]", {}).get("net")
        found = source(port_net)
        if found != previous:
            raise Failure(f"chain {chain}: scan_out[{chain}] comes from {found}, not {previous}")
    report.append("chains " + ", ".join(str(length) for length in lengths))


def check_config(paths, report):
    settings = {}
    for path in paths:
        settings.update(read_config(path))
    path = " ".join(paths)
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    if top != TOP_LAYER or bottom not in ("Metal1", "Metal2"):
        raise Failure(f"routing layers {bottom} to {top} in {path}, not Metal1 or Metal2 to {TOP_LAYER}")
    halo = settings.get("MACRO_PLACE_HALO", "").split()
    if not halo or any(float(value) != 20.0 for value in halo):
        raise Failure(f"MACRO_PLACE_HALO is {settings.get('MACRO_PLACE_HALO')!r} in {path}, not 20 20")
    try:
        die = [float(v) for v in settings["DIE_AREA"].split()]
        core = [float(v) for v in settings["CORE_AREA"].split()]
    except (KeyError, ValueError):
        raise Failure(f"no DIE_AREA and CORE_AREA in {path}")
    report.append(f"routing layers {bottom} to {top}, halo {halo[0]} um")
    return float(halo[0]), die, core


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the stitching")
    parser.add_argument("--config", nargs="+", required=True,
                        help="the flow's config.mk and the files it includes")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the cells and SRAMs")
    args = parser.parse_args()

    report = []
    try:
        halo, die_area, core = check_config(args.config, report)
        masters = read_lefs(args.lef)
        die, rows, components, pins, nets = read_def(args.def_file)
        if any(abs(a - b) > 0.001 for a, b in zip(die, die_area)):
            raise Failure(f"DEF die {die} is not DIE_AREA {die_area}")
        check_outline(die, core, components, masters, halo, report)
        check_pins(die, pins, report)
        check_chains(args.chains, components, pins, nets, masters, report)
    except Failure as failure:
        print("\n".join(report))
        print(f"FAIL {failure}")
        return 1
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print("\n".join(report))
        print(f"FAIL the check could not run: {error}")
        return 1
    print("\n".join(report))
    print("PASS floorplan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
