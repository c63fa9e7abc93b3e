#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_cone.py     register fan-in cones of a synthesized netlist
# ------------------------------------------------------------------------------
"""Writes the fan-in cone of a register's D input, back to register outputs
and input ports, for the ECO stage."""

import argparse
import re
import sys
from pathlib import Path

SEQUENTIAL_GROUPS = ("ff", "ff_bank", "latch", "latch_bank", "statetable")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def read_liberty(paths):
    """Pins by direction, output functions and the sequential flag of each cell."""
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as file:
            for line in file:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "functions": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*(\w+)\s*\(', line)
                if match and match.group(1) in SEQUENTIAL_GROUPS:
                    cell["sequential"] = True
                if re.match(r'\s*clock_gating_integrated_cell\s*:', line):
                    cell["sequential"] = True
                match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*bus\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    # Bus pins belong to macros, which end a cone anyway
                    cell["sequential"] = True
                    pin = None
                    continue
                if pin is None:
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match:
                    cell["pins"][pin] = match.group(1)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match:
                    cell["functions"][pin] = match.group(1).replace(" ", "")
    return cells


def polarity_of(cell):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if cell["sequential"] or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["functions"].get(outputs[0], "").strip("()")
    if function == inputs[0]:
        return 0
    if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
        return 1
    return None


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def read_netlist(path):
    """Input ports and the instances of a flat netlist, as master and pin to net."""
    text = Path(path).read_text()
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit(f"eco_cone: {path} holds assign statements, which this reader does not follow")
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", text, re.M):
        high, low, name = match.groups()
        if high is None:
            inputs.add(name)
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                inputs.add(f"{name}[{bit}]")
    instances = {}
    for match in re.finditer(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            pins[pin] = net.strip().lstrip("\\").strip()
        instances[name.lstrip("\\")] = (master, pins)
    return inputs, instances


# ------------------------------------------------------------------------------
# Cone
# ------------------------------------------------------------------------------

def find_register(instances, name):
    found = [inst for inst in instances if inst == name or inst.startswith(name + "$")]
    if len(found) != 1:
        sys.exit(f"eco_cone: register {name} matches {len(found)} instances")
    return found[0]


# Lines of the cone file, names without Verilog escapes:
#   target INSTANCE PIN NET             the register input and its net
#   register NET INSTANCE PIN           a cone input driven by a register or macro
#   port NET PORT                       a cone input driven by an input port
#   copy NET LEAF POLARITY              a net that only buffers (0) or inverts (1) LEAF
#   cell INSTANCE MASTER PIN NET ...    a cone cell, after the cells that drive it
def write_cone(out, register, inputs, instances, cells):
    drivers = {}
    for inst, (master, pins) in instances.items():
        if master not in cells:
            sys.exit(f"eco_cone: no Liberty view for {master} ({inst})")
        for pin, net in pins.items():
            if cells[master]["pins"].get(pin) == "output":
                drivers[net] = (inst, pin)

    master, pins = instances[register]
    if "D" not in pins:
        sys.exit(f"eco_cone: {register} has no D pin")
    out.write(f"target {register} D {pins['D']}\n")

    # Depth-first from D, each cell written after the cells that drive it
    done = set()
    open_nets = set()
    forms = {}
    stack = [(pins["D"], False)]
    while stack:
        net, expanded = stack.pop()
        if net in done:
            continue
        if net in open_nets and not expanded:
            sys.exit(f"eco_cone: the cone of {register} loops through net {net}")
        if net not in drivers:
            if net not in inputs:
                sys.exit(f"eco_cone: net {net} in the cone has no driver")
            out.write(f"port {net} {net}\n")
            forms[net] = (net, 0)
            done.add(net)
            continue
        inst, pin = drivers[net]
        master, pins = instances[inst]
        cell = cells[master]
        if cell["sequential"]:
            out.write(f"register {net} {inst} {pin}\n")
            forms[net] = (net, 0)
            done.add(net)
            continue
        outputs = [p for p in pins if cell["pins"].get(p) == "output"]
        if len(outputs) != 1:
            sys.exit(f"eco_cone: {inst} ({master}) has {len(outputs)} outputs")
        input_nets = [n for p, n in pins.items() if cell["pins"].get(p) == "input"]
        if not expanded:
            open_nets.add(net)
            stack.append((net, True))
            stack.extend((n, False) for n in input_nets if n not in done)
            continue
        polarity = polarity_of(cell)
        if polarity is not None and input_nets[0] in forms:
            leaf, leaf_polarity = forms[input_nets[0]]
            forms[net] = (leaf, leaf_polarity ^ polarity)
            out.write(f"copy {net} {leaf} {leaf_polarity ^ polarity}\n")
        fields = " ".join(f"{p} {n}" for p, n in sorted(pins.items()))
        out.write(f"cell {inst} {master} {fields}\n")
        done.add(net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--register", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    inputs, instances = read_netlist(args.netlist)
    with open(args.out, "w") as out:
        out.write(f"# fan-in cones in {args.netlist}\n")
        for name in args.register:
            write_cone(out, find_register(instances, name), inputs, instances, cells)


if __name__ == "__main__":
    main()
