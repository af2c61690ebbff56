#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys

GROUPS = [("clock", "clock tree"), ("sequential", "sequential"), ("combinational", "combinational"),
          ("macro", "SRAMs")]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
PHYSICAL = re.compile(r"fill|decap|antenna|tap", re.I)
ABSOLUTE_MW = 0.05
RELATIVE = 0.005
FLOOR_MW = 1e-4


class Unreadable(Exception):
    pass


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: not JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Unreadable(f"{path}: no figures")
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Unreadable(f"{path}: figure {name} is missing or not a number")
        values[name] = float(value)
    checks = report.get("checks")
    power = checks.get("power") if isinstance(checks, dict) else None
    notes = power.get("notes", []) if isinstance(power, dict) else []
    return values, [note for note in notes if isinstance(note, str)]


def read_groups(folder):
    path = os.path.join(folder, "power", "clocks.log")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    groups = {"clock": set(), "sequential": set()}
    finished = False
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or line.startswith("["):
            continue
        if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in groups:
            groups[fields[1]].add(fields[2])
        elif fields[0] == "CLOCK" and len(fields) == 4:
            continue
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise Unreadable(f"{path}:{number}: can't read {line!r}")
    # the tracing run prints its last line only when it ran through, so a log without it is cut short
    if not finished:
        raise Unreadable(f"{path}: the clock tracing did not finish")
    if not groups["sequential"]:
        raise Unreadable(f"{path}: no registers listed")
    return groups


