#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# path_classes.py     class slacks of two layouts side by side
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(\w+)\s+(setup|hold)\s+([+-]\d+\.\d)\s+(\d+)\s+(\S+) -> (\S+)$")
SETTING = re.compile(r"^(corner|constraints|layout|parasitics|clocks|result)\s+(.*)$")


class ReportError(Exception):
    pass


def read_report(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    settings = {}
    rows = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("class "):
            continue
        match = SETTING.match(line)
        if match:
            settings[match.group(1)] = match.group(2)
            continue
        match = ROW.match(line)
        if not match:
            raise ReportError(f"{path}:{number}: cannot parse '{line}'")
        name, check, slack, failing, start, end = match.groups()
        rows[(name, check)] = (float(slack), int(failing), start, end)
    if settings.get("result") != "PASS":
        raise ReportError(f"{path}: no passing result line, the run failed or was cut short")
    if not rows:
        raise ReportError(f"{path}: no class rows")
    return settings, rows


def compare(new_path, base_path, new_name, base_name):
    new_settings, new_rows = read_report(new_path)
    base_settings, base_rows = read_report(base_path)
    if new_settings["corner"] != base_settings["corner"]:
        raise ReportError(f"corners differ: {new_settings['corner']} and {base_settings['corner']}")
    if list(new_rows) != list(base_rows):
        raise ReportError("the two reports hold different classes or checks")

    for name, settings in ((new_name, new_settings), (base_name, base_settings)):
        print(f"{name}: {settings['constraints']}; {settings['parasitics']}; clocks {settings['clocks']}")
    print()
    width = max(10, len(new_name) + 3, len(base_name) + 3)
    print(f"{'class':<20} {'check':<5} {new_name + ' ps':>{width}} {base_name + ' ps':>{width}} {'change':>8}"
          f"  {'failing':>{width}} {'failing':>{width}}  worst endpoint, {new_name}")
    print(f"{'':<20} {'':<5} {'':>{width}} {'':>{width}} {'':>8}  {new_name:>{width}} {base_name:>{width}}")
    for key, (slack, failing, _, end) in new_rows.items():
        base_slack, base_failing, _, _ = base_rows[key]
        print(f"{key[0]:<20} {key[1]:<5} {slack:>+{width}.1f} {base_slack:>+{width}.1f} {slack - base_slack:>+8.1f}"
              f"  {failing:>{width}} {base_failing:>{width}}  {end}")

def main():
    parser = argparse.ArgumentParser(description="Compare two outputs of scripts/path_classes.tcl class by class")
    parser.add_argument("new", help="output of the layout under study (CLASS_OUT)")
    parser.add_argument("base", help="output of the reference layout")
    parser.add_argument("--names", nargs=2, default=["grade", "1.1"], metavar=("NEW", "BASE"),
                        help="column names of the two layouts")
    args = parser.parse_args()
    try:
        compare(args.new, args.base, *args.names)
    except ReportError as error:
        print(f"path_classes: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
