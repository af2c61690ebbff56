#!/usr/bin/env python3
"""Runs the floorplan comparison on copies of a DEF: an identical copy must pass, altered ones must fail."""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_macros.py")
MACRO = r"(^\s*-\s+u_matrix\S*\s+RM_IHPSG13_\w+\s+\+\s+FIXED\s*\(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s*)(\w+)"


def substitute(text, pattern, replacement):
    new, found = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if not found:
        raise SystemExit(f"selftest: the change {pattern!r} found nothing")
    return new


def macro_moved(text):
    """The matrix store 10 um further east."""
    return substitute(text, MACRO, lambda match: f"{match.group(1)}{int(match.group(2)) + 10000} "
                      f"{match.group(3)}{match.group(4)}{match.group(5)}")


def macro_flipped(text):
    return substitute(text, MACRO, lambda match: f"{match.group(1)}{match.group(2)} {match.group(3)}"
                      f"{match.group(4)}{'FS' if match.group(5) == 'N' else 'N'}")


def pin_moved(text):
    return substitute(text, r"(^\s*-\s+vld_valid\s+\+\s+NET[\s\S]*?\+\s+PLACED\s*\(\s*-?\d+\s+)(-?\d+)",
                      lambda match: f"{match.group(1)}{int(match.group(2)) + 840}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    text = open(args.def_file).read()
    cases = [
        ("an identical copy", lambda text: text, True),
        ("the matrix store moved 10 um east", macro_moved, False),
        ("the matrix store flipped", macro_flipped, False),
        ("vld_valid moved by two tracks", pin_moved, False),
        ("no second DEF", None, False),
    ]
    failures = 0
    for name, change, should_pass in cases:
        copy = os.path.join(args.work, "floorplan_copy.def")
        if os.path.exists(copy):
            os.remove(copy)
        if change:
            open(copy, "w").write(change(text))
        result = subprocess.run([sys.executable, CHECK, args.def_file, copy, "--lef", *args.lef],
                                capture_output=True, text=True)
        lines = result.stdout.strip().splitlines() or [""]
        passed = result.returncode == 0
        failures += passed != should_pass
        print(f"{'ok' if passed == should_pass else 'WRONG':5s} {name}: {lines[-1]}")
        for line in lines[2:-1][:3]:
            print(f"        {line.strip()}")
    if os.path.exists(os.path.join(args.work, "floorplan_copy.def")):
        os.remove(os.path.join(args.work, "floorplan_copy.def"))
    print("compare_macros selftest:", "PASS" if not failures else f"FAIL ({failures} cases judged wrongly)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
