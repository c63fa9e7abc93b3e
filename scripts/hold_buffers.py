#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_buffers.py     hold buffers of a layout by chain and endpoint
# ------------------------------------------------------------------------------
"""Lists the buffers that the hold repair inserted in a final DEF, follows each
chain of them to the pins it ends on, and tables them by mode and endpoint.

    hold_buffers.py --def FINAL.def --lef LEF... [--instances INSTANCES.tsv] [--out FILE]

A chain ending on a scan input (SI) serves the shift mode. One ending on a data
input, an SRAM pin, a clock gate or a port serves the functional mode. A chain
that ends on a gate takes the mode of the register and SRAM pins that the
gate's fanout reaches.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from power_table import (BUFFER, CLOCK_GATE, SEQUENTIAL, CheckError, InputError, Netlist,
                         named_unit, read_def, read_instances, read_lef)

HOLD_NAME = r"^hold\d+$"
CONE_LIMIT = 50000
SPLIT = {"u_datapath"}


# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

class Layout:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.cones = {}

    def master(self, instance):
        return self.netlist.components[instance]

    def is_macro(self, instance):
        return self.masters[self.master(instance)]["class"] == "BLOCK"

    def endpoint(self, instance, pin):
        """Kind, mode and unit of a load pin that is not a hold buffer."""
        if instance == "PIN":
            return "output port", "functional", "top"
        master = self.master(instance)
        unit = named_unit(instance, SPLIT) or "top"
        if SEQUENTIAL.match(master):
            if pin == "SI":
                return "register SI", "shift", unit
            if pin == "SE":
                return "register SE", "both", unit
            return f"register {pin}", "functional", unit
        if CLOCK_GATE.match(master):
            return f"clock gate {pin}", "functional", unit
        if self.is_macro(instance):
            return f"SRAM {pin.split('[')[0]}", "functional", unit
        modes, units = self.cone(instance)
        if not modes:
            return "gate, nothing beyond", "functional", "top"
        mode = modes.pop() if len(modes) == 1 else "both"
        return "gate", mode, units.most_common(1)[0][0] if units else "top"

    def cone(self, start):
        """Modes and units of the register, SRAM and port pins that a gate's
        fanout reaches through other gates."""
        if start in self.cones:
            return set(self.cones[start][0]), self.cones[start][1]
        modes, units = set(), Counter()
        seen = {start}
        stack = [start]
        while stack:
            instance = stack.pop()
            for net in self.netlist.outputs[instance]:
                for load, pin in self.netlist.loads[net]:
                    if load == "PIN":
                        modes.add("functional")
                        units["top"] += 1
                        continue
                    master = self.master(load)
                    if SEQUENTIAL.match(master) or CLOCK_GATE.match(master) or self.is_macro(load):
                        modes.add("shift" if pin == "SI" and SEQUENTIAL.match(master) else "functional")
                        units[named_unit(load, SPLIT) or "top"] += 1
                    elif load not in seen:
                        seen.add(load)
                        stack.append(load)
            if len(seen) > CONE_LIMIT:
                raise CheckError(f"the fanout of {start} passes {CONE_LIMIT} gates, so its mode is not found")
        self.cones[start] = (frozenset(modes), units)
        return set(modes), units

    def start(self, net):
        """What drives the first buffer of a chain."""
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "undriven"
        instance, pin = driver
        if instance == "PIN":
            return "input port"
        master = self.master(instance)
        if SEQUENTIAL.match(master):
            return f"register {pin}"
        if self.is_macro(instance):
            return "SRAM output"
        if BUFFER.match(master):
            return "buffer"
        return "gate"


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

def find_chains(layout, pattern):
    netlist = layout.netlist
    holds = sorted(name for name in netlist.components if pattern.match(name))
    if not holds:
        raise CheckError(f"no instance is named like {pattern.pattern}")
    hold_set = set(holds)
    for name in holds:
        master = layout.master(name)
        if len(netlist.inputs[name]) != 1 or len(netlist.outputs[name]) != 1:
            raise CheckError(f"{name} ({master}) is not a buffer with one input and one output")

    def input_net(name):
        return netlist.inputs[name][0][1]

    chains = []
    placed = set()
    for root in holds:
        driver = netlist.driver.get(input_net(root))
        if driver is not None and driver[0] in hold_set:
            continue
        chain = {"root": root, "buffers": [], "endpoints": [], "depth": 0,
                 "start": layout.start(input_net(root))}
        stack = [(root, 1)]
        while stack:
            name, depth = stack.pop()
            if name in placed:
                raise CheckError(f"{name} is reached twice")
            placed.add(name)
            chain["buffers"].append(name)
            chain["depth"] = max(chain["depth"], depth)
            for load, pin in netlist.loads[netlist.outputs[name][0]]:
                if load in hold_set:
                    stack.append((load, depth + 1))
                else:
                    chain["endpoints"].append(layout.endpoint(load, pin))
        chains.append(chain)
    left = hold_set - placed
    if left:
        raise CheckError(f"{len(left)} hold buffers form a loop and belong to no chain, such as {min(left)}")
    return holds, chains


def direct_loads(layout, holds):
    """Number of hold buffers that drive each kind of pin directly."""
    netlist = layout.netlist
    hold_set = set(holds)
    counts = Counter()
    driven_by_hold = 0
    for name in holds:
        kinds = set()
        for load, pin in netlist.loads[netlist.outputs[name][0]]:
            if load in hold_set:
                kinds.add("another hold buffer")
            elif load == "PIN":
                kinds.add("an output port")
            else:
                master = layout.master(load)
                if SEQUENTIAL.match(master):
                    kinds.add(f"a register {pin}")
                elif layout.is_macro(load):
                    kinds.add("an SRAM pin")
                elif CLOCK_GATE.match(master):
                    kinds.add("a clock gate")
                else:
                    kinds.add("a gate")
        for kind in kinds:
            counts[kind] += 1
        if not netlist.loads[netlist.outputs[name][0]]:
            counts["nothing"] += 1
        driver = netlist.driver.get(netlist.inputs[name][0][1])
        if driver is not None and driver[0] in hold_set:
            driven_by_hold += 1
    return counts, driven_by_hold


def chain_class(chain):
    modes = {mode for _, mode, _ in chain["endpoints"]}
    kinds = sorted({kind for kind, _, _ in chain["endpoints"]})
    if not modes:
        mode = "none"
    elif len(modes) == 1:
        mode = modes.pop()
    else:
        mode = "both"
    return mode, " + ".join(kinds) if kinds else "no load"


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def table(title, rows, lines, power):
    width = max([len(title)] + [len(r[0]) for r in rows]) + 2
    columns = ["chains", "buffers", "area um2"] + (["mW"] if power else [])
    lines.append(f"{title:<{width}}" + "".join(f"{c:>10}" for c in columns))
    for label, chains, buffers, area, watts in rows:
        values = f"{chains:>10}{buffers:>10}{area:>10.2f}" + (f"{watts * 1e3:>10.3f}" if power else "")
        lines.append(f"{label:<{width}}{values}")


def summarise(groups, key, area, power):
    rows = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for chain in groups:
        row = rows[key(chain)]
        row[0] += 1
        row[1] += len(chain["buffers"])
        row[2] += sum(area[b] for b in chain["buffers"])
        row[3] += sum(power.get(b, 0.0) for b in chain["buffers"])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Table the hold buffers of a final layout by chain and endpoint.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="extend", nargs="+", required=True)
    parser.add_argument("--instances", help="power/instances.tsv of a sign-off run of the same layout")
    parser.add_argument("--pattern", default=HOLD_NAME, help="name of the repair's hold buffers")
    parser.add_argument("--out", help="also write the tables to this file")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        components, ports, nets = read_def(args.def_file)
        netlist = Netlist(components, ports, nets, masters)
        layout = Layout(netlist, masters)
        holds, chains = find_chains(layout, re.compile(args.pattern))
        power = {}
        if args.instances:
            rows = read_instances(args.instances)
            for name in holds:
                if name not in rows:
                    raise CheckError(f"{args.instances}: no row for {name}")
                if rows[name][0] != components[name]:
                    raise CheckError(f"{args.instances}: {name} is {rows[name][0]}, the layout has {components[name]}")
                power[name] = sum(rows[name][1:])
    except InputError as error:
        print(f"hold_buffers: ERROR {error}")
        return 2
    except CheckError as error:
        print(f"hold_buffers: FAIL {error}")
        return 1

    area = {}
    for name in holds:
        width, height = masters[components[name]]["size"]
        area[name] = width * height
    with_power = bool(args.instances)
    lines = [f"hold buffers of {args.def_file} (instances named {args.pattern})"]
    if with_power:
        lines.append(f"power from {args.instances}")
    lines.append("")

    classes = summarise(chains, chain_class, area, power)
    order = {"shift": 0, "functional": 1, "both": 2, "none": 3}
    rows = [(f"{mode:<11}{kind}", *values) for (mode, kind), values in
            sorted(classes.items(), key=lambda kv: (order[kv[0][0]], -kv[1][1]))]
    modes = summarise(chains, lambda c: chain_class(c)[0], area, power)
    rows += [(f"{mode:<11}all endpoints", *modes[mode]) for mode in order if mode in modes]
    rows.append(("all", len(chains), len(holds), sum(area.values()), sum(power.values())))
    table("mode       endpoint", rows, lines, with_power)
    lines.append("")

    depths = summarise(chains, lambda c: c["depth"], area, power)
    by_depth = [(f"depth {depth}", *depths[depth]) for depth in sorted(depths)]
    table("chain depth (buffers in series)", by_depth, lines, with_power)
    lines.append("")

    units = summarise(chains, lambda c: Counter(u for _, _, u in c["endpoints"]).most_common(1)[0][0]
                      if c["endpoints"] else "top", area, power)
    table("unit of the endpoints", [(u, *units[u]) for u in sorted(units, key=lambda u: (u == "top", u))],
          lines, with_power)
    lines.append("")

    starts = summarise(chains, lambda c: f"{chain_class(c)[0]:<11}{c['start']}", area, power)
    table("mode       chain driven by",
          [(s, *v) for s, v in sorted(starts.items(), key=lambda kv: (order[kv[0].split()[0]], -kv[1][1]))],
          lines, with_power)
    lines.append("")

    lines.append(f"{'master':<26}{'buffers':>10}{'um2 each':>10}{'area um2':>10}" + (f"{'mW':>10}" if with_power else ""))
    by_master = defaultdict(list)
    for name in holds:
        by_master[components[name]].append(name)
    for master, names in sorted(by_master.items(), key=lambda kv: -len(kv[1])):
        line = f"{master:<26}{len(names):>10}{area[names[0]]:>10.4f}{sum(area[n] for n in names):>10.2f}"
        if with_power:
            line += f"{sum(power[n] for n in names) * 1e3:>10.3f}"
        lines.append(line)
    lines.append("")

    counts, driven_by_hold = direct_loads(layout, holds)
    lines.append(f"{'hold buffers that drive directly':<40}{'buffers':>10}")
    for kind, count in sorted(counts.items(), key=lambda kv: -kv[1]):
        lines.append(f"{kind:<40}{count:>10}")
    lines.append(f"{'hold buffers driven by another one':<40}{driven_by_hold:>10}")
    lines.append(f"{'all hold buffers':<40}{len(holds):>10}")

    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
