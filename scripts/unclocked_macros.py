#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# unclocked_macros.py     RTL copy with the macros' clock pins cut
# ------------------------------------------------------------------------------
"""Copies the RTL of a design description into a folder and connects every
SRAM macro instance, pin for pin, to a black box of the same pins less the
clock. The clock pins of the macros are then no compare points of an
equivalence proof, and every other pin still is. The macro clock enables are
proved apart by scripts/macro_clock_enables.py."""

import argparse
import json
import os
import re
import sys

PORT = re.compile(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(\[[^\]]*\])?\s*(\w+)")
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def fail(message):
    sys.exit(f"unclocked_macros: FAIL, {message}")


def model_ports(path, macro, clock_pin):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    header = re.search(rf"\bmodule\s+{macro}\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"{path} holds no ANSI header of {macro}")
    ports = PORT.findall(header.group(1))
    names = [name for _, _, name in ports]
    if clock_pin not in names:
        fail(f"{macro} has no pin {clock_pin}")
    # Every state change of the model must wait for an edge of this one pin.
    edges = set(re.findall(r"@\s*\(\s*(?:posedge|negedge)\s+(\w+)", text))
    if edges != {clock_pin}:
        fail(f"{macro} is clocked by {sorted(edges)}, not by {clock_pin} alone")
    return [port for port in ports if port[2] != clock_pin]


def box_module(macro, ports):
    lines = ["(* blackbox *)", f"module {macro}_unclocked ("]
    body = []
    for direction, width, name in ports:
        body.append(f"  {direction} logic {width + ' ' if width else ''}{name}")
    lines.append(",\n".join(body))
    lines.append(");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def cut_instances(text, macro, clock_pin, pins, where):
    count = 0

    def rewrite(match):
        nonlocal count
        name, body = match.group(1), match.group(2)
        connections = CONNECTION.findall(body)
        rest = CONNECTION.sub("", body).replace(",", "").strip()
        if rest:
            fail(f"{where}: instance {name} of {macro} holds '{rest}', which is no named connection")
        named = [pin for pin, _ in connections]
        if sorted(named) != sorted(pins + [clock_pin]):
            fail(f"{where}: instance {name} connects {sorted(named)}, not every pin of {macro}")
        kept = [f"    .{pin} ({expression.strip()})" for pin, expression in connections if pin != clock_pin]
        count += 1
        return f"{macro}_unclocked {name} (\n" + ",\n".join(kept) + "\n  );"

    text = re.sub(rf"\b{macro}\s+(\w+)\s*\((.*?)\);", rewrite, text, flags=re.S)
    return text, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design JSON, paths from the project's root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-pin", default="clk")
    args = parser.parse_args()

    try:
        design = json.load(open(args.design))
        files = design["files"]
        macros = design["macros"]
        bench = design["bench"]["files"]
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f"{args.design}: {error}")
    if not macros:
        fail(f"{args.design} names no macros")

    # Box of each macro
    boxes = {}
    for macro in macros:
        models = [path for path in bench if os.path.basename(path) == f"{macro}.sv"]
        if len(models) != 1:
            fail(f"the bench holds {len(models)} models of {macro}")
        boxes[macro] = model_ports(models[0], macro, args.clock_pin)

    # Copy with the instances cut
    os.makedirs(os.path.join(args.out, "rtl"), exist_ok=True)
    box_file = os.path.join(args.out, "rtl", "macro_boxes.sv")
    with open(box_file, "w") as handle:
        handle.write("// macro boxes without clock pins\n\n")
        for macro in macros:
            handle.write(box_module(macro, boxes[macro]) + "\n")

    copied = [box_file]
    counts = {macro: 0 for macro in macros}
    for path in files:
        text = open(path).read()
        for macro in macros:
            text, count = cut_instances(text, macro, args.clock_pin, [name for _, _, name in boxes[macro]], path)
            counts[macro] += count
        target = os.path.join(args.out, "rtl", os.path.basename(path))
        if target in copied:
            fail(f"two RTL files are named {os.path.basename(path)}")
        with open(target, "w") as handle:
            handle.write(text)
        copied.append(target)

    for macro, count in counts.items():
        if count == 0:
            fail(f"no instance of {macro} is found in the RTL")
    with open(os.path.join(args.out, "files.txt"), "w") as handle:
        handle.write("\n".join(copied) + "\n")
    summary = ", ".join(f"{count} of {macro}" for macro, count in counts.items())
    print(f"unclocked_macros: {args.out}, instances cut: {summary}")


if __name__ == "__main__":
    main()
