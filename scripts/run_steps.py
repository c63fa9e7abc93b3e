#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# run_steps.py     runs make targets in order and counts the results
# ------------------------------------------------------------------------------
"""Runs each named make target in turn, keeps going after a failure, and
ends with the count of passed and failed steps. Targets joined by '+' form
one step and run side by side, each with its own log, printed when it ends."""

import subprocess
import sys
import tempfile
import time


def run_group(targets):
    """Runs the targets of a step side by side and returns the failed ones."""
    if len(targets) == 1:
        status = subprocess.call(["make", "--no-print-directory", targets[0]])
        return [] if status == 0 else [f"{targets[0]} (exit {status})"]
    jobs = []
    for target in targets:
        log = tempfile.TemporaryFile(mode="w+")
        jobs.append((target, log, subprocess.Popen(["make", "--no-print-directory", target],
                                                   stdout=log, stderr=subprocess.STDOUT)))
    failed = []
    for target, log, job in jobs:
        status = job.wait()
        log.seek(0)
        print(f"---- {target}", flush=True)
        sys.stdout.write(log.read())
        sys.stdout.flush()
        if status != 0:
            failed.append(f"{target} (exit {status})")
    return failed


def main():
    steps = sys.argv[1:]
    if not steps:
        sys.exit("run_steps: no step given")
    failed = []
    for step in steps:
        start = time.time()
        print(f"==== {step}", flush=True)
        group_failed = run_group(step.split("+"))
        minutes = (time.time() - start) / 60.0
        verdict = "PASS" if not group_failed else "FAIL: " + ", ".join(group_failed)
        print(f"==== {step}: {verdict}, {minutes:.1f} min", flush=True)
        if group_failed:
            failed.append(step)
    if failed:
        print("failed steps: " + " ".join(failed))
    print(f"{len(steps) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
