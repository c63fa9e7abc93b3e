#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eq_claims.py     what an eqcheck report of release.job claims
# ------------------------------------------------------------------------------
"""Passes an eqcheck report only if the verdict is EQUIVALENT with exit 0,
every register of both netlists is paired with the register of the same
name, and the proof let off nothing beyond the job's own assumptions. The
counts that the report must give come from the netlists. With --differs-at
it passes only a run that found a difference at that output."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--exit", type=int, required=True, help="exit code of the run")
    parser.add_argument("--registers", type=int, help="register bits in each netlist")
    parser.add_argument("--gates", type=int, nargs=2, help="clock gates, golden and candidate")
    parser.add_argument("--boxes", type=int)
    parser.add_argument("--box-pins", type=int)
    parser.add_argument("--outputs", type=int, help="output bits")
    parser.add_argument("--constants", help="NAME=VALUE,.. as the job holds them")
    parser.add_argument("--differs-at", help="passes only a refuted run that differs at this output")
    args = parser.parse_args()

    problems = []
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        sys.exit(f"eq_claims: FAIL, {args.report}: {error}")

    if args.differs_at:
        differences = report.get("comparison", {}).get("differences", [])
        points = sorted({str(difference.get("golden")) for difference in differences})
        at = [point for point in points if re.fullmatch(rf"{re.escape(args.differs_at)}(\[\d+\])?", point)]
        if args.exit != 1 or report.get("verdict") != "NOT-EQUIVALENT" or not at:
            sys.exit(f"eq_claims: FAIL, {args.report}: exit {args.exit}, {report.get('verdict')}, "
                     f"differences at {points or 'nothing'} ({report.get('why', '')})")
        print(f"eq_claims: the designs differ at {args.differs_at} as they must ({report.get('why', '')})")
        return
    for name in ("registers", "gates", "boxes", "box_pins", "outputs", "constants"):
        if getattr(args, name) is None:
            parser.error(f"--{name.replace('_', '-')} is required")

    def expect(what, found, wanted):
        if found != wanted:
            problems.append(f"{what} is {found}, not {wanted}")

    try:
        expect("the exit code", args.exit, 0)
        expect("the verdict", report["verdict"], "EQUIVALENT")
        expect("the report's exit code", report["exit_code"], 0)
        expect("the strictness", report["mode"]["strictness"], "strict")

        # Registers one to one by name; the clock gates stand for enables
        registers = report["registers"]
        expect("registers paired", registers["paired"], args.registers)
        expect("registers without a partner", registers["unpaired"], list(args.gates))
        expect("clock gates opened", report["opened_count"], list(args.gates))
        expect("pairs of unlike names", registers["renamed_count"], 0)
        expect("registers paired with a complement", registers["turned_count"], 0)
        expect("cloned registers", registers["clones"], 0)

        # Compare points
        counted = report["counted"]
        expect("outputs compared", counted["outputs_compared"], args.outputs)
        expect("box pins compared", counted["box_pins_compared"], args.box_pins)
        expect("instances dropped", counted["instances_dropped"], [0, 0])
        expect("sinks let off", counted["sinks_let_off"], 0)
        expect("ports taken for bits", counted["ports_for_bits"], 0)
        comparison = report["comparison"]
        expect("points compared", comparison["compare_points_compared"], comparison["compare_points_comparable"])
        expect("differences", comparison["differences_found"], 0)
        for design in report["designs"]:
            points = design["compare_points"]
            for key in ("open", "broken", "agreed_open", "sink_only_pins_ignored", "pass_through", "cell_mismatch"):
                expect(f"{design['role']} points {key}", points[key], 0)
            for key, value in points["skipped"].items():
                expect(f"{design['role']} points skipped as {key}", value, 0)
            expect(f"{design['role']} one-sided free variables", design["free_variables"]["one_sided"], 0)

        # Assumptions, exactly those of the job
        constants = ", ".join(args.constants.split(","))
        allowed = {
            f"inputs held at constants: {constants}",
            "control_rule: off (glitches on clocks and resets are not looked for)",
            "clock_gates: as_enables (a library clock gate may stand for the enable of its flip-flops)",
            f"boxes, compared at their pins alone: {args.boxes}",
        }
        assumed = set(report["assumes"])
        for extra in sorted(assumed - allowed):
            problems.append(f"the pass assumes more: {extra}")
        for missing in sorted(allowed - assumed):
            problems.append(f"the report lacks: {missing}")
    except (KeyError, TypeError) as error:
        problems.append(f"the report has no {error}")

    if problems:
        for problem in problems:
            print(f"eq_claims: {problem}")
        sys.exit(f"eq_claims: FAIL, {args.report}: {report.get('verdict')} ({report.get('why', '')})")
    print(f"eq_claims: PASS, {args.registers} registers paired by name, {args.outputs} output bits "
          f"and {args.box_pins} pins of {args.boxes} boxes equal")


if __name__ == "__main__":
    main()
