#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# run_steps.py     runs make targets in order and counts the results
# ------------------------------------------------------------------------------
"""Runs each named make target in turn, keeps going after a failure, and
ends with the count of passed and failed steps."""

import subprocess
import sys
import time


def main():
    steps = sys.argv[1:]
    if not steps:
        sys.exit("run_steps: no step given")
    failed = []
    for step in steps:
        start = time.time()
        print(f"==== {step}", flush=True)
        status = subprocess.call(["make", "--no-print-directory", step])
        minutes = (time.time() - start) / 60.0
        verdict = "PASS" if status == 0 else f"FAIL (exit {status})"
        print(f"==== {step}: {verdict}, {minutes:.1f} min", flush=True)
        if status != 0:
            failed.append(step)
    if failed:
        print("failed steps: " + " ".join(failed))
    print(f"{len(steps) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
