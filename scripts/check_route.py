#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_route.py     routed-layout figures held to zero or the pending list
# ------------------------------------------------------------------------------
"""Fails on router violations, unrouted nets, unconstrained endpoints,
constraints that match nothing, illegal macros or unconnected supplies in the
routed layout, and on negative slack that the pending list does not name."""

import argparse
import sys

# Figures that must be zero, with the pending key that may excuse each
ZERO_FIGURES = {
    "router_drc": "routing",
    "unrouted_nets": None,
    "unconstrained_endpoints": None,
    "unmatched_constraints": None,
    "illegal_macros": None,
    "unconnected_supply": None,
}

# Slack figures in ps and the pending item that may excuse each
SLACK_FIGURES = {
    "setup_wns_func_slow": "slack:setup/func/SS",
    "hold_wns_func_slow": "slack:hold/func/SS",
    "setup_wns_func_fast": "slack:setup/func/FF",
    "hold_wns_func_fast": "slack:hold/func/FF",
    "setup_wns_shift_slow": "slack:setup/shift/SS",
    "hold_wns_shift_slow": "slack:hold/shift/SS",
    "setup_wns_shift_fast": "slack:setup/shift/FF",
    "hold_wns_shift_fast": "slack:hold/shift/FF",
}


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                sys.exit(f"check_route: FAIL, {path}:{number} cannot be read: {line.rstrip()}")
            try:
                figures[words[0]] = float(words[1])
            except ValueError:
                sys.exit(f"check_route: FAIL, {path}:{number} has no number: {line.rstrip()}")
    return figures


def read_pending(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    except FileNotFoundError:
        pass
    return keys


def excused(name, key, pending):
    """A row excuses the item when its key names the item, its check or its
    check with any item. A row for a whole configuration covers nothing, as in
    sign-off."""
    if key is None:
        return False
    check = key.split(":")[0]
    return bool(pending & {f"{name}:{key}", f"{name}:{check}", f"{name}:{check}:*"})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--name", default="lieksa_iqd", help="sign-off configuration that the rows name")
    arguments = parser.parse_args()

    try:
        figures = read_figures(arguments.figures)
    except FileNotFoundError:
        sys.exit(f"check_route: FAIL, no figures file {arguments.figures}")
    pending = read_pending(arguments.pending)

    failures = []
    for name, key in list(ZERO_FIGURES.items()) + list(SLACK_FIGURES.items()):
        if name not in figures:
            failures.append(f"{name} is missing")
            continue
        value = figures[name]
        bad = value < 0 if name in SLACK_FIGURES else value != 0
        if bad and not excused(arguments.name, key, pending):
            failures.append(f"{name} = {value:g}")
        elif bad:
            print(f"check_route: {name} = {value:g}, listed as {arguments.name}:{key}")

    for failure in failures:
        print(f"check_route: FAIL, {failure}")
    if failures:
        return 1
    print("check_route: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
