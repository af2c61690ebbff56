#!/usr/bin/env python3
"""Runs the abstract comparison on copies of a LEF: an identical copy must pass, altered ones must fail."""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_abstracts.py")


def pin_moved(text):
    """vld_valid one track (0.42 um) further north."""
    match = re.search(r"^(\s*PIN\s+vld_valid\s*$)(.*?)(^\s*END\s+vld_valid\s*$)", text, re.S | re.M)
    if not match:
        raise SystemExit("selftest: no pin vld_valid")

    def shift(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.group(2).split())
        return f"{rect.group(1)}{x1:g} {y1 + 0.42:g} {x2:g} {y2 + 0.42:g}"

    body = re.sub(r"(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)", shift, match.group(2))
    return text[:match.start(2)] + body + text[match.end(2):]


def obstruction_dropped(text):
    new, found = re.subn(r"^(\s*)LAYER\s+Metal4\s*;\s*\n\s*RECT[^;]*;\s*\n(?=(?:\s*LAYER|\s*END))", "", text,
                         count=1, flags=re.M)
    if not found:
        raise SystemExit("selftest: no Metal4 obstruction to drop")
    return new


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    text = open(args.lef).read()
    cases = [
        ("an identical copy", lambda text: text, True),
        ("vld_valid moved by one track", pin_moved, False),
        ("the Metal4 obstruction left out", obstruction_dropped, False),
        ("no second abstract", None, False),
    ]
    failures = 0
    for name, change, should_pass in cases:
        copy = os.path.join(args.work, "abstract_copy.lef")
        if os.path.exists(copy):
            os.remove(copy)
        if change:
            open(copy, "w").write(change(text))
        result = subprocess.run([sys.executable, CHECK, args.lef, copy], capture_output=True, text=True)
        lines = result.stdout.strip().splitlines() or [""]
        passed = result.returncode == 0
        failures += passed != should_pass
        print(f"{'ok' if passed == should_pass else 'WRONG':5s} {name}: {lines[-1]}")
        for line in lines[2:-1][:3]:
            print(f"        {line.strip()}")
    print("compare_abstracts selftest:", "PASS" if not failures else f"FAIL ({failures} cases judged wrongly)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
