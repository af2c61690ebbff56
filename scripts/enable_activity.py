#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^ENABLE (\S+) (\d+) (\d+) (\d+) (\d+)$")


def group_name(path):
    # drop the bench's scope, generate indices and the probe's own name
    parts = path.split(".")[2:-1]
    return ".".join(re.sub(r"\[\d+\]", "", part) for part in parts)


def read(log):
    groups = {}
    bad = []
    with open(log) as source:
        for number, line in enumerate(source, 1):
            if not line.startswith("ENABLE"):
                continue
            match = LINE.match(line.strip())
            if not match:
                bad.append(f"line {number}: {line.strip()[:80]}")
                continue
            path, width, gates, opened, cycles = match.group(1), *map(int, match.groups()[1:])
            if cycles == 0 or opened > cycles:
                bad.append(f"line {number}: {opened} of {cycles} cycles")
                continue
            group = groups.setdefault(group_name(path), {"registers": 0, "gates": 0, "flops": 0, "opened": 0, "cycles": 0})
            group["registers"] += 1
            group["gates"] += gates
            group["flops"] += width
            group["opened"] += opened
            group["cycles"] += cycles
    return groups, bad


def main():
    parser = argparse.ArgumentParser(description="enable activity of the gated registers over the power window")
    parser.add_argument("log", help="simulation log with the probes' ENABLE lines")
    parser.add_argument("--flops", type=int, help="all flip-flops of the netlist, for the gated share")
    parser.add_argument("--gates", type=int, help="gates in the netlist, shown beside the probes' count")
    arguments = parser.parse_args()

    groups, bad = read(arguments.log)
    for line in bad:
        print(f"unread {line}")
    if not groups:
        print("enable activity: FAIL (no ENABLE line)")
        sys.exit(1)

    print(f"{'group':48} {'regs':>5} {'gates':>6} {'flops':>6} {'open %':>7}")
    for name in sorted(groups, key=lambda key: -groups[key]["flops"]):
        group = groups[name]
        share = 100.0 * group["opened"] / group["cycles"]
        print(f"{name:48} {group['registers']:5d} {group['gates']:6d} {group['flops']:6d} {share:7.2f}")
    gates = sum(group["gates"] for group in groups.values())
    flops = sum(group["flops"] for group in groups.values())
    opened = sum(group["opened"] * group["flops"] / group["registers"] for group in groups.values())
    cycles = sum(group["cycles"] * group["flops"] / group["registers"] for group in groups.values())
    print(f"{'all gated registers':48} {sum(g['registers'] for g in groups.values()):5d} {gates:6d} {flops:6d} "
          f"{100.0 * opened / cycles:7.2f}  (flip-flop weighted)")
    failed = bool(bad)
    if arguments.flops:
        print(f"gated flip-flops: {flops} of {arguments.flops} ({100.0 * flops / arguments.flops:.1f}%)")
    if arguments.gates is not None:
        print(f"gates: {gates} in the RTL, {arguments.gates} in the netlist")
    print(f"enable activity: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
