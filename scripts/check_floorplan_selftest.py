#!/usr/bin/env python3
"""Runs the floorplan check on a good placed DEF, which must pass, and on broken copies, which must fail."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")


def substitute(text, pattern, replacement, count=1):
    new, found = re.subn(pattern, replacement, text, count=count, flags=re.M)
    if found == 0:
        raise SystemExit(f"selftest: the mutation {pattern!r} found nothing to change")
    return new


def pin_to_south(text):
    return substitute(text, r"(^\s*-\s+vld_valid\s+\+\s+NET[\s\S]*?\+\s+PLACED\s*\()\s*-?\d+\s+-?\d+",
                      r"\g<1> 1000000 0")


def matrix_rotated(text):
    return substitute(text, r"(^\s*-\s+\S*u_matrix\S*\s+RM_IHPSG13_1P_512x64\S*\s+\+\s+FIXED\s*\(\s*-?\d+\s+-?\d+\s*\)\s*)N\b",
                      r"\g<1>S")


def srams_overlapping(text):
    place = re.search(r"^\s*-\s+\S*u_ref_bank0\S*\s+\S+\s+\+\s+FIXED\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not place:
        raise SystemExit("selftest: u_ref_bank0 not found")
    return substitute(text, r"(^\s*-\s+\S*u_ref_bank2\S*\s+\S+\s+\+\s+FIXED\s*\()\s*-?\d+\s+-?\d+",
                      rf"\g<1> {place.group(1)} {int(place.group(2)) - 50000}")


def cell_in_halo(text):
    place = re.search(r"^\s*-\s+\S*u_coef_hold\.u_macro\s+\S+\s+\+\s+FIXED\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not place:
        raise SystemExit("selftest: u_coef_hold not found")
    x, y = int(place.group(1)) + 100000, int(place.group(2)) + 118780 + 5000
    return substitute(text, r"(^\s*-\s+\S+\s+sg13g2_(?!fill|decap)\w+\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+PLACED\s*\()\s*-?\d+\s+-?\d+",
                      rf"\g<1> {x} {y}")


def cells_removed(text):
    return substitute(text, r"^\s*-\s+\S+\s+sg13g2_\w+\s+.*?;\s*$\n", "", count=0)


def chains_unbalanced(text):
    lines = text.splitlines(keepends=True)
    moved = 0
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == "0" and fields[1] != "-" and moved < 40:
            lines[index] = "1\t" + "\t".join(fields[1:])
            moved += 1
    if moved < 40:
        raise SystemExit("selftest: chain 0 is too short to move")
    return "".join(lines)


def chain_ends_on_synchronizer(text):
    lines = text.splitlines(keepends=True)
    first_stage = next(i for i, line in enumerate(lines) if re.search(r"sync\S*\.stages\\?\[0\\?\]", line))
    last_of_chain_0 = max(i for i, line in enumerate(lines) if line.startswith("0\t"))
    first_fields = lines[first_stage].split("\t")
    last_fields = lines[last_of_chain_0].split("\t")
    lines[first_stage] = "\t".join(first_fields[:2] + last_fields[2:])
    lines[last_of_chain_0] = "\t".join(last_fields[:2] + first_fields[2:])
    return "".join(lines)


def flop_left_out(text):
    lines = text.splitlines(keepends=True)
    del lines[len(lines) // 2]
    return "".join(lines)


def scan_input_cut(text):
    return substitute(text, r"(^\s*-\s+scan_in\[3\]\s+\(\s*PIN\s+scan_in\[3\]\s*\))(.*?)(\+ USE|;)",
                      r"\g<1> \g<3>")


def top_layer_raised(text):
    return substitute(text, r"^(\s*export\s+MAX_ROUTING_LAYER\s*=\s*)Metal5", r"\g<1>TopMetal1")


def die_taller(text):
    return substitute(text, r"^(DIEAREA\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+)(\d+)",
                      lambda match: match.group(1) + str(int(match.group(2)) * 11 // 10))


def outline_taller(text):
    return substitute(text, r"^(\s*export\s+DIE_AREA\s*=\s*\S+\s+\S+\s+\S+\s+)([\d.]+)",
                      lambda match: match.group(1) + f"{float(match.group(2)) * 1.1:.3f}")


def run_check(def_file, chains, configs, lefs):
    command = [sys.executable, CHECK, "--def", def_file, "--chains", chains,
               "--config", *configs, "--lef", *lefs]
    result = subprocess.run(command, capture_output=True, text=True)
    last = (result.stdout.strip().splitlines() or [""])[-1]
    return result.returncode, last


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    def_text = open(args.def_file).read()
    chains_text = open(args.chains).read()
    config_text = open(args.config[0]).read()
    outline_text = open(args.config[-1]).read()

    cases = [
        ("good inputs", None, None, None, True, None),
        ("a VLD pin on the south edge", pin_to_south, None, None, False, None),
        ("the matrix SRAM turned to R180", matrix_rotated, None, None, False, None),
        ("two SRAMs on top of each other", srams_overlapping, None, None, False, None),
        ("a cell inside a halo", cell_in_halo, None, None, False, None),
        ("no standard cells", cells_removed, None, None, False, None),
        ("forty flip-flops moved from chain 0 to 1", None, chains_unbalanced, None, False, None),
        ("a flip-flop left out of the chains", None, flop_left_out, None, False, None),
        ("chain 0 ending on a synchronizer", None, chain_ends_on_synchronizer, None, False, None),
        ("scan_in[3] cut from its chain", scan_input_cut, None, None, False, None),
        ("routing up to TopMetal1", None, None, top_layer_raised, False, None),
        ("a die 10 % taller than 3:2", die_taller, None, None, False, outline_taller),
        ("no DEF", "missing", None, None, False, None),
    ]

    failures = 0
    with tempfile.TemporaryDirectory(prefix="check_floorplan_") as folder:
        for name, def_change, chain_change, config_change, should_pass, outline_change in cases:
            def_file = os.path.join(folder, "placed.def")
            chains = os.path.join(folder, "chains.tsv")
            config = os.path.join(folder, "config.mk")
            if def_change == "missing":
                if os.path.exists(def_file):
                    os.remove(def_file)
            else:
                open(def_file, "w").write(def_change(def_text) if def_change else def_text)
            open(chains, "w").write(chain_change(chains_text) if chain_change else chains_text)
            open(config, "w").write(config_change(config_text) if config_change else config_text)
            outline = os.path.join(folder, "outline.mk")
            open(outline, "w").write(outline_change(outline_text) if outline_change else outline_text)

            code, last = run_check(def_file, chains, [config, *args.config[1:-1], outline], args.lef)
            passed = code == 0
            verdict = "ok" if passed == should_pass else "WRONG"
            failures += passed != should_pass
            print(f"{verdict:5s} {name}: {last}")

    print("selftest:", "PASS" if failures == 0 else f"FAIL ({failures} cases judged wrongly)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
