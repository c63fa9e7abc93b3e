#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# region_density.py     placed cell area by floorplan region and unit
# ------------------------------------------------------------------------------
"""Tables the standard-cell area of a placed DEF by floorplan region and unit.

    region_density.py --plan PLAN --def PLACED.def --lef LEF... [--out FILE]

A region is a column of the floorplan plan cut into the south strip, the band
of the macro stacks and the north strip. Its area is that of the rows that lie
in it, so the row halos around macros are counted out. Unnamed cells take the
unit of the named cells they share nets with.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

UNITS = [
    ("filter", r"^u_datapath\.u_filter_bank\."),
    ("noise", r"^u_datapath\.u_noise_sat\."),
    ("line_store", r"^u_datapath\.u_line_store\."),
    ("window", r"^u_datapath\."),
    ("tile_accum", r"^u_tile_accum\."),
    ("classifier", r"^u_classifier\."),
    ("cluster", r"^u_cluster\."),
    ("report_queue", r"^u_report_queue\."),
    ("regs", r"^u_regs\."),
    ("shadow", r"^u_shadow\."),
    ("ingest", r"^u_ingest\."),
    ("clock", r"^(clkbuf|clkload|cts_|clock_)"),
]
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FANOUT_LIMIT = 24


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path, encoding="latin-1"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_plan(path):
    core = None
    columns = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "core":
            core = tuple(float(w) for w in words[1:5])
        elif words[0] == "column":
            columns.append((words[1], words[2], float(words[3]), float(words[4])))
    if core is None or not columns:
        raise ValueError(f"{path}: no core or columns")
    return core, columns


def read_def(path, sizes):
    text = open(path, encoding="latin-1").read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    comps = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not (units and comps and nets):
        raise ValueError(f"{path}: no UNITS, COMPONENTS or NETS section")
    dbu = float(units.group(1))
    rows = []
    for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, count, step = (int(v) for v in m.groups())
        rows.append((x / dbu, y / dbu, (x + count * step) / dbu))
    if not rows:
        raise ValueError(f"{path}: no rows")
    cells = {}
    macros = []
    for m in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+(.*?);", comps.group(1), re.M | re.S):
        name, master, body = m.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
        if not place:
            raise ValueError(f"{path}: component {name} is not placed")
        if master not in sizes:
            raise ValueError(f"{path}: no LEF size for {master}")
        width, height = sizes[master]
        x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
        if height > 1.0:
            macros.append((name, x, y, width, height))
            continue
        if SKIPPED.match(master):
            continue
        cells[name.replace("\\", "")] = (x + width / 2, y + height / 2, width * height)
    links = defaultdict(list)
    for m in re.finditer(r"^\s*-\s+(\S+)(.*?)(?:\+ USE|;)", nets.group(1), re.M | re.S):
        members = {c.replace("\\", "") for c in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", m.group(2))}
        members = [c for c in members if c in cells]
        if 2 <= len(members) <= FANOUT_LIMIT:
            for cell in members:
                links[cell].extend(c for c in members if c != cell)
    return rows, cells, macros, links


def unit_of(name):
    for unit, pattern in UNITS:
        if re.search(pattern, name):
            return unit
    return None


def label_cells(cells, links):
    labels = {name: unit_of(name) for name in cells}
    for _ in range(40):
        changed = 0
        for name in cells:
            if labels[name] is not None and unit_of(name) is not None:
                continue
            votes = Counter(labels[c] for c in links.get(name, ()) if labels[c] is not None)
            if votes:
                best = votes.most_common(1)[0][0]
                if best != labels[name]:
                    labels[name] = best
                    changed += 1
        if not changed:
            break
    return {name: label or "other" for name, label in labels.items()}


def regions(core, columns, macros):
    """Columns cut into the south strip, the macro band and the north strip."""
    stacks = [(y, y + h) for _, _, y, _, h in macros]
    band_low = min(low for low, _ in stacks)
    band_high = max(high for _, high in stacks)
    bands = [("S", core[1], band_low), ("M", band_low, band_high), ("N", band_high, core[3])]
    return [(f"{name}.{band}", x0, x1, y0, y1, kind)
            for name, kind, x0, x1 in columns for band, y0, y1 in bands], (band_low, band_high)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lef)
        core, columns = read_plan(args.plan)
        rows, cells, macros, links = read_def(args.def_file, sizes)
    except (OSError, ValueError) as error:
        print(f"region_density: ERROR {error}")
        return 2
    if not macros or not cells:
        print("region_density: ERROR no macros or no cells in the layout")
        return 2

    labels = label_cells(cells, links)
    table, band = regions(core, columns, macros)
    row_height = 0.27

    area = {}
    for name, x0, x1, y0, y1, _ in table:
        total = 0.0
        for rx0, ry, rx1 in rows:
            if y0 - 1e-6 <= ry and ry + row_height <= y1 + 1e-6:
                total += max(0.0, min(rx1, x1) - max(rx0, x0))
        area[name] = total * row_height

    used = defaultdict(lambda: defaultdict(float))
    lost = 0.0
    for cell, (x, y, cell_area) in cells.items():
        for name, x0, x1, y0, y1, _ in table:
            if x0 <= x < x1 and y0 <= y < y1:
                used[name][labels[cell]] += cell_area
                break
        else:
            lost += cell_area
    if lost > 0.0:
        print(f"region_density: ERROR {lost:.1f} um2 of cells lie outside every region")
        return 2

    unit_names = [u for u, _ in UNITS] + ["other"]
    unit_total = Counter()
    for name in used:
        for unit, value in used[name].items():
            unit_total[unit] += value

    lines = [f"# generated by scripts/region_density.py from {args.def_file}",
             f"# macro band {band[0]:.2f} to {band[1]:.2f} um; S south strip, M macro band, N north strip",
             f"{'region':<12}{'x0':>8}{'x1':>8}{'rows um2':>10}{'cells um2':>11}{'density':>9}  main units"]
    for name, x0, x1, y0, y1, _ in table:
        cell_area = sum(used[name].values())
        if area[name] <= 0.0 and cell_area <= 0.0:
            continue
        density = 100 * cell_area / area[name] if area[name] > 0 else float("inf")
        main = sorted(used[name].items(), key=lambda kv: -kv[1])[:3]
        units = ", ".join(f"{u} {v:.0f}" for u, v in main if v >= 1.0)
        lines.append(f"{name:<12}{x0:8.1f}{x1:8.1f}{area[name]:10.0f}{cell_area:11.0f}{density:8.1f}%  {units}")
    lines.append("")
    lines.append(f"{'unit':<14}{'cells um2':>10}  regions holding 80% of it")
    for unit in unit_names:
        if unit_total[unit] <= 0.0:
            continue
        shares = sorted(((used[r][unit], r) for r in used if used[r][unit] > 0), reverse=True)
        held, names = 0.0, []
        for value, region in shares:
            names.append(f"{region} {value:.0f}")
            held += value
            if held >= 0.8 * unit_total[unit]:
                break
        lines.append(f"{unit:<14}{unit_total[unit]:10.0f}  {', '.join(names)}")
    total_cells = sum(unit_total.values())
    total_rows = sum(area.values())
    lines.append(f"{'all':<14}{total_cells:10.0f}  over {total_rows:.0f} um2 of rows ({100 * total_cells / total_rows:.1f}%)")
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
