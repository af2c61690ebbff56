#!/usr/bin/env python3
import argparse
import csv
import re
import shlex
import sys

COLUMNS = ["configuration", "threads", "peak_mb", "run", "date", "reason"]
ESTIMATE = re.compile(r"^(\w+) \+ (\d+)%$")


def threads_of(signoff_args):
    words = shlex.split(signoff_args)
    for index, word in enumerate(words):
        if word == "-j" and index + 1 < len(words):
            return words[index + 1]
        if word.startswith("-j") and word[2:].isdigit():
            return word[2:]
    return None


def read_table(path):
    table = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != COLUMNS:
            raise ValueError(f"{path}: the header must be {','.join(COLUMNS)}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: {len(row)} fields, not {len(COLUMNS)}")
            key = (row[0], row[1])
            if key in table:
                raise ValueError(f"{path}:{number}: {row[0]} at -j {row[1]} is listed twice")
            table[key] = (number, row[2], row[3])
    return table


def peak_of(table, path, configuration, threads):
    if (configuration, threads) not in table:
        raise ValueError(f"{configuration} has no measured peak at -j {threads} in {path}")
    number, peak, run = table[(configuration, threads)]
    estimate = ESTIMATE.match(peak)
    if estimate:
        basis, margin = estimate.groups()
        if (basis, threads) not in table or not table[(basis, threads)][1].isdigit():
            raise ValueError(f"{path}:{number}: {configuration} is estimated from {basis}, which has no measured peak")
        megabytes = -(-int(table[(basis, threads)][1]) * (100 + int(margin)) // 100)
        print(f"{configuration}: {megabytes} MB estimated as {basis}'s peak + {margin}%, not measured", file=sys.stderr)
        return megabytes
    if not peak.isdigit() or int(peak) == 0 or not run:
        raise ValueError(f"{path}:{number}: {configuration} needs a peak in MB and the run that measured it")
    return int(peak)


def memory_total_mb(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("MemTotal:"):
                return int(line.split()[1]) // 1024
    raise ValueError(f"{path} has no MemTotal")


# first fit, largest first; each batch keeps the order of the list
def pack(peaks, budget):
    batches = []
    for configuration in sorted(peaks, key=lambda name: -peaks[name]):
        for batch in batches:
            if sum(peaks[name] for name in batch) + peaks[configuration] <= budget:
                batch.append(configuration)
                break
        else:
            batches.append([configuration])
    order = list(peaks)
    return [sorted(batch, key=order.index) for batch in batches]


def main():
    parser = argparse.ArgumentParser(description="pack sign-off runs into batches by their measured peak memory")
    parser.add_argument("--table", required=True)
    parser.add_argument("--signoff-args", default="")
    parser.add_argument("--share", type=float, default=0.85)
    parser.add_argument("--meminfo", default="/proc/meminfo")
    parser.add_argument("configurations", nargs="+")
    args = parser.parse_args()

    try:
        threads = threads_of(args.signoff_args)
        if threads is None:
            raise ValueError("SIGNOFF_ARGS gives no -j, and peaks are measured at a given thread count")
        table = read_table(args.table)
        if len(set(args.configurations)) != len(args.configurations):
            raise ValueError("a configuration is named twice")
        peaks = {name: peak_of(table, args.table, name, threads) for name in args.configurations}
        total = memory_total_mb(args.meminfo)
        budget = int(total * args.share)
        for name, megabytes in peaks.items():
            if megabytes > budget:
                raise ValueError(f"{name} alone needs {megabytes} MB, over {budget} MB")
    except (OSError, ValueError) as error:
        print(f"signoff batches: FAIL, {error}", file=sys.stderr)
        return 1

    batches = pack(peaks, budget)
    print(f"signoff batches: {budget} MB of {total} MB at -j {threads}", file=sys.stderr)
    for number, batch in enumerate(batches, 1):
        used = sum(peaks[name] for name in batch)
        print(f"batch {number}: {' '.join(batch)} ({used} MB)", file=sys.stderr)
        print(" ".join(batch))
    return 0


if __name__ == "__main__":
    sys.exit(main())
