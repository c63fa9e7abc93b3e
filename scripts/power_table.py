#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_table.py     sign-off power by unit and kind of cell
# ------------------------------------------------------------------------------
"""Tables a sign-off power report (power/instances.tsv) by unit and by kind of
cell, and checks that it adds up to the run's power_mw.

    power_table.py INSTANCES.tsv --def FINAL.def --lef LEF... --liberty SRAM.lib...
                   [--compare OTHER.tsv --compare-def OTHER.def] [--out FILE]

The report holds one internal figure per SRAM. The clock pin's share of it is
the Liberty energy of clk times the toggle rate that the run annotated on that
pin (activity/activity.tcl beside the report). The rest of the internal power
and the output switching are listed as the SRAM's other power. Unnamed cells
take the unit that most of their fanout ends in, or top where no unit holds
half of it.

A report that is cut short fails with exit code 2, as this one does:

    python3 scripts/power_table.py tests/cases/power_instances_bad.tsv \
        --def build/eco1/final/lieksa_iqd.def --lef build/kit/asap7/lef/*.lef \
        --liberty build/kit/asap7/lib/fakeram*.lib
"""

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.05
SPLIT_TOLERANCE = 0.002

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_PINS = {"CLK", "clk"}

# Cells that the layout's repair steps insert, by instance name
REPAIR_NAMES = [
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("rebuffers", re.compile(r"^rebuffer\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("other data buffers", re.compile(r"^(load_slew|wire|split|max_length)\d+$")),
]

KINDS = [
    "SRAM clock pin", "SRAM other", "SRAM leakage",
    "registers", "clock-tree buffers", "clock gates", "logic",
    "rebuffers", "hold buffers", "port buffers", "other data buffers",
    "physical cells",
]
UNIT_GROUPS = {
    "SRAM clock pin": "SRAM", "SRAM other": "SRAM", "SRAM leakage": "SRAM",
    "registers": "registers", "clock-tree buffers": "clock", "clock gates": "clock",
    "logic": "logic", "rebuffers": "buffers", "hold buffers": "buffers",
    "port buffers": "buffers", "other data buffers": "buffers",
}
GROUP_ORDER = ["SRAM", "registers", "clock", "logic", "buffers"]
DETAILED = ("clock-tree buffers", "logic", "other data buffers")


class InputError(Exception):
    pass


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Power report
# ------------------------------------------------------------------------------

def read_instances(path):
    try:
        lines = open(path, encoding="utf-8").read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise InputError(f"{path}: the last line has no line end, the report is cut short")
    if not lines or tuple(lines[0].split("\t")) != COLUMNS:
        raise InputError(f"{path}:1: header is not {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise InputError(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
        try:
            values = [float(v) for v in fields[2:]]
        except ValueError:
            raise InputError(f"{path}:{number}: a power field is not a number")
        if not all(math.isfinite(v) and v >= 0.0 for v in values):
            raise InputError(f"{path}:{number}: a power field is negative or not finite")
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * total:
            raise InputError(f"{path}:{number}: total_w is not the sum of its parts")
        if fields[0] in rows:
            raise InputError(f"{path}:{number}: instance {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise InputError(f"{path}: no instance rows")
    return rows


def read_figures(path):
    try:
        figures = json.load(open(path)).get("figures", {})
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    if "power_mw" not in figures:
        raise InputError(f"{path}: no figure power_mw")
    return figures


def read_activity(path, prefixes):
    """Toggle rate (1/s) of every pin of the given instances."""
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    rates = {}
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise InputError(f"{path}:{number}: cannot parse an activity line")
            pin = unescape(match.group(1))
            instance = pin.rsplit(".", 1)[0]
            if instance in prefixes:
                rates[pin] = float(match.group(2))
    return rates


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path, encoding="latin-1").readlines()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        macro = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = masters[words[1]] = {"class": "CORE", "size": (0.0, 0.0), "pins": {}}
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters


def read_def(path):
    """Components {name: master}, ports {name: direction} and the connections
    of each net, with its USE."""
    components, ports, nets = {}, {}, {}
    counts = {}
    section = None
    net = port = None
    in_connections = False
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    try:
        handle = open(path, encoding="latin-1")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            text = line.strip()
            if section is None:
                words = text.split()
                if len(words) >= 2 and words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    counts[section] = int(words[1])
                continue
            if text == f"END {section}":
                section = None
                continue
            if section == "COMPONENTS":
                if text.startswith("- "):
                    words = text.split()
                    components[unescape(words[1])] = words[2]
            elif section == "PINS":
                if text.startswith("- "):
                    port = unescape(text.split()[1])
                    ports[port] = None
                match = re.search(r"\+ DIRECTION (\w+)", text)
                if match and port is not None:
                    ports[port] = match.group(1)
            elif section == "NETS":
                if text.startswith("- "):
                    name, _, text = text[2:].strip().partition(" ")
                    net = nets[unescape(name)] = {"pins": [], "use": "SIGNAL"}
                    in_connections = True
                if net is None:
                    continue
                if in_connections:
                    head, plus, _ = text.partition("+")
                    net["pins"].extend((unescape(a), unescape(b)) for a, b in connection.findall(head))
                    if plus or text.endswith(";"):
                        in_connections = False
                if "+ USE " in text:
                    net["use"] = text.split("+ USE ", 1)[1].split()[0]
    for section, found in (("COMPONENTS", components), ("PINS", ports), ("NETS", nets)):
        if section not in counts:
            raise InputError(f"{path}: no {section} section")
        if counts[section] != len(found):
            raise InputError(f"{path}: {section} declares {counts[section]} but holds {len(found)}")
    return components, ports, nets


class Netlist:
    """Drivers and loads of every net, with pin directions from the LEF."""

    def __init__(self, components, ports, nets, masters):
        self.components = components
        self.nets = nets
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for name, net in nets.items():
            for instance, pin in net["pins"]:
                if instance == "PIN":
                    direction = ports.get(pin)
                    if direction is None:
                        raise InputError(f"net {name}: port {pin} has no direction")
                    if direction == "INPUT":
                        self.driver[name] = ("PIN", pin)
                    else:
                        self.loads[name].append(("PIN", pin))
                    continue
                master = components.get(instance)
                if master is None:
                    raise InputError(f"net {name}: instance {instance} is not a component")
                if master not in masters:
                    raise InputError(f"no LEF macro for {master}")
                direction = masters[master]["pins"].get(pin)
                if direction is None:
                    raise InputError(f"net {name}: {master} has no pin {pin} in the LEF")
                if direction == "OUTPUT":
                    if name in self.driver:
                        raise InputError(f"net {name} has two drivers")
                    self.driver[name] = (instance, pin)
                    self.outputs[instance].append(name)
                else:
                    self.loads[name].append((instance, pin))
                    self.inputs[instance].append((pin, name))


# ------------------------------------------------------------------------------
# SRAM Liberty
# ------------------------------------------------------------------------------

def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "library", "name": "", "attributes": {}, "lists": defaultdict(list), "groups": []}
    stack = [root]
    item = re.compile(r'(\w+)\s*\(([^)]*)\)\s*(\{|;)?|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\})')
    for match in item.finditer(text):
        if match.group(6):
            if len(stack) == 1:
                raise InputError("unbalanced '}' in Liberty")
            stack.pop()
        elif match.group(1):
            if match.group(3) == "{":
                group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'),
                         "attributes": {}, "lists": defaultdict(list), "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
            else:
                stack[-1]["lists"][match.group(1)].append(match.group(2))
        else:
            stack[-1]["attributes"][match.group(4)] = match.group(5).strip('"')
    return root


def flat_energy(group, where):
    """Mean of the rise and fall energy of an internal_power group, which must
    not depend on slew or load."""
    values = []
    for table in group["groups"]:
        if table["kind"] not in ("rise_power", "fall_power"):
            continue
        numbers = [float(v) for entry in table["lists"].get("values", [])
                   for v in entry.replace('"', " ").replace(",", " ").split()]
        if not numbers:
            raise InputError(f"{where}: {table['kind']} without values")
        if max(numbers) - min(numbers) > 1e-9:
            raise InputError(f"{where}: {table['kind']} depends on slew or load, which this table does not model")
        values.append(numbers[0])
    if not values:
        raise InputError(f"{where}: internal_power without rise_power or fall_power")
    return sum(values) / len(values)


def pin_energy(group, where):
    """Energy per toggle: complementary 'when' groups average, others add."""
    conditional, plain = [], []
    for power in group["groups"]:
        if power["kind"] == "internal_power":
            energy = flat_energy(power, where)
            (conditional if "when" in power["attributes"] else plain).append(energy)
    total = sum(plain)
    if conditional:
        total += sum(conditional) / len(conditional)
    return total


def read_sram_liberty(paths, wanted):
    """For each SRAM master: clock pin, energy (J per toggle) of each input
    pin that carries its own internal_power, and of each bus."""
    views = {}
    for path in paths:
        try:
            library = parse_liberty(open(path, encoding="latin-1").read())
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        libraries = [g for g in library["groups"] if g["kind"] == "library"]
        if not libraries:
            raise InputError(f"{path}: no library group")
        for lib in libraries:
            load_unit = lib["lists"].get("capacitive_load_unit", ["1,pf"])[0].replace(" ", "").split(",")
            farads = float(load_unit[0]) * {"pf": 1e-12, "ff": 1e-15}[load_unit[1].lower()]
            volts = {"1V": 1.0, "1mV": 1e-3}[lib["attributes"].get("voltage_unit", "1V")]
            joule = farads * volts * volts
            widths = {g["name"]: int(g["attributes"]["bit_width"]) for g in lib["groups"]
                      if g["kind"] == "type" and "bit_width" in g["attributes"]}
            for cell in lib["groups"]:
                if cell["kind"] != "cell" or cell["name"] not in wanted:
                    continue
                view = {"clock": None, "pins": {}, "buses": {}, "path": path}
                for group in cell["groups"]:
                    where = f"{path}: {cell['name']} {group['name']}"
                    if group["kind"] == "pin" and group["attributes"].get("direction") == "input":
                        energy = pin_energy(group, where) * joule
                        if group["attributes"].get("clock") == "true":
                            view["clock"] = group["name"]
                        if energy > 0.0:
                            view["pins"][group["name"]] = energy
                    elif group["kind"] == "bus" and group["attributes"].get("direction") == "input":
                        energy = pin_energy(group, where) * joule
                        width = widths.get(group["attributes"].get("bus_type"))
                        if width is None:
                            raise InputError(f"{where}: bus type without bit_width")
                        if energy > 0.0:
                            view["buses"][group["name"]] = energy
                if view["clock"] is None or view["clock"] not in view["pins"]:
                    raise InputError(f"{path}: {cell['name']} has no clock pin with internal power")
                views[cell["name"]] = view
    missing = sorted(set(wanted) - set(views))
    if missing:
        raise InputError(f"no Liberty view for SRAM {', '.join(missing)}")
    return views


def split_srams(rows, srams, views, rates):
    """Clock-pin share of each SRAM's internal power, and which Liberty model
    the run's figure matches."""
    shares = {}
    models = Counter()
    worst = 0.0
    bus_watts = 0.0
    for instance, master in srams.items():
        view = views[master]
        _, internal, _, _ = rows[instance]

        def rate(pin):
            key = f"{instance}.{pin}"
            if key not in rates:
                raise CheckError(f"no activity for {key}, so its clock power cannot be split off")
            return rates[key]

        clock = view["pins"][view["clock"]] * rate(view["clock"])
        pins_model = sum(energy * rate(pin) for pin, energy in view["pins"].items())
        bus_model = 0.0
        for bus, energy in view["buses"].items():
            members = [v for k, v in rates.items() if k.startswith(f"{instance}.{bus}[")]
            if not members:
                raise CheckError(f"no activity for the bits of {instance}.{bus}")
            bus_model += energy * sum(members)
        for model, value in (("pins", pins_model), ("pins and buses", pins_model + bus_model)):
            if abs(internal - value) <= SPLIT_TOLERANCE * max(internal, value, 1e-12):
                break
        else:
            raise CheckError(f"{instance}: internal {internal * 1e3:.4f} mW matches neither the Liberty pin "
                             f"energies ({pins_model * 1e3:.4f} mW) nor those with the buses "
                             f"({(pins_model + bus_model) * 1e3:.4f} mW)")
        models[model] += 1
        if model == "pins":
            bus_watts += bus_model
        worst = max(worst, abs(internal - value))
        if clock > internal * (1 + SPLIT_TOLERANCE):
            raise CheckError(f"{instance}: clock pin {clock * 1e3:.4f} mW exceeds its internal power")
        shares[instance] = min(clock, internal)
    return shares, models, worst, bus_watts


# ------------------------------------------------------------------------------
# Kinds and units
# ------------------------------------------------------------------------------

def clock_nets(netlist, masters):
    """Nets marked USE CLOCK, and nets that reach a clock pin through buffers,
    inverters and clock gates."""
    marked = {name for name, net in netlist.nets.items() if net["use"] == "CLOCK"}
    traced = set()
    stack = []
    for instance, master in netlist.components.items():
        if SEQUENTIAL.match(master) or CLOCK_GATE.match(master) or masters[master]["class"] == "BLOCK":
            stack.extend(net for pin, net in netlist.inputs[instance] if pin in CLOCK_PINS)
    while stack:
        net = stack.pop()
        if net in traced:
            continue
        traced.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "PIN":
            continue
        master = netlist.components[driver[0]]
        if BUFFER.match(master) or INVERTER.match(master):
            stack.extend(n for _, n in netlist.inputs[driver[0]])
        elif CLOCK_GATE.match(master):
            stack.extend(n for pin, n in netlist.inputs[driver[0]] if pin in CLOCK_PINS)
    return marked | traced


def kind_of(instance, master, masters, netlist, clocks):
    if masters[master]["class"] == "BLOCK":
        return "SRAM"
    if PHYSICAL.match(master):
        return "physical cells"
    if SEQUENTIAL.match(master):
        return "registers"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if (BUFFER.match(master) or INVERTER.match(master)) and \
            any(net in clocks for net in netlist.outputs[instance]):
        return "clock-tree buffers"
    for kind, pattern in REPAIR_NAMES:
        if pattern.match(instance):
            return kind
    if BUFFER.match(master):
        return "other data buffers"
    return "logic"


def named_unit(instance, split):
    parts = instance.split(".")
    if len(parts) == 1:
        return None
    if parts[0] in split and len(parts) > 2 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def assign_units(netlist, kinds, split):
    """Unit of every non-physical cell: its own prefix, else where most of its
    fanout ends (by load pins, through other unnamed cells)."""
    fixed = {}
    for instance, kind in kinds.items():
        if kind == "physical cells":
            continue
        unit = named_unit(instance, split)
        if unit is None and kind in ("registers", "SRAM"):
            unit = "top"
        fixed[instance] = unit
    shares = {}

    def load_units(instance):
        for net in netlist.outputs[instance]:
            for load, _ in netlist.loads[net]:
                yield load

    for start in fixed:
        if fixed[start] is not None or start in shares:
            continue
        stack = [(start, iter(list(load_units(start))))]
        visiting = {start}
        totals = {start: Counter()}
        while stack:
            instance, loads = stack[-1]
            advanced = False
            for load in loads:
                if load == "PIN":
                    totals[instance]["top"] += 1.0
                elif fixed.get(load) is not None:
                    totals[instance][fixed[load]] += 1.0
                elif load in shares:
                    totals[instance].update(shares[load])
                elif load not in visiting and load in fixed:
                    visiting.add(load)
                    totals[load] = Counter()
                    stack.append((load, iter(list(load_units(load)))))
                    advanced = True
                    break
            if advanced:
                continue
            stack.pop()
            visiting.discard(instance)
            weight = sum(totals[instance].values())
            shares[instance] = Counter({u: v / weight for u, v in totals[instance].items()}) if weight else Counter()
            del totals[instance]
            if stack:
                totals[stack[-1][0]].update(shares[instance])

    # Cells whose fanout reaches nothing take the unit of their drivers
    for _ in range(10):
        changed = False
        for instance, share in shares.items():
            if share:
                continue
            votes = Counter()
            for _, net in netlist.inputs[instance]:
                driver = netlist.driver.get(net)
                if driver is None or driver[0] == "PIN":
                    continue
                if fixed.get(driver[0]) is not None:
                    votes[fixed[driver[0]]] += 1.0
                elif shares.get(driver[0]):
                    votes.update(shares[driver[0]])
            if votes:
                weight = sum(votes.values())
                shares[instance] = Counter({u: v / weight for u, v in votes.items()})
                changed = True
        if not changed:
            break

    units = {}
    for instance, unit in fixed.items():
        if unit is None:
            share = shares.get(instance)
            best = share.most_common(1)[0] if share else ("top", 0.0)
            unit = best[0] if best[1] >= 0.5 else "top"
        units[instance] = unit
    return units


def detail_group(kind, instance, master):
    """Sub-rows: logic by function, buffers by the name their step gave them."""
    if kind == "logic":
        return "inverters" if INVERTER.match(master) else "other gates"
    match = re.match(r"([A-Za-z_]*?)_*(\d|$)", instance)
    return f"{match.group(1)}*" if match and match.group(1) else "synthesis names"


# ------------------------------------------------------------------------------
# Analysis of one run
# ------------------------------------------------------------------------------

def analyse(tsv, def_path, lefs, liberties, activity, report, macro_mw, split):
    rows = read_instances(tsv)
    masters = read_lef(lefs)
    components, ports, nets = read_def(def_path)
    missing = [name for name in components if name not in rows]
    extra = [name for name in rows if name not in components]
    if missing:
        raise CheckError(f"{tsv}: {len(missing)} instances of the layout are not in the report, such as {missing[0]}")
    if extra:
        raise CheckError(f"{tsv}: {len(extra)} rows name no instance of the layout, such as {extra[0]}")
    for name, (cell, _, _, _) in rows.items():
        if components[name] != cell:
            raise CheckError(f"{tsv}: {name} is {cell} in the report and {components[name]} in the layout")
    for master in set(components.values()):
        if master not in masters:
            raise InputError(f"no LEF macro for {master}")
    netlist = Netlist(components, ports, nets, masters)

    clocks = clock_nets(netlist, masters)
    kinds = {name: kind_of(name, master, masters, netlist, clocks) for name, master in components.items()}
    srams = {name: components[name] for name, kind in kinds.items() if kind == "SRAM"}
    views = read_sram_liberty(liberties, set(srams.values()))
    rates = read_activity(activity, set(srams))
    clock_shares, models, worst, bus_watts = split_srams(rows, srams, views, rates)
    units = assign_units(netlist, kinds, split)

    # Power of each kind, in W: internal, switching, leakage
    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    unit_cells = Counter()
    unit_registers = Counter()
    details = {kind: defaultdict(lambda: [0, 0.0]) for kind in DETAILED}
    sram_rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage) in rows.items():
        kind = kinds[name]
        unit = units.get(name)
        if kind == "SRAM":
            clock = clock_shares[name]
            parts = [("SRAM clock pin", clock, 0.0, 0.0),
                     ("SRAM other", internal - clock, switching, 0.0),
                     ("SRAM leakage", 0.0, 0.0, leakage)]
            entry = sram_rows[(unit, cell)]
            entry[0] += 1
            entry[1] += clock
            entry[2] += internal - clock + switching
            entry[3] += leakage
        else:
            parts = [(kind, internal, switching, leakage)]
        for part, i, s, l in parts:
            row = by_kind[part]
            row[0] += 1
            row[1] += i
            row[2] += s
            row[3] += l
            if unit is not None:
                by_unit[unit][UNIT_GROUPS[part]] += i + s + l
        if unit is not None:
            unit_cells[unit] += 1
            if kind == "registers":
                unit_registers[unit] += 1
        if kind in DETAILED:
            group = details[kind][detail_group(kind, name, cell)]
            group[0] += 1
            group[1] += internal + switching + leakage

    netlist_w = sum(i + s + l for _, i, s, l in rows.values())
    allowance_mw = macro_mw * len(srams)
    total_mw = netlist_w * 1e3 + allowance_mw
    figures = read_figures(report)
    return {
        "tsv": tsv, "def": def_path, "activity": activity, "report": report,
        "instances": len(rows), "by_kind": by_kind, "by_unit": by_unit,
        "unit_cells": unit_cells, "unit_registers": unit_registers, "details": details,
        "srams": sram_rows, "sram_count": len(srams), "views": views,
        "models": models, "worst": worst, "bus_watts": bus_watts,
        "netlist_mw": netlist_w * 1e3, "allowance_mw": allowance_mw, "macro_mw": macro_mw,
        "total_mw": total_mw, "reported_mw": float(figures["power_mw"]), "figures": figures,
        "columns": [sum(r[i] for r in rows.values()) * 1e3 for i in (1, 2, 3)],
    }


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def unit_order(units):
    return sorted(units, key=lambda u: (u == "top", u))


def kind_table(run, lines):
    lines.append(f"{'kind':<28}{'cells':>8}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}")
    lines.append(f"{'':<28}{'':>8}{'mW':>10}{'mW':>10}{'mW':>10}{'mW':>10}")
    for kind in KINDS:
        count, i, s, l = run["by_kind"].get(kind, [0, 0.0, 0.0, 0.0])
        lines.append(f"{kind:<28}{count:>8}{i * 1e3:>10.3f}{s * 1e3:>10.3f}{l * 1e3:>10.3f}{(i + s + l) * 1e3:>10.3f}")
        if kind in DETAILED:
            for group, (n, w) in sorted(run["details"][kind].items(), key=lambda kv: -kv[1][1]):
                lines.append(f"  {group:<26}{n:>8}{'':>30}{w * 1e3:>10.3f}")
    i, s, l = run["columns"]
    lines.append(f"{'netlist':<28}{run['instances']:>8}{i:>10.3f}{s:>10.3f}{l:>10.3f}{run['netlist_mw']:>10.3f}")


def unit_table(run, lines):
    header = "".join(f"{g:>10}" for g in GROUP_ORDER)
    lines.append(f"{'unit':<28}{'cells':>8}{'registers':>10}{header}{'total':>10}")
    lines.append(f"{'':<28}{'':>8}{'':>10}" + "".join(f"{'mW':>10}" for _ in GROUP_ORDER) + f"{'mW':>10}")
    for unit in unit_order(run["by_unit"]):
        groups = run["by_unit"][unit]
        values = "".join(f"{groups.get(g, 0.0) * 1e3:>10.3f}" for g in GROUP_ORDER)
        lines.append(f"{unit:<28}{run['unit_cells'][unit]:>8}{run['unit_registers'][unit]:>10}{values}"
                     f"{sum(groups.values()) * 1e3:>10.3f}")


def sram_table(run, lines):
    lines.append(f"{'unit':<28}{'master':<18}{'count':>6}{'clock pin':>10}{'other':>10}{'leakage':>10}"
                 f"{'total':>10}{'each':>10}")
    lines.append(f"{'':<28}{'':<18}{'':>6}" + "".join(f"{'mW':>10}" for _ in range(5)))
    for (unit, master), (count, clock, other, leakage) in sorted(run["srams"].items()):
        total = clock + other + leakage
        lines.append(f"{unit:<28}{master:<18}{count:>6}{clock * 1e3:>10.3f}{other * 1e3:>10.3f}"
                     f"{leakage * 1e3:>10.3f}{total * 1e3:>10.3f}{total / count * 1e3:>10.3f}")


def split_note(run, lines):
    for master, view in sorted(run["views"].items()):
        pins = ", ".join(f"{p} {e * 1e12:.3f} pJ" for p, e in sorted(view["pins"].items()))
        buses = ", ".join(f"{b} {e * 1e12:.3f} pJ" for b, e in sorted(view["buses"].items())) or "none"
        lines.append(f"{master}: clock pin {view['clock']}; pin energies {pins}; bus energies {buses}")
    total = sum(run["models"].values())
    for model, count in sorted(run["models"].items()):
        what = "pin" if model == "pins" else "pin and bus"
        lines.append(f"{count} of {total} SRAMs: internal power equals the {what} energies times the annotated "
                     f"toggle rates, within {run['worst'] * 1e6:.3f} uW")
    if run["models"].get("pins"):
        lines.append(f"bus energies that the run's figure leaves out: {run['bus_watts'] * 1e3:.3f} mW at this activity")


def check_total(run, lines):
    kinds = run["by_kind"]

    def mw(*names):
        return sum(sum(kinds.get(n, [0, 0.0, 0.0, 0.0])[1:]) for n in names) * 1e3

    allowance = f"SRAM allowance, {run['sram_count']} x {run['macro_mw']:.2f} mW"
    rows = [("netlist", None, run["netlist_mw"]),
            (allowance, None, run["allowance_mw"]),
            ("power", "power_mw", run["total_mw"]),
            ("clock-tree buffers and clock gates", "clock_power_mw", mw("clock-tree buffers", "clock gates")),
            ("registers", "sequential_power_mw", mw("registers")),
            ("logic and data buffers", "combinational_power_mw",
             mw("logic", "rebuffers", "hold buffers", "port buffers", "other data buffers", "physical cells")),
            ("SRAMs and allowance", "macro_power_mw",
             mw("SRAM clock pin", "SRAM other", "SRAM leakage") + run["allowance_mw"])]
    lines.append(f"{'sum':<40}{'mW':>10}  {'figure of ' + run['report']}")
    for label, figure, value in rows:
        known = figure in run["figures"]
        reported = f"{float(run['figures'][figure]):>10.3f}  {figure}" if known else ""
        lines.append(f"{label:<40}{value:>10.3f}  {reported}".rstrip())
    difference = run["total_mw"] - run["reported_mw"]
    verdict = "PASS" if abs(difference) <= TOLERANCE_MW else "FAIL"
    lines.append(f"{verdict}: power differs from power_mw by {difference:+.3f} mW, limit {TOLERANCE_MW:.2f} mW")
    return verdict == "PASS"


def compare_tables(after, before, lines):
    lines.append(f"{'kind':<28}{'cells':>8}{'cells':>8}{'before':>10}{'after':>10}{'change':>10}")
    lines.append(f"{'':<28}{'before':>8}{'after':>8}{'mW':>10}{'mW':>10}{'mW':>10}")
    for kind in KINDS:
        a = after["by_kind"].get(kind, [0, 0.0, 0.0, 0.0])
        b = before["by_kind"].get(kind, [0, 0.0, 0.0, 0.0])
        wa, wb = sum(a[1:]) * 1e3, sum(b[1:]) * 1e3
        lines.append(f"{kind:<28}{b[0]:>8}{a[0]:>8}{wb:>10.3f}{wa:>10.3f}{wa - wb:>+10.3f}")
    for label, key in (("netlist", "netlist_mw"), ("SRAM allowance", "allowance_mw"), ("power", "total_mw")):
        lines.append(f"{label:<28}{'':>16}{before[key]:>10.3f}{after[key]:>10.3f}{after[key] - before[key]:>+10.3f}")
    lines.append("")
    lines.append(f"{'unit':<28}{'cells':>8}{'cells':>8}{'before':>10}{'after':>10}{'change':>10}")
    lines.append(f"{'':<28}{'before':>8}{'after':>8}{'mW':>10}{'mW':>10}{'mW':>10}")
    for unit in unit_order(set(after["by_unit"]) | set(before["by_unit"])):
        wa = sum(after["by_unit"].get(unit, {}).values()) * 1e3
        wb = sum(before["by_unit"].get(unit, {}).values()) * 1e3
        lines.append(f"{unit:<28}{before['unit_cells'][unit]:>8}{after['unit_cells'][unit]:>8}"
                     f"{wb:>10.3f}{wa:>10.3f}{wa - wb:>+10.3f}")


def write_run(run, lines, title):
    lines.append(f"{title}: {run['tsv']}")
    lines.append(f"layout {run['def']}, activity {run['activity']}")
    lines.append("")
    kind_table(run, lines)
    lines.append("")
    unit_table(run, lines)
    lines.append("")
    sram_table(run, lines)
    lines.append("")
    split_note(run, lines)
    lines.append("")
    return check_total(run, lines)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def beside(tsv, relative):
    return os.path.normpath(os.path.join(os.path.dirname(tsv), "..", relative))


def main():
    parser = argparse.ArgumentParser(description="Table a sign-off power report by unit and kind of cell.")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the run analysed")
    parser.add_argument("--lef", action="extend", nargs="+", required=True)
    parser.add_argument("--liberty", action="extend", nargs="+", required=True, help="Liberty views of the SRAMs")
    parser.add_argument("--activity", help="default: activity/activity.tcl of the same run")
    parser.add_argument("--report", help="default: report.json of the same run")
    parser.add_argument("--macro-mw", type=float, default=1.5, help="power the run adds to each SRAM")
    parser.add_argument("--split", action="append", default=["u_datapath"],
                        help="unit whose named submodules are listed as units of their own")
    parser.add_argument("--compare", metavar="OTHER_TSV", help="report of the earlier run, shown as before")
    parser.add_argument("--compare-def", help="layout of the earlier run")
    parser.add_argument("--out", help="also write the tables to this file")
    args = parser.parse_args()
    if args.compare and not args.compare_def:
        parser.error("--compare needs --compare-def")

    runs = []
    try:
        for tsv, def_path, activity, report in (
                (args.instances, args.def_file, args.activity, args.report),
                (args.compare, args.compare_def, None, None)):
            if tsv is None:
                continue
            runs.append(analyse(tsv, def_path, args.lef, args.liberty,
                                activity or beside(tsv, "activity/activity.tcl"),
                                report or beside(tsv, "report.json"), args.macro_mw, set(args.split)))
    except InputError as error:
        print(f"power_table: ERROR {error}")
        return 2
    except CheckError as error:
        print(f"power_table: FAIL {error}")
        return 1

    lines = []
    passed = write_run(runs[0], lines, "after" if len(runs) > 1 else "report")
    if len(runs) > 1:
        lines.append("")
        passed &= write_run(runs[1], lines, "before")
        lines.append("")
        compare_tables(runs[0], runs[1], lines)
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
