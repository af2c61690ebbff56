#!/usr/bin/env python3
"""Print the path with the least slack in an OpenSTA path report, shortened to its
start, end, largest stage delays and slack."""

import argparse
import re
import sys


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if slack is None:
            sys.exit("worst_path: a path without a slack line")
        yield float(slack.group(1)), block


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--stages", type=int, default=4, help="largest data stages to print")
    args = parser.parse_args()

    found = list(paths(open(args.report).read()))
    if not found:
        sys.exit(f"worst_path: no path in {args.report}")
    slack, block = min(found, key=lambda item: item[0])
    lines = block.splitlines()
    head = [line for line in lines if re.match(r"(Startpoint|Endpoint|Path Group|Path Type|\s+\(\w)", line)]
    arrival = lines.index(next(line for line in lines if "data arrival time" in line))
    launch = [line for line in lines[:arrival] if re.match(r"^\s+(\d+\s+)?[\d.]+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[v^]", line)
              and not re.search(r"clkbuf|\bclk \(in\)|\bhclk \(in\)", line)]
    def delay(line):
        words = line.split()
        direction = next(index for index, word in enumerate(words) if word in ("v", "^"))
        return float(words[direction - 2])

    stages = sorted(launch, key=delay, reverse=True)
    print("\n".join(head))
    print(f"  {len(launch)} stages; largest:")
    for line in stages[:args.stages]:
        print("  " + line.strip())
    for line in lines:
        if re.search(r"(data arrival time|data required time|clock uncertainty|library (setup|hold|recovery) time|slack \()", line):
            print("  " + line.strip())


if __name__ == "__main__":
    main()
