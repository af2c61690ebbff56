#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys
import time


def verdict(returncode, lines):
    text = [line.strip() for line in lines if line.strip()]
    for line in text:
        if "BENCH FAIL" in line or line.startswith(("%Error", "ERROR")) or "Assertion failed" in line:
            return line[:120]
    if returncode != 0:
        return f"exit {returncode}"
    # the simulator's own closing lines start with a dash
    own = [line for line in text if not line.startswith("- ")]
    if not own or own[-1] != "BENCH PASS":
        return "last line is not BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser(description="run the testbench once for each plusargs entry of design.json")
    parser.add_argument("--command", required=True, help="simulator command, plusargs follow it")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--run", action="append", help="only the entries that hold this text")
    parser.add_argument("--timeout", type=float, default=600.0)
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        design = json.load(source)
    period = design["clocks"][0]["period_ns"]
    entries = design["bench"]["plusargs"]
    if arguments.run:
        entries = [entry for entry in entries if any(text in entry for text in arguments.run)]
    if not entries:
        sys.exit("no bench run selected")
    os.makedirs(arguments.logs, exist_ok=True)

    failed = 0
    for entry in entries:
        name = ",".join(word.lstrip("+") for word in entry.split())
        words = shlex.split(arguments.command) + entry.split() + [f"+period_ns={period}"]
        log = os.path.join(arguments.logs, name.replace("/", "_") + ".log")
        start = time.monotonic()
        try:
            run = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                 errors="replace", timeout=arguments.timeout)
            output, returncode = run.stdout, run.returncode
        except subprocess.TimeoutExpired as expired:
            output = expired.stdout or ""
            if isinstance(output, bytes):
                output = output.decode(errors="replace")
            returncode = "timeout"
        seconds = time.monotonic() - start
        with open(log, "w") as target:
            target.write(" ".join(words) + "\n" + output)
        lines = output.splitlines()
        problem = verdict(returncode, lines) if returncode != "timeout" else f"timeout after {arguments.timeout:.0f} s"
        figures = " ".join(line.split(None, 1)[1] for line in lines if line.startswith("FIGURE "))
        status = "FAIL" if problem else "PASS"
        failed += bool(problem)
        print(f"{status}  {name:<24} {seconds:6.1f} s  {problem or figures}")
    print(f"{len(entries) - failed} of {len(entries)} bench runs passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
