#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# grade_design.py     design description of a speed grade
# ------------------------------------------------------------------------------
"""Writes the design JSON of a speed grade from the description of the
sources that it builds, with each named clock at the grade's period, so that
the bench, the workload's activity, power and drop run at the grade's clock.
Every other key is kept as it is."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="design JSON of the sources")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="a clock port and its period in ns; every clock must be named")
    parser.add_argument("--sdc", action="append", default=[], help="the grade's constraints, in place of the sources'")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    periods = {}
    for entry in args.clock:
        port, _, value = entry.partition("=")
        try:
            periods[port] = float(value)
        except ValueError:
            sys.exit(f"grade_design: FAIL, period of '{entry}' is not a number")

    try:
        with open(args.source) as handle:
            design = json.load(handle)
        clocks = design["clocks"]
        ports = [clock["port"] for clock in clocks]
    except (OSError, KeyError, TypeError, ValueError) as error:
        sys.exit(f"grade_design: FAIL, {args.source}: {error}")

    if sorted(ports) != sorted(periods):
        sys.exit(f"grade_design: FAIL, the sources have clocks {ports}, the grade names {sorted(periods)}")
    for clock in clocks:
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]

    if args.sdc:
        design.setdefault("flow", {})["sdc"] = args.sdc

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("grade_design: " + args.out + " written, "
          + ", ".join(f"{clock['port']} {clock['period_ns']} ns" for clock in clocks))


if __name__ == "__main__":
    main()
