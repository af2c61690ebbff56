#!/usr/bin/env python3
"""Compares die, rows, pins and macro places of two final DEFs of one block, which must be identical."""

import argparse
import os
import re
import sys


class Failure(Exception):
    pass


def block_masters(lefs):
    masters = set()
    for path in lefs:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.S | re.M):
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                masters.add(name)
    if not masters:
        raise Failure("the LEFs name no block")
    return masters


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Failure(f"{path} has no {name} section")
    return match.group(1)


def read_floorplan(path, masters):
    text = open(path).read()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not die:
        raise Failure(f"{path} has no DIEAREA")
    rows = [tuple(int(value) for value in match) for match in re.findall(
        r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)]
    if not rows:
        raise Failure(f"{path} has no rows")
    # the rows' extent stands for the core: lower left corner, right end and the top row's origin
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[4] for row in rows), max(row[1] for row in rows))

    macros = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
            section(text, "COMPONENTS", path), re.M):
        if master in masters:
            macros[name] = (master, status, int(x), int(y), orient)
    if not macros:
        raise Failure(f"{path} places none of {sorted(masters)}")

    pins = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);\s*$", section(text, "PINS", path), re.S | re.M):
        pins[name] = " ".join(body.split())
    return {"die": " ".join(die.group(1).split()), "rows": sorted(rows), "core": core, "macros": macros, "pins": pins}


def differences(first, second):
    found = []
    for key in ("die", "core"):
        if first[key] != second[key]:
            found.append(f"{key}: {first[key]} against {second[key]}")
    if first["rows"] != second["rows"]:
        changed = len(set(first["rows"]) ^ set(second["rows"]))
        found.append(f"rows: {len(first['rows'])} against {len(second['rows'])}, {changed} differ")
    for kind in ("macros", "pins"):
        one, other = first[kind], second[kind]
        for name in sorted(set(one) - set(other)):
            found.append(f"{kind[:-1]} {name} only in the first")
        for name in sorted(set(other) - set(one)):
            found.append(f"{kind[:-1]} {name} only in the second")
        for name in sorted(set(one) & set(other)):
            if one[name] != other[name]:
                found.append(f"{kind[:-1]} {name}: {one[name]} against {other[name]}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros")
    args = parser.parse_args()
    try:
        for path in (args.first, args.second, *args.lef):
            if not os.path.isfile(path):
                raise Failure(f"{path} does not exist")
        masters = block_masters(args.lef)
        first, second = read_floorplan(args.first, masters), read_floorplan(args.second, masters)
    except (Failure, OSError, ValueError) as error:
        print(f"compare_macros FAIL: {error}")
        return 1

    found = differences(first, second)
    print(f"{args.first} against {args.second}")
    print(f"die {first['die']}, {len(first['rows'])} rows, core {first['core']}, "
          f"{len(first['macros'])} macros, {len(first['pins'])} pins")
    for line in found[:40]:
        print("  " + line)
    if len(found) > 40:
        print(f"  ... and {len(found) - 40} more")
    print("compare_macros:", "PASS" if not found else f"FAIL ({len(found)} differences)")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
