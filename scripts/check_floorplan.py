#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py     floorplan and scan targets of the layout
# ------------------------------------------------------------------------------
"""Hold the floorplan and placed DEF, and the flow's settings, to the floorplan
and scan targets.

    check_floorplan.py --settings flow/settings.tcl --plan PLAN --lef LEF... \\
                       --floorplan FLOORPLAN.def --placed PLACED.def [--selftest FAULTS]

Exit 0 when every check passes, 1 when one fails, 2 when an input can't be
read. With --selftest each fault of the file is planted in a copy of the
parsed layout, and the run fails unless every fault is caught by its check.
"""

import argparse
import copy
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

# DEF orientations: pins on the west edge (R0, MX) or the east edge (MY, R180)
PINS_WEST = {"N", "FS"}
PINS_EAST = {"FN", "S"}
BUFFER_PREFIXES = ("BUF", "INV", "HB")


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

SETTINGS_DUMP = r"""
source [lindex $argv 0]
foreach name {target_utilization aspect_width aspect_height macro_halo row_halo short_row_segment
              signal_layers clock_layers scan_chain_count scan_axi_chains west_pins pixel_pins
              east_pins pixel_span tap_cell flow_stepping spare_fabric spare_share spare_control_units
              spare_control_limit spare_reset_register} {
    puts "$name\t[set $name]"
}
dict for {kind cell} $spare_cells { puts "spare_cell\t$kind $cell" }
foreach strap $grid_straps { puts "strap\t[lindex $strap 0]" }
foreach column $floorplan_columns { puts "column\t$column" }
"""


