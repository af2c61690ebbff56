#!/usr/bin/env python3
"""Runs the Liberty check on altered copies of a model: each altered arc must be found beyond tolerance."""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_liberty.py")
SHIFT_NS = 0.05


def shifted(text, pin, timing_type, table, early=False, amount=SHIFT_NS):
    """Every value of one table of one timing group, moved by amount."""
    match = re.search(r'^\s*pin\("?' + re.escape(pin) + r'"?\)\s*\{', text, re.M)
    if not match:
        raise SystemExit(f"selftest: no pin {pin}")
    position = match.end()
    while True:
        group = re.compile(r"^\s*timing\(\)\s*\{(.*?)^\s*\}\s*$\s*^\s*\}", re.S | re.M).search(text, position)
        if not group or re.search(r'^\s*pin\(', text[position:group.start()], re.M):
            raise SystemExit(f"selftest: no {timing_type} group at {pin}")
        body = group.group(1)
        if f"timing_type : {timing_type};" in body and ("sdf_cond" in body) == early:
            break
        position = group.end()
    values = re.compile(table + r"\([^)]*\)\s*\{\s*values\((.*?)\);", re.S).search(text, group.start(), group.end())
    if not values:
        raise SystemExit(f"selftest: no {table} in the {timing_type} group of {pin}")
    new = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + amount:.5f}", values.group(1))
    return text[:values.start(1)] + new + text[values.end(1):]


def verdicts(report):
    found = {}
    for line in open(report).read().splitlines()[1:]:
        fields = line.split()
        found[tuple(fields[:4])] = fields[7] if len(fields) > 7 else ""
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    text = open(args.liberty).read()

    def run(liberty, layout, report):
        return subprocess.run([sys.executable, CHECK, "--liberty", liberty, "--layout", layout, "--sdc", args.sdc,
                               "--report", report], capture_output=True, text=True)

    original = os.path.join(args.work, "check_liberty_original.txt")
    run(args.liberty, args.layout, original)
    before = verdicts(original)

    # each change makes the model optimistic, except the last, which makes it far too pessimistic
    cases = [
        ("setup of vld_valid, rising data, 50 ps smaller", ("vld_valid", "setup", "rise", "clk"),
         lambda text: shifted(text, "vld_valid", "setup_rising", "rise_constraint", amount=-SHIFT_NS)),
        ("hold of ahb_addr[3], falling data, 50 ps smaller", ("ahb_addr[3]", "hold", "fall", "hclk"),
         lambda text: shifted(text, "ahb_addr[3]", "hold_rising", "fall_constraint", amount=-SHIFT_NS)),
        ("late clock to vld_ready, rising, 50 ps earlier", ("vld_ready", "clock_to_output_late", "rise", "clk"),
         lambda text: shifted(text, "vld_ready", "rising_edge", "cell_rise", amount=-SHIFT_NS)),
        ("early clock to vlc_valid, falling, 50 ps later", ("vlc_valid", "clock_to_output_early", "fall", "clk"),
         lambda text: shifted(text, "vlc_valid", "rising_edge", "cell_fall", early=True)),
        ("setup of vld_valid, rising data, 300 ps larger", ("vld_valid", "setup", "rise", "clk"),
         lambda text: shifted(text, "vld_valid", "setup_rising", "rise_constraint", amount=0.3)),
    ]
    failures = 0
    copy = os.path.join(args.work, "model_copy.lib")
    report = os.path.join(args.work, "check_liberty_copy.txt")
    for name, arc, change in cases:
        # only arcs that agree in the unchanged model, so that a failure comes from the change
        if before.get(arc) != "ok":
            print(f"WRONG {name}: the unchanged model does not agree there ({before.get(arc, 'no such arc')})")
            failures += 1
            continue
        open(copy, "w").write(change(text))
        result = run(copy, args.layout, report)
        after = verdicts(report) if os.path.exists(report) else {}
        found = result.returncode != 0 and after.get(arc) == "FAIL"
        failures += not found
        print(f"{'ok' if found else 'WRONG':5s} {name}: {after.get(arc, 'not reported')}, "
              f"exit {result.returncode}")

    result = run(args.liberty, os.path.join(args.work, "no_such_table.tsv"), report)
    failures += result.returncode == 0
    print(f"{'ok' if result.returncode else 'WRONG':5s} no layout table: {result.stdout.strip().splitlines()[-1]}")
    print("check_liberty selftest:", "PASS" if not failures else f"FAIL ({failures} cases judged wrongly)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