def read_macros(folder):
    macros = set()
    power = os.path.join(folder, "power")
    for name in sorted(os.listdir(power)) if os.path.isdir(power) else []:
        if re.fullmatch(r"macro\d*\.lib", name):
            with open(os.path.join(power, name)) as handle:
                macros.update(re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", handle.read(), re.M))
    return macros


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    try:
        with open(path, newline="") as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not text.endswith("\n"):
        raise Unreadable(f"{path}: the last line has no end, so the file was cut short")
    lines = text[:-1].split("\n")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise Unreadable(f"{path}: no column {', '.join(missing)}")
    where = {column: header.index(column) for column in COLUMNS}
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        name = fields[where["instance"]]
        if not name or not fields[where["cell"]]:
            raise Unreadable(f"{path}:{number}: no instance or cell name")
        if name in rows:
            raise Unreadable(f"{path}:{number}: {name} is listed twice")
        watts = {}
        for column in COLUMNS[2:]:
            try:
                watts[column] = float(fields[where[column]])
            except ValueError:
                raise Unreadable(f"{path}:{number}: {column} is {fields[where[column]]!r}")
            if not math.isfinite(watts[column]):
                raise Unreadable(f"{path}:{number}: {column} is {fields[where[column]]!r}")
        rows[name] = (fields[where["cell"]], watts)
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return rows


def unit_of(name, cell, group):
    head, dot, _ = name.partition(".")
    if dot and head:
        return head
    if name.startswith("spare_"):
        return "spare cells"
    if group == "clock":
        return "clock tree"
    if PHYSICAL.search(cell):
        return "fill, decap, antenna"
    return "top-level"


def measure(folder):
    figures, notes = read_report(folder)
    groups = read_groups(folder)
    macros = read_macros(folder)
    rows = read_instances(folder)
    unknown = sorted((groups["clock"] | groups["sequential"]) - rows.keys())
    if unknown:
        raise Unreadable(f"{folder}: {len(unknown)} instances of clocks.log are not in instances.tsv, such as {unknown[0]}")

    by_group = {key: 0.0 for key, _ in GROUPS}
    by_unit = {}
    columns = {column: 0.0 for column in COLUMNS[2:]}
    for name, (cell, watts) in rows.items():
        # clocks.log lists the SRAMs among the registers, so macros are taken out first
        if cell in macros:
            group = "macro"
        elif name in groups["clock"]:
            group = "clock"
        elif name in groups["sequential"]:
            group = "sequential"
        else:
            group = "combinational"
        milliwatts = watts["total_w"] * 1e3
        by_group[group] += milliwatts
        unit = unit_of(name, cell, group)
        count, total = by_unit.get(unit, (0, 0.0))
        by_unit[unit] = (count + 1, total + milliwatts)
        for column in columns:
            columns[column] += watts[column] * 1e3

    sums = {"power_mw": columns["total_w"], "internal_power_mw": columns["internal_w"],
            "switching_power_mw": columns["switching_w"], "leakage_power_mw": columns["leakage_w"],
            "pad_power_mw": 0.0}
    for key, _ in GROUPS:
        sums[f"{key}_power_mw"] = by_group[key]
    mismatches = []
    for name in FIGURES:
        difference = abs(sums[name] - figures[name])
        if difference > min(ABSOLUTE_MW, RELATIVE * abs(figures[name]) + FLOOR_MW):
            mismatches.append(f"{folder}: {name} is {figures[name]:.4f} in report.json, "
                              f"the instances add up to {sums[name]:.4f}")
    grouped = sum(figures[f"{key}_power_mw"] for key, _ in GROUPS) + figures["pad_power_mw"]
    if abs(grouped - figures["power_mw"]) > min(ABSOLUTE_MW, RELATIVE * abs(figures["power_mw"]) + FLOOR_MW):
        mismatches.append(f"{folder}: the groups of report.json add up to {grouped:.4f}, "
                          f"power_mw is {figures['power_mw']:.4f}")
    return {"folder": folder, "figures": figures, "notes": notes, "groups": by_group, "units": by_unit,
            "mismatches": mismatches}


def ordered_units(runs):
    names = set()
    for run in runs:
        names.update(run["units"])
    buckets = ["spare cells", "clock tree", "fill, decap, antenna", "top-level"]
    return sorted(name for name in names if name not in buckets) + [name for name in buckets if name in names]


def table_rows(runs):
    rows = []
    for key, label in GROUPS:
        rows.append(("group", label, [run["groups"][key] for run in runs]))
    rows.append(("group", "total", [run["figures"]["power_mw"] for run in runs]))
    for unit in ordered_units(runs):
        rows.append(("unit", unit, [run["units"].get(unit, (0, 0.0))[1] for run in runs]))
    return rows


def change(values):
    before, after = values[0], values[1]
    difference = round(after - before, 6) or 0.0
    percent = round(difference / before * 100, 4) or 0.0 if before else None
    return difference, percent


def label(run):
    return os.path.basename(os.path.normpath(run["folder"]))


def write_text(runs, out):
    for number, run in enumerate(runs, 1):
        out.write(f"run {number}: {run['folder']}\n")
        for note in run["notes"]:
            out.write(f"  {note}\n")
    out.write("\n")
    paired = len(runs) == 2
    width = max(len(name) for _, name, _ in table_rows(runs)) + 2
    heading = "".join(f"{f'run {number} mW':>12}" for number in range(1, len(runs) + 1))
    if paired:
        heading += f"{'change mW':>12}{'change %':>10}"
    elif len(runs) == 1:
        heading += f"{'share %':>10}"
    section = None
    for kind, name, values in table_rows(runs):
        if kind != section:
            if section:
                out.write("\n")
            out.write(f"{'by ' + kind:<{width}}{heading}\n")
            section = kind
        line = f"{name:<{width}}" + "".join(f"{value:12.3f}" for value in values)
        if paired:
            difference, percent = change(values)
            line += f"{difference:+12.3f}" + (f"{percent:+10.1f}" if percent is not None else f"{'new':>10}")
        elif len(runs) == 1:
            line += f"{values[0] / runs[0]['figures']['power_mw'] * 100:10.1f}"
        out.write(line + "\n")
    out.write("\nthe groups and the total agree with each run's report.json within 0.05 mW and 0.5%\n")


def write_csv(runs, out):
    writer = csv.writer(out, lineterminator="\n")
    heading = ["section", "name"] + [f"{label(run)}_mw" for run in runs]
    if len(runs) == 2:
        heading += ["change_mw", "change_pct"]
    writer.writerow(heading)
    for kind, name, values in table_rows(runs):
        row = [kind, name] + [f"{value:.4f}" for value in values]
        if len(runs) == 2:
            difference, percent = change(values)
            row += [f"{difference:.4f}", f"{percent:.2f}" if percent is not None else ""]
        writer.writerow(row)


def main():
    parser = argparse.ArgumentParser(
        description="Power of sign-off runs by group (clock tree, sequential, combinational, SRAMs) and by unit, "
                    "checked against each run's report.json.")
    parser.add_argument("runs", nargs="+", help="sign-off output folders, such as build/signoff/NAME")
    parser.add_argument("--csv", action="store_true", help="write CSV instead of a table")
    args = parser.parse_args()

    runs = []
    try:
        for folder in args.runs:
            runs.append(measure(folder))
    except Unreadable as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1
    mismatches = [line for run in runs for line in run["mismatches"]]
    if mismatches:
        for line in mismatches:
            print(f"power_groups: {line}", file=sys.stderr)
        return 1

    if args.csv:
        write_csv(runs, sys.stdout)
    else:
        write_text(runs, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