def read_settings(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    env = dict(os.environ, FLOW_ROOT=os.path.dirname(os.path.dirname(os.path.abspath(path))))
    try:
        run = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP, text=True,
                             capture_output=True, env=env, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"tclsh: {error}")
    if run.returncode != 0:
        raise InputError(f"{path}: {run.stderr.strip()}")
    settings = {"strap": [], "column": [], "spare_cell": []}
    for line in run.stdout.splitlines():
        name, _, value = line.partition("\t")
        if name in ("strap", "column", "spare_cell"):
            settings[name].append(value)
        else:
            settings[name] = value
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such file")
        master = None
        pin = None
        for line in open(path, encoding="latin-1"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == master["name"]:
                    master = None
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    text = open(path, encoding="latin-1").read()
    layout = {"path": path, "components": {}, "rows": [], "pins": {}, "nets": {},
              "special_layers": set(), "routed_layers": set()}

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout["die"] = tuple(int(v) / scale for v in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count, _, step, _ = match.groups()
        layout["rows"].append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not found:
            raise InputError(f"{path}: no {name} section")
        return found.group(1)

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        layout["components"][unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        layout["pins"][unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "special": "+ SPECIAL" in entry,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
            "layer": layer.group(1) if layer else None,
        }

    for entry in section("SPECIALNETS").split(";"):
        layout["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))

    for entry in section("NETS").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+", 1)[0]
        layout["nets"][unescape(match.group(1))] = [
            (unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layout["routed_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
    return layout


def read_plan(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    plan = {"core": None, "columns": [], "macros": {}}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "core":
            plan["core"] = tuple(float(v) for v in words[1:5])
        elif words[0] == "column":
            name, kind, start, end, side = words[1:6]
            plan["columns"].append({"name": name, "kind": kind, "x0": float(start), "x1": float(end), "side": side})
        elif words[0] == "macro":
            name, column, group, index, orient = words[1:6]
            plan["macros"][name] = {"column": column, "group": group, "index": int(index), "orient": orient}
        else:
            raise InputError(f"{path}: unread line: {line.strip()}")
    if plan["core"] is None or not plan["columns"]:
        raise InputError(f"{path}: no core or columns")
    return plan


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def box_of(component, masters):
    master = masters.get(component["master"])
    if master is None or component["x"] is None:
        return None
    width, height = master["size"]
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b, eps=1e-4):
    return a[0] < b[2] - eps and b[0] < a[2] - eps and a[1] < b[3] - eps and b[1] < a[3] - eps


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def is_block(component, masters):
    master = masters.get(component["master"])
    return master is not None and master["class"].startswith("BLOCK")


def is_tap(component, masters):
    master = masters.get(component["master"])
    return master is not None and "WELLTAP" in master["class"]


def glob_match(name, patterns):
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*").replace(r"\?", "."), name) for p in patterns)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.results = []

    def check(self, name, failures, detail):
        self.results.append((name, failures, detail))

    def failed(self):
        return {name for name, failures, _ in self.results if failures}


def layout_areas(layout, masters):
    """Cell area (taps included, fill left out) and macro area, placed or not."""
    cells = blocks = 0.0
    for component in layout["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise InputError(f"{layout['path']}: no LEF for {component['master']}")
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            blocks += area
        elif "SPACER" not in master["class"]:
            cells += area
    return cells, blocks


def run_checks(layout_floorplan, layout_placed, masters, settings, plan, report):
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization at the floorplan
    cells, macros = layout_areas(layout_floorplan, masters)
    target = float(settings["target_utilization"]) * 100
    utilization = 100 * (cells + macros) / core_area
    report.check("utilization", [f"{utilization:.1f}% against {target:.0f}%"] if abs(utilization - target) > 1.5 else [],
                 f"{utilization:.1f}% at the floorplan (cells and taps {cells:.0f} um2, macros {macros:.0f} um2, "
                 f"core {core_area:.0f} um2)")
    cells_placed, _ = layout_areas(layout_placed, masters)
    placed_utilization = 100 * (cells_placed + macros) / core_area
    report.check("utilization_placed", [] if placed_utilization < 90 else [f"{placed_utilization:.1f}%"],
                 f"{placed_utilization:.1f}% when placed")

    # Outline
    wanted = float(settings["aspect_width"]) / float(settings["aspect_height"])
    ratio = (core[2] - core[0]) / (core[3] - core[1])
    report.check("outline", [f"core {ratio:.3f}:1 against {wanted:.2f}:1"] if abs(ratio - wanted) > 0.05 else [],
                 f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {ratio:.3f}:1")

    layout = layout_placed
    components = layout["components"]
    blocks = {name: c for name, c in components.items() if is_block(c, masters)}

    # Macros: plan, column, orientation and facing
    failures = []
    columns = {c["name"]: c for c in plan["columns"]}
    order = [c["name"] for c in plan["columns"]]
    if set(blocks) != set(plan["macros"]):
        failures.append(f"macros in the layout and the plan differ: {sorted(set(blocks) ^ set(plan['macros']))[:4]}")
    for position, column in enumerate(plan["columns"]):
        if column["kind"] != "macro":
            continue
        if column["side"] not in ("west", "east"):
            failures.append(f"column {column['name']} faces '{column['side']}'")
            continue
        neighbour = position - 1 if column["side"] == "west" else position + 1
        if not 0 <= neighbour < len(order) or plan["columns"][neighbour]["kind"] != "channel":
            failures.append(f"column {column['name']} faces its pins to no channel")
    for name, component in sorted(blocks.items()):
        entry = plan["macros"].get(name)
        if entry is None:
            continue
        column = columns.get(entry["column"])
        orient = component["orient"]
        if orient not in PINS_WEST | PINS_EAST:
            failures.append(f"{name}: orientation {orient}")
            continue
        side = "west" if orient in PINS_WEST else "east"
        if column is None or side != column["side"]:
            failures.append(f"{name}: pins face {side}, its column {entry['column']} faces "
                            f"{column['side'] if column else 'nothing'}")
    report.check("macro_orientation", failures, f"{len(blocks)} macros, R0/MX with pins west or MY/R180 east, "
                 "each column facing a channel")

    failures = []
    for name, component in sorted(blocks.items()):
        entry = plan["macros"].get(name)
        box = box_of(component, masters)
        column = columns.get(entry["column"]) if entry else None
        if column is None or box is None:
            failures.append(f"{name}: no column or place")
            continue
        if box[0] < column["x0"] - 1e-3 or box[2] > column["x1"] + 1e-3:
            failures.append(f"{name}: x {box[0]:.3f} to {box[2]:.3f} outside {column['name']} "
                            f"{column['x0']:.3f} to {column['x1']:.3f}")
        if box[1] < core[1] - 1e-3 or box[3] > core[3] + 1e-3:
            failures.append(f"{name}: outside the core in y")
    spans = sorted((c["x0"], c["x1"], c["name"]) for c in plan["columns"])
    for (a0, a1, a), (b0, b1, b) in zip(spans, spans[1:]):
        if b0 < a1 - 1e-3:
            failures.append(f"columns {a} and {b} overlap")
    if spans and (spans[0][0] < core[0] - 1e-3 or spans[-1][1] > core[2] + 1e-3):
        failures.append("columns reach beyond the core")
    names = sorted(blocks)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if overlaps(box_of(blocks[a], masters), box_of(blocks[b], masters)):
                failures.append(f"{a} overlaps {b}")
    report.check("macro_columns", failures, f"every macro inside its column, {len(plan['columns'])} columns")

    # Keep-outs: rows and cells stay a halo away from every macro
    halo = float(settings["row_halo"])
    failures = []
    keepouts = [(name, grow(box_of(c, masters), halo)) for name, c in blocks.items()]
    for row in layout["rows"]:
        row_box = (row[0], row[1], row[2], row[1] + 0.27)
        for name, keepout in keepouts:
            if overlaps(row_box, keepout):
                failures.append(f"row at ({row[0]:.3f}, {row[1]:.3f}) within {halo} um of {name}")
                break
    for name, component in components.items():
        if is_block(component, masters):
            continue
        box = box_of(component, masters)
        if box is None:
            failures.append(f"{name}: not placed")
            continue
        for block, keepout in keepouts:
            if overlaps(box, keepout):
                failures.append(f"{name} within {halo} um of {block}")
                break
    report.check("keepouts", failures[:20] + ([f"{len(failures) - 20} more"] if len(failures) > 20 else []),
                 f"rows and cells {halo} um from every macro")

    # Short row segments beside macros have a tap
    limit = float(settings["short_row_segment"])
    taps = defaultdict(list)
    for component in components.values():
        if is_tap(component, masters) and component["x"] is not None:
            taps[round(component["y"], 3)].append(component["x"])
    short = [row for row in layout["rows"] if row[2] - row[0] < limit]
    bare = [row for row in short if not any(row[0] - 1e-3 <= x < row[2] for x in taps[round(row[1], 3)])]
    report.check("short_row_taps", [f"row at ({r[0]:.3f}, {r[1]:.3f}), {r[2] - r[0]:.2f} um, has no tap"
                                    for r in bare[:20]],
                 f"{len(short)} row segments under {limit} um, {len(short) - len(bare)} with a tap")

    # Pin sides
    west = settings["west_pins"].split() + settings["pixel_pins"].split()
    east = settings["east_pins"].split()
    die = layout["die"]
    middle = (core[1] + core[3]) / 2
    span = float(settings["pixel_span"])
    failures = []
    counted = 0
    for name, pin in sorted(layout["pins"].items()):
        if pin["special"]:
            continue
        counted += 1
        bare_name = re.sub(r"\[\d+\]$", "", name)
        if pin["x"] is None:
            failures.append(f"{name}: not placed")
            continue
        at_west = abs(pin["x"] - die[0]) < 1.0
        at_east = abs(pin["x"] - die[2]) < 1.0
        if glob_match(bare_name, west) or glob_match(name, west):
            if not at_west:
                failures.append(f"{name}: at x {pin['x']:.2f}, not on the west edge")
            elif glob_match(bare_name, settings["pixel_pins"].split()) and abs(pin["y"] - middle) > span / 2 + 1:
                failures.append(f"{name}: at y {pin['y']:.2f}, not at the middle of the west edge")
        elif glob_match(bare_name, east) or glob_match(name, east):
            if not at_east:
                failures.append(f"{name}: at x {pin['x']:.2f}, not on the east edge")
        else:
            failures.append(f"{name}: no side is given for it")
    report.check("pin_sides", failures, f"{counted} signal pins on their edges")

    # Routing layers
    def layer_range(text):
        low, high = text.split("-")
        return int(low[1:]), int(high[1:])
    failures = []
    for key in ("signal_layers", "clock_layers"):
        low, high = layer_range(settings[key])
        if low < 1 or high > 7:
            failures.append(f"{key} {settings[key]} leaves M1 to M7")
    straps = set(settings["strap"])
    if not {"M8", "M9"} <= straps:
        failures.append(f"grid straps on {sorted(straps)}, without M8 and M9")
    if not {"M8", "M9"} <= layout["special_layers"]:
        failures.append("the layout's grid has no M8 or M9 shapes")
    high_signals = {layer for layer in layout["routed_layers"] if int(layer[1:]) > 7}
    if high_signals:
        failures.append(f"signal wires on {sorted(high_signals)}")
    report.check("routing_layers", failures,
                 f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, grid on {sorted(straps)}")

    # Scan chains
    check_chains(layout, masters, settings, report)

    # Spare cells
    check_spares(layout, masters, settings, report)


class Connections:
    """Pin-to-net index of a parsed DEF, with the walks that the scan check needs."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        for net, members in layout["nets"].items():
            for inst, pin in members:
                self.net_of[(inst, pin)] = net

    def master_of(self, inst):
        return self.layout["components"].get(inst, {}).get("master", "")

    def direction(self, inst, pin):
        master = self.masters.get(self.master_of(inst))
        return master["pins"].get(pin, "INPUT") if master else "INPUT"

    def buffer_output(self, inst):
        master = self.masters.get(self.master_of(inst))
        outputs = [p for p, d in master["pins"].items() if d == "OUTPUT"] if master else []
        return outputs[0] if len(outputs) == 1 else None

    def next_links(self, net):
        """SI pins and scan_out ports reached from a net through buffers and inverters."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.layout["nets"].get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI" and self.master_of(inst).startswith("SDF"):
                    found.append((inst, pin))
                elif self.master_of(inst).startswith(BUFFER_PREFIXES) and pin == "A":
                    output = self.buffer_output(inst)
                    if output and (inst, output) in self.net_of:
                        stack.append(self.net_of[(inst, output)])
        return found

    def source(self, net):
        """The pin that drives a net back through buffers and inverters, with the
        number of inversions on the way: (inst, pin, inversions)."""
        inversions = 0
        for _ in range(64):
            driver = None
            for member, pin in self.layout["nets"].get(net, []):
                if member == "PIN":
                    return "PIN", pin, inversions
                if self.direction(member, pin) == "OUTPUT":
                    driver = (member, pin)
            if driver is None:
                return None, None, inversions
            master = self.master_of(driver[0])
            if not master.startswith(BUFFER_PREFIXES):
                return driver[0], driver[1], inversions
            inversions += master.startswith("INV")
            net = self.net_of.get((driver[0], "A"))
        return None, None, inversions

    def clock_root(self, inst):
        """The port that clocks a flop, back through buffers, inverters and clock gates."""
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = None
            for member, pin in self.layout["nets"].get(net, []):
                if member == "PIN":
                    return pin
                if self.direction(member, pin) == "OUTPUT":
                    driver = member
            if driver is None:
                return None
            source = "CLK" if self.master_of(driver).startswith("ICG") else "A"
            net = self.net_of.get((driver, source))
        return None


def check_chains(layout, masters, settings, report):
    components = layout["components"]
    links = Connections(layout, masters)
    net_of = links.net_of
    next_links = links.next_links
    clock_root = links.clock_root

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    stitched = [name for name in scan_flops if (name, "SI") in net_of]
    count = int(settings["scan_chain_count"])
    axi_chains = {int(v) for v in settings["scan_axi_chains"].split()}
    failures = []
    if not scan_flops:
        failures.append("no scan flops")
    if len(stitched) < len(scan_flops):
        failures.append(f"{len(scan_flops) - len(stitched)} scan flops have no SI connection")
    chained = set()
    lengths = []
    for chain in range(count):
        port = f"scan_in[{chain}]"
        if port not in layout["pins"]:
            failures.append(f"no port {port}")
            continue
        links = next_links(layout["pins"][port]["net"])
        members = []
        domains = set()
        end = None
        for _ in range(len(scan_flops) + 1):
            if len(links) != 1:
                failures.append(f"chain {chain}: {len(links)} next links after {members[-1] if members else port}")
                break
            inst, pin = links[0]
            if inst == "PIN":
                end = pin
                break
            if inst in chained:
                failures.append(f"chain {chain}: {inst} is in two chains")
                break
            chained.add(inst)
            members.append(inst)
            domains.add(clock_root(inst))
            output = net_of.get((inst, "QN")) or net_of.get((inst, "Q"))
            links = next_links(output) if output else []
        if end != f"scan_out[{chain}]":
            failures.append(f"chain {chain} ends at {end}")
        if len(domains) != 1:
            failures.append(f"chain {chain} mixes clock domains {sorted(str(d) for d in domains)}")
        elif (chain in axi_chains) != (domains == {"axi_clk"}):
            failures.append(f"chain {chain} is clocked by {domains.pop()}")
        lengths.append(len(members))
    if scan_flops and chained != scan_flops:
        failures.append(f"{len(scan_flops - chained)} scan flops are in no chain")
    report.check("scan_chains", failures[:20], f"{count} chains of {lengths} flops, "
                 f"{len(chained)} of {len(scan_flops)} scan flops")


SPARE_CELL = re.compile(r"^spare_(.+)_(\d+)_([a-z]+)$")


def spare_clusters(layout):
    """Spare cells by cluster, {(region, index): {kind: name}}."""
    clusters = defaultdict(dict)
    for name in layout["components"]:
        match = SPARE_CELL.match(name)
        if match:
            region, index, kind = match.groups()
            clusters[(region, int(index))][kind] = name
    return clusters


def cell_centre(component, masters):
    width, height = masters[component["master"]]["size"]
    return component["x"] + width / 2, component["y"] + height / 2


def control_pattern(settings):
    units = settings["spare_control_units"].split()
    return re.compile(r"^(?:" + "|".join(re.escape(u) for u in units) + r")\.")


def cluster_centres(layout, masters):
    centres = {}
    for key, cells in spare_clusters(layout).items():
        points = [cell_centre(layout["components"][name], masters) for name in cells.values()
                  if layout["components"][name]["x"] is not None]
        if points:
            centres[key] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    return centres


def check_spares(layout, masters, settings, report):
    components = layout["components"]
    clusters = spare_clusters(layout)
    gates = [name for name in components if re.match(r"^spare_.+_gate$", name)]
    if settings["spare_fabric"] != "1":
        failures = [f"{len(clusters)} spare clusters and {len(gates)} spare gates in stepping "
                    f"{settings['flow_stepping']}, which has no spare fabric"] if clusters or gates else []
        report.check("spares", failures, f"no spare fabric in stepping {settings['flow_stepping']}")
        report.check("spare_reach", [], "no spare fabric")
        return

    wanted = dict(entry.split() for entry in settings["spare_cell"])
    links = Connections(layout, masters)
    failures = []
    if not clusters:
        failures.append("no spare clusters")
    by_region = defaultdict(int)
    for (region, index), cells in sorted(clusters.items()):
        by_region[region] += 1
        label = f"spare_{region}_{index}"
        missing = sorted(set(wanted) - set(cells))
        if missing:
            failures.append(f"{label} lacks {', '.join(missing)}")
        for kind, name in sorted(cells.items()):
            component = components[name]
            if kind in wanted and component["master"] != wanted[kind]:
                failures.append(f"{name} is a {component['master']}, not a {wanted[kind]}")
            if component["status"] != "FIXED":
                failures.append(f"{name} is {component['status']}, not fixed in place")
        tie = cells.get("tie")
        tie_net = None
        if tie is not None:
            outputs = [pin for pin, direction in masters[components[tie]["master"]]["pins"].items()
                       if direction == "OUTPUT"]
            tie_net = links.net_of.get((tie, outputs[0])) if outputs else None
        for kind, name in sorted(cells.items()):
            if kind == "tie":
                continue
            pins = masters[components[name]["master"]]["pins"]
            inputs = [pin for pin, direction in pins.items()
                      if direction == "INPUT" and pin not in ("VDD", "VSS")]
            if kind == "flop":
                inputs = ["D"]
            for pin in inputs:
                if tie_net is None or links.net_of.get((name, pin)) != tie_net:
                    failures.append(f"{name}/{pin} is not tied at its cluster")
            if kind == "flop":
                gate = links.source(links.net_of.get((name, "CLK")))[0]
                if gate is None or not re.match(r"^spare_.+_gate$", gate):
                    failures.append(f"{name} is clocked by {gate}, not by a spare gate")
            else:
                for pin, direction in pins.items():
                    net = links.net_of.get((name, pin))
                    if direction == "OUTPUT" and net and len(layout["nets"].get(net, [])) > 1:
                        failures.append(f"{name}/{pin} drives net {net}")
    # Each gate opens in reset, from the QN of the reset register, and in shift
    reset = re.compile(r"^" + re.escape(settings["spare_reset_register"]) + r"(\$|_reg$|$)")
    for gate in sorted(gates):
        inst, pin, inversions = links.source(links.net_of.get((gate, "ENA")))
        if inst is None or not reset.match(inst) or (pin == "QN") != (inversions % 2 == 0):
            failures.append(f"{gate}/ENA comes from {inst}/{pin} with {inversions} inversions, "
                            f"not from the inverted {settings['spare_reset_register']}")
        inst, pin, _ = links.source(links.net_of.get((gate, "SE")))
        if (inst, pin) != ("PIN", "scan_en"):
            failures.append(f"{gate}/SE comes from {inst}/{pin}, not from scan_en")

    cells = sum(1 for c in components.values() if not is_block(c, masters)
                and "SPACER" not in masters.get(c["master"], {"class": ""})["class"])
    spare_count = sum(len(c) for c in clusters.values())
    share = 100.0 * spare_count / cells if cells else 0.0
    target = 100.0 * float(settings["spare_share"])
    if clusters and not 0.5 * target <= share <= 2.0 * target:
        failures.append(f"spare cells are {share:.2f}% of the cells, not near {target:.1f}%")
    regions = ", ".join(f"{region} {count}" for region, count in sorted(by_region.items()))
    report.check("spares", failures[:20] + ([f"{len(failures) - 20} more"] if len(failures) > 20 else []),
                 f"{len(clusters)} clusters, {spare_count} cells ({share:.2f}% of {cells}), "
                 f"{len(gates)} gates; by region: {regions}")

    # Every control register has a cluster within the limit
    limit = float(settings["spare_control_limit"])
    centres = cluster_centres(layout, masters)
    pattern = control_pattern(settings)
    worst, worst_name, counted = 0.0, None, 0
    for name, component in components.items():
        if not component["master"].startswith("SDF") or not pattern.match(name) or component["x"] is None:
            continue
        counted += 1
        x, y = cell_centre(component, masters)
        nearest = min((abs(x - cx) + abs(y - cy) for cx, cy in centres.values()), default=math.inf)
        if nearest > worst:
            worst, worst_name = nearest, name
    failures = []
    if not counted:
        failures.append("no control registers")
    if worst > limit:
        failures.append(f"{worst_name} lies {worst:.1f} um from the nearest cluster, over {limit:.1f} um")
    report.check("spare_reach", failures, f"{counted} control registers, the farthest {worst:.1f} um "
                 f"from a cluster ({worst_name})")


# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

def plant(fault, floorplan, placed, masters, plan, settings):
    words = fault.split()
    kind = words[0]
    components = placed["components"]
    blocks = sorted(name for name, c in components.items() if is_block(c, masters))
    if kind == "macro_orientation":
        components[blocks[0]]["orient"] = "S" if components[blocks[0]]["orient"] in PINS_WEST else "N"
    elif kind == "macro_rotated":
        components[blocks[0]]["orient"] = "E"
    elif kind == "macro_outside_column":
        components[blocks[0]]["x"] += 3.0
    elif kind == "cell_in_halo":
        cell = next(n for n, c in components.items() if not is_block(c, masters) and not is_tap(c, masters))
        box = box_of(components[blocks[0]], masters)
        components[cell]["x"], components[cell]["y"] = box[2] + 0.5, box[1] + 5.0
    elif kind == "short_row_without_tap":
        row = next(r for r in placed["rows"] if r[2] - r[0] < float(settings["short_row_segment"]))
        for name, c in list(components.items()):
            if is_tap(c, masters) and abs(c["y"] - row[1]) < 1e-3 and row[0] - 1e-3 <= c["x"] < row[2]:
                del components[name]
    elif kind == "pin_on_wrong_side":
        name = next(n for n in sorted(placed["pins"]) if n.startswith("rpt_data"))
        placed["pins"][name]["x"] = placed["die"][0]
    elif kind == "pixel_pin_off_middle":
        name = next(n for n in sorted(placed["pins"]) if n.startswith("pix_data"))
        placed["pins"][name]["y"] = placed["die"][1] + 1.0
    elif kind == "utilization":
        scaled = plan["core"]
        plan["core"] = (scaled[0], scaled[1], scaled[2] * 1.2, scaled[3])
    elif kind == "chain_mixes_domains":
        links = Connections(placed, masters)
        flops = sorted(n for n, c in components.items() if c["master"].startswith("SDF"))
        by_root = {}
        for name in flops:
            by_root.setdefault(links.clock_root(name), name)
            if "clk" in by_root and "axi_clk" in by_root:
                break
        core, axi = by_root["clk"], by_root["axi_clk"]
        core_net, axi_net = links.net_of[(core, "CLK")], links.net_of[(axi, "CLK")]
        placed["nets"][core_net] = [(axi, "CLK") if m == (core, "CLK") else m for m in placed["nets"][core_net]]
        placed["nets"][axi_net] = [(core, "CLK") if m == (axi, "CLK") else m for m in placed["nets"][axi_net]]
    elif kind == "chain_broken":
        for net, members in placed["nets"].items():
            if any(pin == "SI" for _, pin in members):
                placed["nets"][net] = [m for m in members if m[1] != "SI"]
                break
    elif kind == "signal_on_m8":
        placed["routed_layers"].add("M8")
    elif kind == "spares_removed":
        for name in [n for n in components if n.startswith("spare_")]:
            del components[name]
    elif kind == "spare_cell_missing":
        cells = spare_clusters(placed)[min(spare_clusters(placed))]
        del components[cells["nand"]]
    elif kind == "spare_cell_not_fixed":
        cells = spare_clusters(placed)[min(spare_clusters(placed))]
        components[cells["inv"]]["status"] = "PLACED"
    elif kind == "spare_input_open":
        cells = spare_clusters(placed)[min(spare_clusters(placed))]
        for net, members in placed["nets"].items():
            if (cells["nor"], "A") in members:
                placed["nets"][net] = [m for m in members if m != (cells["nor"], "A")]
                break
    elif kind == "spare_far_from_control":
        pattern = control_pattern(settings)
        limit = float(settings["spare_control_limit"])
        register = next(n for n in sorted(components) if components[n]["master"].startswith("SDF")
                        and pattern.match(n))
        x, y = cell_centre(components[register], masters)
        for key, (cx, cy) in cluster_centres(placed, masters).items():
            if abs(x - cx) + abs(y - cy) <= limit:
                for name in spare_clusters(placed)[key].values():
                    del components[name]
    elif kind == "spare_gate_always_open":
        gate = next(n for n in sorted(components) if re.match(r"^spare_.+_gate$", n))
        for net, members in placed["nets"].items():
            if (gate, "ENA") in members:
                placed["nets"][net] = [m for m in members if m != (gate, "ENA")]
                break
        placed["nets"]["spare_fault_high"] = [("spare_fault_tie", "H"), (gate, "ENA")]
        components["spare_fault_tie"] = {"master": "TIEHIx1_ASAP7_75t_L", "status": "FIXED",
                                         "x": components[gate]["x"], "y": components[gate]["y"], "orient": "N"}
    elif kind == "spare_in_stepping_a":
        cell = next(n for n, c in sorted(components.items()) if c["master"].startswith("NAND2"))
        components["spare_filter_m_0_nand"] = dict(components[cell])
    else:
        raise InputError(f"unknown fault '{kind}'")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--selftest", help="file of faults, each with the check that must catch it")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        masters = read_lef(args.lef)
        plan = read_plan(args.plan)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
    except InputError as error:
        print(f"check_floorplan: ERROR {error}")
        return 2

    if args.selftest:
        if not os.path.isfile(args.selftest):
            print(f"check_floorplan: ERROR {args.selftest}: no such file")
            return 2
        missed = 0
        cases = 0
        for line in open(args.selftest):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            stepping = None
            if len(words) > 2 and words[-1] in ("a", "b"):
                stepping = words.pop()
            fault, check = " ".join(words[:-1]), words[-1]
            if stepping is not None and stepping != settings["flow_stepping"]:
                print(f"check_floorplan: fault {fault:<24} not planted, for stepping {stepping} only")
                continue
            cases += 1
            copies = [copy.deepcopy(x) for x in (floorplan, placed, plan)]
            try:
                plant(fault, copies[0], copies[1], masters, copies[2], settings)
            except (InputError, StopIteration, KeyError) as error:
                print(f"check_floorplan: ERROR fault '{fault}' could not be planted: {error}")
                return 2
            report = Report()
            run_checks(copies[0], copies[1], masters, settings, copies[2], report)
            caught = check in report.failed()
            missed += not caught
            print(f"check_floorplan: fault {fault:<24} {'caught by' if caught else 'MISSED by'} {check}")
        clean = Report()
        run_checks(floorplan, placed, masters, settings, plan, clean)
        if clean.failed():
            print(f"check_floorplan: FAIL, the unchanged layout fails {sorted(clean.failed())}")
            return 1
        if missed or not cases:
            print(f"check_floorplan: FAIL, {missed} of {cases} faults missed")
            return 1
        print(f"check_floorplan: PASS, {cases} faults caught")
        return 0

    report = Report()
    run_checks(floorplan, placed, masters, settings, plan, report)
    for name, failures, detail in report.results:
        print(f"check_floorplan: {'FAIL' if failures else 'pass'} {name:<20} {detail}")
        for failure in failures:
            print(f"check_floorplan:      {failure}")
    if report.failed():
        print(f"check_floorplan: FAIL ({len(report.failed())} checks)")
        return 1
    print(f"check_floorplan: PASS ({len(report.results)} checks)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
