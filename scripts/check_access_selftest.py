#!/usr/bin/env python3
"""Faulty inputs for the access check (scripts/check_access.py).

  pin-inside: writes a copy of the abstract with one signal pin moved 5.04 um into the block,
              under the obstructions, which the access run must fail on.
  cases:      runs the check on altered copies of a passing run's result and violation report,
              and on the faulty abstract; an identical copy must pass, the others must fail."""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_access.py")
PIN = "vld_valid"
STEP = 5.04


def pin_inside(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    match = re.search(rf"^(\s*PIN\s+{re.escape(PIN)}\s*$)(.*?)(^\s*END\s+{re.escape(PIN)}\s*$)", text, re.S | re.M)
    if not size or not match:
        raise SystemExit(f"selftest: no SIZE or no pin {PIN}")
    width, height = float(size.group(1)), float(size.group(2))

    def shift(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.group(2).split())
        dx = STEP if x1 <= 0 else -STEP if x2 >= width else 0
        dy = STEP if y1 <= 0 else -STEP if y2 >= height else 0
        if not dx and not dy:
            raise SystemExit(f"selftest: pin {PIN} is on no edge")
        return f"{rect.group(1)}{x1 + dx:g} {y1 + dy:g} {x2 + dx:g} {y2 + dy:g}"

    body = re.sub(r"(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)", shift, match.group(2))
    return text[:match.start(2)] + body + text[match.end(2):]


def run(lef, result, drc):
    out = subprocess.run([sys.executable, CHECK, "--lef", lef, "--result", result, "--drc", drc],
                         capture_output=True, text=True)
    lines = out.stdout.strip().splitlines() or [""]
    return out.returncode == 0, lines


def cases(args):
    result_text = open(args.result).read()
    drc_text = open(args.drc).read()
    result = os.path.join(args.work, "access_copy.tsv")
    drc = os.path.join(args.work, "access_copy.drc")

    def write(result_body, drc_body):
        for path, body in ((result, result_body), (drc, drc_body)):
            if os.path.exists(path):
                os.remove(path)
            if body is not None:
                open(path, "w").write(body)

    checks = [
        ("an identical copy", result_text, drc_text, args.lef, True),
        ("one net unrouted", result_text.replace("unrouted\t0", "unrouted\t1"), drc_text, args.lef, False),
        ("one net fewer than the pins", re.sub(r"nets\t(\d+)", lambda m: f"nets\t{int(m.group(1)) - 1}", result_text),
         drc_text, args.lef, False),
        ("a violation in the report", result_text, drc_text + "violation type: Short\n", args.lef, False),
        ("no result (the run stopped)", None, drc_text, args.lef, False),
        ("no violation report", result_text, None, args.lef, False),
        ("an unread line in the result", result_text + "overflow\t3\n", drc_text, args.lef, False),
    ]
    failures = 0
    for name, result_body, drc_body, lef, should_pass in checks:
        write(result_body, drc_body)
        passed, lines = run(lef, result, drc)
        failures += passed != should_pass
        print(f"{'ok' if passed == should_pass else 'WRONG':5s} {name}: {lines[-1]}")
    if args.inside_result is not None:
        passed, lines = run(args.inside_lef, args.inside_result, args.inside_drc)
        failures += passed
        print(f"{'WRONG' if passed else 'ok':5s} {PIN} moved {STEP} um inside, routed: {lines[-1]}")
    print(f"check_access self-test: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    inside = sub.add_parser("pin-inside")
    inside.add_argument("--lef", required=True)
    inside.add_argument("--out", required=True)
    check = sub.add_parser("cases")
    check.add_argument("--lef", required=True, help="the abstract of the passing run")
    check.add_argument("--result", required=True)
    check.add_argument("--drc", required=True)
    check.add_argument("--work", required=True)
    check.add_argument("--inside-lef")
    check.add_argument("--inside-result", help="the result file of the run on the faulty abstract")
    check.add_argument("--inside-drc")
    args = parser.parse_args()
    if args.command == "pin-inside":
        open(args.out, "w").write(pin_inside(open(args.lef).read()))
        print(f"selftest: {args.out} has {PIN} {STEP} um inside the block")
        return 0
    return cases(args)


if __name__ == "__main__":
    sys.exit(main())
