#!/usr/bin/env python3
"""Count the routing shapes that differ between two DEFs of one design, by layer (a via counts on its
cut layer and both metals) and net."""

import argparse
import collections
import re

ROUTE_POINT = re.compile(r"(?:ROUTED|NEW|FIXED|COVER) (\S+)((?: \( [^)]*\))+)(?: (\S+))?")


def routed_shapes(path, section):
    text = open(path).read()
    start = text.index(f"\n{section} ")
    end = text.index(f"END {section}", start)
    shapes = {}
    for block in re.split(r"\n\s+- ", text[start:end])[1:]:
        name = block.split()[0]
        items = collections.Counter()
        for layer, points, via in ROUTE_POINT.findall(block):
            items[(layer, points.strip(), via if via and not via.startswith(("+", "NEW", ";")) else "")] += 1
        shapes[name] = items
    return shapes


# a via's cut layer and the metals of its two enclosures
VIA_LAYERS = {
    "Via1": ("Via1", "Metal1", "Metal2"),
    "Via2": ("Via2", "Metal2", "Metal3"),
    "Via3": ("Via3", "Metal3", "Metal4"),
    "Via4": ("Via4", "Metal4", "Metal5"),
    "TopVia1": ("TopVia1", "Metal5", "TopMetal1"),
    "TopVia2": ("TopVia2", "TopMetal1", "TopMetal2"),
}


def shape_layers(layer, points, via):
    if via == "RECT" or not via:
        return [layer]
    match = re.match(r"(TopVia\d|Via\d)", via)
    if not match:
        raise SystemExit(f"layer_changes: via {via} of unknown layers")
    layers = list(VIA_LAYERS[match.group(1)])
    if points.count("(") > 1:
        layers.append(layer)
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    changed_layers = collections.Counter()
    changed_nets = collections.defaultdict(set)
    for section in ("NETS", "SPECIALNETS"):
        before = routed_shapes(args.before, section)
        after = routed_shapes(args.after, section)
        for name in set(before) | set(after):
            difference = (before.get(name, collections.Counter()) - after.get(name, collections.Counter())) \
                + (after.get(name, collections.Counter()) - before.get(name, collections.Counter()))
            for (layer, points, via), count in difference.items():
                for changed in shape_layers(layer, points, via):
                    changed_layers[changed] += count
                    changed_nets[changed].add(name)
    print("layer       shapes  nets")
    for layer in sorted(changed_layers):
        print(f"{layer:<10} {changed_layers[layer]:>7} {len(changed_nets[layer]):>5}")
    if not changed_layers:
        print("no routing shape differs")


if __name__ == "__main__":
    main()
