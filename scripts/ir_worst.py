#!/usr/bin/env python3
import argparse
import csv
import os
import sys

SUPPLY = {"VDD": 1.2, "VSS": 0.0}
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def worst_points(path, net, count):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise ValueError(f"{path}: header {header} is not {COLUMNS}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: {len(row)} fields")
            try:
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise ValueError(f"{path}:{number}: a field is not a number")
            drop = SUPPLY[net] - voltage if net == "VDD" else voltage - SUPPLY[net]
            rows.append((drop, row[0], row[2], x, y))
    if not rows:
        raise ValueError(f"{path}: no point")
    rows.sort(reverse=True)
    return rows[:count]


def main():
    parser = argparse.ArgumentParser(description="worst static drop points of a sign-off run's ir folder")
    parser.add_argument("run", nargs="+", help="sign-off output folders")
    parser.add_argument("--count", type=int, default=3)
    arguments = parser.parse_args()
    failed = False
    for run in arguments.run:
        for net in SUPPLY:
            path = os.path.join(run, "ir", f"{net}.voltage.csv")
            try:
                points = worst_points(path, net, arguments.count)
            except (OSError, ValueError) as error:
                print(f"ir_worst: {error}")
                failed = True
                continue
            for drop, instance, layer, x, y in points:
                print(f"{run} {net} {drop * 1000:.3f} mV ({100 * drop / 1.2:.4f}%) at ({x:.2f}, {y:.2f}) {layer} {instance}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
