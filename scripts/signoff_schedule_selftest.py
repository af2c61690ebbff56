#!/usr/bin/env python3
"""Runs scripts/signoff_schedule.py on a made-up table and machine with short commands, and
checks the order, the memory held, and that it fails on an unmeasured run and on a failed phase."""

import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SCHEDULE = os.path.join(HERE, "signoff_schedule.py")

TABLE = """configuration,threads,peak_mb,run,date,reason
layouts,8,2000,test,,
big,3,5000,test,,
mid,3,4000,test,,
small,3,3000,test,,
guess,3,small + 10%,none,,estimate
"""

# 12,000 MB of memory: 10,200 MB at 85%
MEMINFO = "MemTotal:       12288000 kB\n"


def schedule(work, phases, runs, table=TABLE):
    with open(os.path.join(work, "table.csv"), "w") as handle:
        handle.write(table)
    with open(os.path.join(work, "meminfo"), "w") as handle:
        handle.write(MEMINFO)
    command = [sys.executable, SCHEDULE, "--table", os.path.join(work, "table.csv"), "--signoff-args", "--release -j 3",
               "--layout-threads", "8", "--meminfo", os.path.join(work, "meminfo"), "--log-dir", os.path.join(work, "logs"),
               "--poll", "0.05", "--run-command", "sleep 1; echo {} > " + os.path.join(work, "ran.{}")]
    for phase in phases:
        command += ["--phase", phase]
    for run in runs:
        command += ["--run", run]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stderr


def held_peak(log):
    return max(int(match.group(1)) for match in re.finditer(r"; (\d+) of \d+ MB held", log))


def main():
    failures = []
    with tempfile.TemporaryDirectory() as work:
        # a good schedule: every run ends, at most 10,200 MB is held, the runs that wait for the
        # first phase start beside the second, and big waits for memory and then starts before guess
        status, log = schedule(work, ["one=sleep 0.3", "two=sleep 0.3"], ["big@two", "mid@one", "small@one", "guess@two"])
        ran = sorted(name for name in os.listdir(work) if name.startswith("ran."))
        if status != 0 or ran != ["ran.big", "ran.guess", "ran.mid", "ran.small"]:
            failures.append(f"good schedule: exit {status}, ran {ran}\n{log}")
        elif held_peak(log) > 10200:
            failures.append(f"good schedule: {held_peak(log)} MB held, over 10,200\n{log}")
        elif not log.index("end   phase one") < log.index("start run mid") < log.index("end   phase two"):
            failures.append(f"good schedule: mid did not start beside the second phase\n{log}")
        elif not log.index("end   run mid") < log.index("start run big") < log.index("start run guess"):
            failures.append(f"good schedule: big did not wait for memory, or did not start before guess\n{log}")
        else:
            print(f"ok    good schedule: 4 runs, at most {held_peak(log)} MB of 10,200 held")

    with tempfile.TemporaryDirectory() as work:
        status, log = schedule(work, ["one=sleep 0.1"], ["big@one", "unknown@one"])
        if status == 0 or "unknown has no measured peak" not in log or "start" in log.replace("signoff schedule", ""):
            failures.append(f"unmeasured run: exit {status}\n{log}")
        else:
            print("ok    unmeasured run: the schedule stops before anything starts")

    with tempfile.TemporaryDirectory() as work:
        status, log = schedule(work, ["one=sleep 0.1", "two=exit 3", "three=sleep 0.1"], ["mid@one", "big@two", "small@three"])
        if (status == 0 or "skip  run big" not in log or "skip  run small" not in log
                or not os.path.exists(os.path.join(work, "ran.mid")) or "phase three did not run" not in log):
            failures.append(f"failed phase: exit {status}\n{log}")
        else:
            print("ok    failed phase: its runs and later phases are skipped, the earlier run ends, exit 1")

    with tempfile.TemporaryDirectory() as work:
        status, log = schedule(work, ["one=sleep 0.1"], ["big@one"], table=TABLE.replace("big,3,5000", "big,3,11000"))
        if status == 0 or "alone needs 11000 MB" not in log:
            failures.append(f"oversized run: exit {status}\n{log}")
        else:
            print("ok    oversized run: refused")

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"signoff schedule selftest: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
