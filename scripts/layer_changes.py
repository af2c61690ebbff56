#!/usr/bin/env python3
"""Count the routing shapes that differ between two DEFs of one design, by layer and net."""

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


def via_layers(via):
    match = re.match(r"(Via\d|TopVia\d)", via)
    return match.group(1) if match else via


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
                if via:
                    changed_layers[via_layers(via)] += count
                    changed_nets[via_layers(via)].add(name)
                    if "(" in points and points.count("(") > 1:
                        changed_layers[layer] += count
                        changed_nets[layer].add(name)
                else:
                    changed_layers[layer] += count
                    changed_nets[layer].add(name)
    print("layer       shapes  nets")
    for layer in sorted(changed_layers):
        print(f"{layer:<10} {changed_layers[layer]:>7} {len(changed_nets[layer]):>5}")
    if not changed_layers:
        print("no routing shape differs")


if __name__ == "__main__":
    main()
