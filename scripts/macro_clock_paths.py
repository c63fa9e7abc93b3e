#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# macro_clock_paths.py     clock path of every SRAM macro in a gate netlist
# ------------------------------------------------------------------------------
"""Traces the clock pin of every SRAM macro of a flat gate netlist back to a
top-level clock port, cell by cell, and counts the integrated clock gates on
the way. A macro whose path holds more gates than --gates was hung below a
second gate (a register clock gate, say) and is clocked through its enable
too; one whose path holds fewer is not gated at all. The check fails on
either, on a path that does not reach --clock, on a driver cell that is not
a buffer, inverter or clock gate, on a net with no driver or two, and on a
netlist with no macro. It prints one line per macro and a summary."""

import argparse
import re
import sys

MACRO = re.compile(r"^fakeram")
GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB\dx)")
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"}


def fail(message):
    sys.exit(f"macro_clock_paths: FAIL, {message}")


def tokens(text):
    """Verilog tokens: escaped names end at white space."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in re.finditer(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|[().,;{}\[\]:]|\S", text):
        yield match.group(0)


def parse(path):
    """Returns (ports, instances): instances maps a name to (cell, {pin: [nets]})."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    toks = list(tokens(text))
    ports, instances = set(), {}
    i, n = 0, len(toks)
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
    while i < n:
        tok = toks[i]
        if tok in ("input", "output", "inout"):
            i += 1
            while toks[i] != ";":
                if toks[i] not in (",", "[", "]", ":") and not toks[i].isdigit():
                    ports.add(toks[i].lstrip("\\"))
                i += 1
        elif tok in keywords or tok == "endmodule":
            while i < n and toks[i] != ";" and tok != "endmodule":
                i += 1
        elif i + 2 < n and toks[i + 2] == "(" and toks[i] not in keywords:
            cell, name = toks[i], toks[i + 1].lstrip("\\")
            i += 3
            pins = {}
            while toks[i] != ")":
                if toks[i] == ".":
                    pin = toks[i + 1]
                    i += 3  # past ". pin ("
                    nets = []
                    depth = 0
                    while not (toks[i] == ")" and depth == 0):
                        if toks[i] == "{":
                            depth += 1
                        elif toks[i] == "}":
                            depth -= 1
                        elif toks[i] != ",":
                            nets.append(toks[i].lstrip("\\"))
                        i += 1
                    pins[pin] = nets
                i += 1
            instances[name] = (cell, pins)
        i += 1
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--clock", default="clk", help="port the paths must reach")
    parser.add_argument("--clock-pin", default="clk", help="clock pin of the macros")
    parser.add_argument("--gates", type=int, default=1, help="clock gates on every path")
    parser.add_argument("--macros", type=int, help="macros the netlist must hold")
    args = parser.parse_args()

    ports, instances = parse(args.netlist)
    if args.clock not in ports:
        fail(f"{args.netlist} has no port {args.clock}")
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or (MACRO.match(cell) and pin == "rd_out"):
                for net in nets:
                    if net in drivers:
                        fail(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                    drivers[net] = (name, cell, pin)

    macros = sorted(name for name, (cell, _) in instances.items() if MACRO.match(cell))
    if not macros:
        fail(f"{args.netlist} holds no SRAM macro")
    if args.macros is not None and len(macros) != args.macros:
        fail(f"{len(macros)} macros, not {args.macros}")

    bad = 0
    counts = {}
    for macro in macros:
        cell, pins = instances[macro]
        if args.clock_pin not in pins or len(pins[args.clock_pin]) != 1:
            fail(f"macro {macro} has no single net on {args.clock_pin}")
        net = pins[args.clock_pin][0]
        gates, cells = [], 0
        while net != args.clock:
            if net in ports:
                fail(f"macro {macro} is clocked from port {net}, not {args.clock}")
            if net not in drivers:
                fail(f"net {net} on the clock path of {macro} has no driver")
            name, dcell, pin = drivers[net]
            dpins = instances[name][1]
            if GATE.match(dcell):
                gates.append(name)
                source = "CLK"
            elif PASS_THROUGH.match(dcell):
                source = "A"
            else:
                fail(f"cell {name} ({dcell}) drives the clock path of {macro}")
            if source not in dpins or len(dpins[source]) != 1:
                fail(f"cell {name} ({dcell}) has no single net on {source}")
            net = dpins[source][0]
            cells += 1
            if cells > 200:
                fail(f"clock path of {macro} runs through more than 200 cells")
        counts[len(gates)] = counts.get(len(gates), 0) + 1
        verdict = "ok" if len(gates) == args.gates else "WRONG"
        bad += verdict != "ok"
        print(f"{macro}: {cells} cells, {len(gates)} gates: {' > '.join(reversed(gates)) or '-'} {verdict}")
    summary = ", ".join(f"{count} with {gates} gates" for gates, count in sorted(counts.items()))
    if bad:
        fail(f"{bad} of {len(macros)} macros not behind exactly {args.gates} clock gate(s) ({summary})")
    print(f"macro_clock_paths: PASS, {len(macros)} macros, each behind {args.gates} clock gate(s) from {args.clock}")


if __name__ == "__main__":
    main()
