#!/usr/bin/env python3
"""Runs the layout phases one after another and starts each sign-off run as soon as the layout
it reads is built and its measured peak memory fits beside what is running.

Phases (--phase NAME=COMMAND) run in the order given, one at a time, and each holds the layouts'
measured peak (the table's row for NAME, or for "layouts", at --layout-threads). A run
(--run CONFIG@PHASE) may start once PHASE has ended; runs start in the order given, the next one
that fits first, while the peaks of everything running add up to at most --share of the machine's
memory. A configuration without a measured peak stops the schedule before anything starts.
Each run writes LOG_DIR/signoff_CONFIG.log; the schedule prints when each job starts and ends."""

import argparse
import os
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from signoff_batches import memory_total_mb, peak_of, read_table, threads_of  # noqa: E402


class ScheduleError(Exception):
    pass


def parse_phase(text):
    name, sep, command = text.partition("=")
    if not sep or not name or not command.strip():
        raise ScheduleError(f"--phase {text!r} is not NAME=COMMAND")
    return name, command


def parse_run(text):
    configuration, sep, phase = text.partition("@")
    if not sep or not configuration or not phase:
        raise ScheduleError(f"--run {text!r} is not CONFIG@PHASE")
    return configuration, phase


def now():
    return time.strftime("%H:%M:%S")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--table", required=True)
    parser.add_argument("--signoff-args", default="")
    parser.add_argument("--layout-threads", required=True)
    parser.add_argument("--share", type=float, default=0.85)
    parser.add_argument("--meminfo", default="/proc/meminfo")
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--run-command", required=True, help="the sign-off command, with {} for the configuration")
    parser.add_argument("--phase", action="append", default=[])
    parser.add_argument("--run", action="append", default=[])
    parser.add_argument("--poll", type=float, default=5.0)
    args = parser.parse_args()

    try:
        if "{}" not in args.run_command:
            raise ScheduleError("--run-command has no {} for the configuration")
        phases = [parse_phase(text) for text in args.phase]
        runs = [parse_run(text) for text in args.run]
        if not phases or not runs:
            raise ScheduleError("no phase or no run")
        phase_names = [name for name, _ in phases]
        if len(set(phase_names)) != len(phase_names):
            raise ScheduleError("a phase is named twice")
        names = [configuration for configuration, _ in runs]
        if len(set(names)) != len(names):
            raise ScheduleError("a configuration is named twice")
        for configuration, phase in runs:
            if phase not in phase_names:
                raise ScheduleError(f"{configuration} waits for {phase}, which is no phase")
        threads = threads_of(args.signoff_args)
        if threads is None:
            raise ScheduleError("the sign-off arguments give no -j, and peaks are measured at a given thread count")
        table = read_table(args.table)
        need = {}
        for name in phase_names:
            key = name if (name, args.layout_threads) in table else "layouts"
            need[("phase", name)] = peak_of(table, args.table, key, args.layout_threads)
        for configuration in names:
            need[("run", configuration)] = peak_of(table, args.table, configuration, threads)
        total = memory_total_mb(args.meminfo)
        budget = int(total * args.share)
        for (kind, name), megabytes in need.items():
            if megabytes > budget:
                raise ScheduleError(f"{kind} {name} alone needs {megabytes} MB, over {budget} MB")
    except (OSError, ValueError, ScheduleError) as error:
        print(f"signoff schedule: FAIL, {error}", file=sys.stderr)
        return 1

    os.makedirs(args.log_dir, exist_ok=True)
    print(f"signoff schedule: {budget} MB of {total} MB, runs at -j {threads}, layouts at {args.layout_threads} threads",
          file=sys.stderr, flush=True)

    running = {}  # (kind, name) -> (process, start time, log handle)
    waiting = list(names)
    next_phase = 0
    phases_done = set()
    phase_failed = None
    results = {}

    def in_use():
        return sum(need[key] for key in running)

    def start(key, command, log_path):
        handle = open(log_path, "w")
        process = subprocess.Popen(command, shell=True, stdin=subprocess.DEVNULL, stdout=handle, stderr=subprocess.STDOUT)
        running[key] = (process, time.time(), handle)
        print(f"{now()} start {key[0]} {key[1]} ({need[key]} MB; {in_use()} of {budget} MB held)", file=sys.stderr, flush=True)

    while True:
        # the next phase, once the one before has ended
        phase_running = any(kind == "phase" for kind, _ in running)
        if not phase_running and phase_failed is None and next_phase < len(phases):
            name, command = phases[next_phase]
            if in_use() + need[("phase", name)] <= budget:
                start(("phase", name), command, os.path.join(args.log_dir, f"layouts_{name}.log"))
                next_phase += 1
        # runs whose layout is built, in the order given, each that fits
        for configuration in list(waiting):
            phase = dict(runs)[configuration]
            if phase not in phases_done:
                continue
            key = ("run", configuration)
            if in_use() + need[key] <= budget:
                command = args.run_command.replace("{}", shlex.quote(configuration))
                start(key, command, os.path.join(args.log_dir, f"signoff_{configuration}.log"))
                waiting.remove(configuration)
        if not running:
            break
        time.sleep(args.poll)
        for key, (process, began, handle) in list(running.items()):
            status = process.poll()
            if status is None:
                continue
            handle.close()
            del running[key]
            minutes = (time.time() - began) / 60
            results[key] = (status, minutes)
            verdict = "ok" if status == 0 else f"exit {status}"
            print(f"{now()} end   {key[0]} {key[1]} after {minutes:.0f} min: {verdict}", file=sys.stderr, flush=True)
            if key[0] == "phase":
                if status == 0:
                    phases_done.add(key[1])
                else:
                    phase_failed = key[1]
        if phase_failed is not None:
            # runs that wait for a failed or later phase cannot start
            blocked = set(phase_names[phase_names.index(phase_failed):])
            for configuration in list(waiting):
                if dict(runs)[configuration] in blocked:
                    waiting.remove(configuration)
                    results[("run", configuration)] = (None, 0.0)
                    print(f"{now()} skip  run {configuration}: layout phase {phase_failed} failed", file=sys.stderr, flush=True)

    failed = [key for key, (status, _) in results.items() if status != 0]
    if next_phase < len(phases):
        for name, _ in phases[next_phase:]:
            print(f"signoff schedule: phase {name} did not run", file=sys.stderr)
    print(f"signoff schedule: {'FAIL' if failed or phase_failed else 'done'}, "
          f"{len(results) - len(failed)} of {len(results)} jobs ended with status 0", file=sys.stderr)
    return 1 if failed or phase_failed else 0


if __name__ == "__main__":
    sys.exit(main())
