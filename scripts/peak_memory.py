#!/usr/bin/env python3
import argparse
import os
import signal
import subprocess
import sys
import time


class ProcError(Exception):
    pass


def parent_map():
    parents = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except (FileNotFoundError, ProcessLookupError):
            continue
        parents.setdefault(int(fields[1]), []).append(int(name))
    return parents


def field_kb(path, key):
    with open(path) as handle:
        for line in handle:
            if line.startswith(key):
                return int(line.split()[1])
    return None


# PSS splits shared pages among the processes that map them; RSS where smaps_rollup is closed
def process_kb(pid):
    try:
        return field_kb(f"/proc/{pid}/smaps_rollup", "Pss:") or 0, "pss"
    except PermissionError:
        return field_kb(f"/proc/{pid}/status", "VmRSS:") or 0, "rss"


def sample(root):
    try:
        with open(f"/proc/{root}/stat") as handle:
            handle.read()
    except OSError as error:
        raise ProcError(f"cannot read /proc/{root}: {error}")
    parents = parent_map()
    tree, queue = [], [root]
    while queue:
        pid = queue.pop()
        tree.append(pid)
        queue.extend(parents.get(pid, []))
    total, kinds = 0, set()
    for pid in tree:
        try:
            kb, kind = process_kb(pid)
        except (FileNotFoundError, ProcessLookupError):
            continue
        except OSError as error:
            raise ProcError(f"cannot read the memory of process {pid}: {error}")
        total += kb
        kinds.add(kind)
    return total, len(tree), kinds


def main():
    parser = argparse.ArgumentParser(description="run a command and write the peak memory of its process tree in MB")
    parser.add_argument("--out", required=True)
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    # a stale figure must not outlive a failed measurement
    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        sample(os.getpid())
    except (OSError, ProcError) as error:
        print(f"peak_memory: FAIL, /proc is not readable: {error}", file=sys.stderr)
        return 2

    start = time.monotonic()
    try:
        child = subprocess.Popen(command)
    except OSError as error:
        print(f"peak_memory: FAIL, cannot run {command[0]}: {error}", file=sys.stderr)
        return 127
    for number in (signal.SIGINT, signal.SIGTERM):
        signal.signal(number, lambda received, frame: child.send_signal(received))

    # the child is reaped only by poll(), so its /proc entry stays readable until then
    peak, peak_processes, peak_time, kinds, samples, failure = -1, 0, 0.0, set(), 0, None
    while True:
        try:
            total, processes, kind = sample(child.pid)
            kinds |= kind
            samples += 1
            if total > peak:
                peak, peak_processes, peak_time = total, processes, time.monotonic() - start
        except ProcError as error:
            failure = failure or str(error)
        if child.poll() is not None:
            break
        time.sleep(args.interval)
    status = child.returncode if child.returncode >= 0 else 128 - child.returncode

    if failure or not samples:
        print(f"peak_memory: FAIL, the process tree was not measured: {failure}", file=sys.stderr)
        return status or 2
    megabytes = round(max(peak, 0) / 1024)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"{megabytes}\n")
    print(f"peak_memory: {megabytes} MB ({'+'.join(sorted(kinds)) or 'none'}, {peak_processes} processes) "
          f"at {peak_time:.0f} s of {time.monotonic() - start:.0f} s, exit status {status}", file=sys.stderr)
    return status


if __name__ == "__main__":
    sys.exit(main())
