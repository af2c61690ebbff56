#!/usr/bin/env python3
"""Judges the access run of an abstract (flow/views_access.tcl): every signal pin of the LEF got a
net, every net was routed, and the router's violation report is empty.

The result file is written only after detailed routing has ended, so a run that stopped (a pin
without an access point, a crash) leaves none and fails here. The violation report must exist
and be empty: any line in it fails, since its format is not parsed."""

import argparse
import re
import sys


def signal_pins(lef):
    text = open(lef).read()
    pins = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
    if not pins:
        raise ValueError(f"{lef} has no pins")
    signals = []
    for name, body in pins:
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.M)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            signals.append(name)
    return signals


def read_result(path):
    values = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 2 or words[0] not in ("nets", "unrouted") or not words[1].isdigit():
            raise ValueError(f"{path}:{number}: unread line {line.rstrip()!r}")
        values[words[0]] = int(words[1])
    for key in ("nets", "unrouted"):
        if key not in values:
            raise ValueError(f"{path} has no '{key}' line")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the abstract that the run read")
    parser.add_argument("--result", required=True, help="the run's result file")
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    label = f" ({args.label})" if args.label else ""
    problems = []
    try:
        pins = signal_pins(args.lef)
        result = read_result(args.result)
        report = open(args.drc).read().splitlines()
    except (OSError, ValueError) as error:
        print(f"check_access.py{label} FAIL: {error}")
        return 1
    if result["nets"] != len(pins):
        problems.append(f"{result['nets']} nets routed to the block, the LEF has {len(pins)} signal pins")
    if result["unrouted"]:
        problems.append(f"{result['unrouted']} nets have no wire")
    if report:
        problems.append(f"the violation report has {len(report)} lines: " + " | ".join(report[:3]))
    print(f"access{label}: {len(pins)} signal pins, {result['nets']} nets, {result['unrouted']} unrouted, "
          f"violation report of {len(report)} lines")
    for problem in problems:
        print("  " + problem)
    print(f"check_access.py{label}: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
