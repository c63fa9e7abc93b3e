#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# timing_summary.py     worst endpoints and clock arrivals from sign-off
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CORNERS = {"setup": "SS", "hold": "FF"}

# Port groups of the functional mode. scan_en is held at 0 by case analysis
# there, so it starts no timed path and has no group.
PORT_GROUPS = [
    ("rpt_* (out)",     "end",   ["rpt_valid", "rpt_data"]),
    ("pix_ready (out)", "end",   ["pix_ready"]),
    ("s_axi_* (out)",   "end",   ["s_axi_"]),
    ("irq (out)",       "end",   ["irq"]),
    ("scan_out (out)",  "end",   ["scan_out"]),
    ("pix_* (in)",      "start", ["pix_"]),
    ("rpt_ready (in)",  "start", ["rpt_ready"]),
    ("s_axi_* (in)",    "start", ["s_axi_"]),
    ("axi_rst_n (in)",  "start", ["axi_rst_n"]),
    ("rst_n (in)",      "start", ["rst_n"]),
    ("scan_in (in)",    "start", ["scan_in"]),
]


class SummaryError(Exception):
    pass


def port_name(pin):
    return "/" not in pin


def instance(pin):
    return pin.rsplit("/", 1)[0]


def unit(pin):
    """Unit of a pin: the leading u_ levels of its path, or the macro it is on."""
    if port_name(pin):
        return "port"
    path = instance(pin)
    macro = re.search(r"^(.*?)\.(g_\w+\[\d+\])\.u_sram\.u_macro$", path)
    if macro:
        return f"{macro.group(1)}.{macro.group(2)} (SRAM)"
    levels = []
    for level in path.split("."):
        if level.startswith("u_"):
            levels.append(level)
        else:
            break
    return ".".join(levels) if levels else "top"


def read_table(path):
    """Slack rows and register clocks of one sign-off timing table."""
    if not path.is_file():
        raise SummaryError(f"missing {path}")
    slacks = {"max": [], "min": []}
    sinks = {}
    with path.open() as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in slacks:
                    raise SummaryError(f"{path}:{number}: unparsed slack line")
                try:
                    value = float(fields[4]) * 1000.0
                except ValueError:
                    raise SummaryError(f"{path}:{number}: unparsed slack value")
                slacks[fields[1]].append({"check": fields[2], "slack": value,
                                          "end": fields[5], "start": fields[6]})
            elif kind == "sink":
                if len(fields) != 4:
                    raise SummaryError(f"{path}:{number}: unparsed sink line")
                try:
                    sinks[instance(fields[2])] = (fields[1], float(fields[3]) * 1000.0)
                except ValueError:
                    raise SummaryError(f"{path}:{number}: unparsed sink arrival")
    if not slacks["max"] or not slacks["min"] or not sinks:
        raise SummaryError(f"{path}: no slack or sink lines")
    return slacks, sinks


def table(title, header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines


def summarize(out_dir, modes, count):
    lines = []
    tables = {}
    for mode in modes:
        for delay, check in (("max", "setup"), ("min", "hold")):
            corner = CORNERS[check]
            key = (mode, corner)
            if key not in tables:
                tables[key] = read_table(out_dir / "timing" / mode / corner / "sta.tsv")
            slacks, sinks = tables[key]
            rows = sorted(slacks[delay], key=lambda r: r["slack"])[:count]
            lines += table(f"Worst {check} endpoints, {mode} at {corner}",
                           ["slack (ps)", "start", "end", "units"],
                           [[f"{r['slack']:.1f}", r["start"], r["end"],
                             f"{unit(r['start'])} to {unit(r['end'])}"] for r in rows])

    # Port groups: an output's own endpoint, or the worst endpoint whose worst
    # path starts at an input of the group
    for check in ("setup", "hold"):
        corner = CORNERS[check]
        slacks, sinks = tables[("func", corner)]
        delay = "max" if check == "setup" else "min"
        rows = []
        for name, side, prefixes in PORT_GROUPS:
            found = [r for r in slacks[delay] if port_name(r[side])
                     and any(r[side].split("[")[0] == p or (p.endswith("_") and r[side].startswith(p))
                             for p in prefixes)]
            if not found:
                raise SummaryError(f"no {check} endpoint of port group {name} at {corner}")
            worst = min(found, key=lambda r: r["slack"])
            other = worst["start"] if side == "end" else worst["end"]
            rows.append([name, f"{worst['slack']:.1f}", worst[side], other])
        lines += table(f"Port groups, worst {check} slack, func at {corner}",
                       ["group", "slack (ps)", "port", "register"], rows)

    # Register clock arrivals
    rows = []
    for corner in ("SS", "FF"):
        slacks, sinks = tables[("func", corner)]
        for clock in ("clk", "axi_clk"):
            arrivals = [a for c, a in sinks.values() if c == clock]
            if not arrivals:
                raise SummaryError(f"no register of {clock} at {corner}")
            rows.append([corner, clock, len(arrivals), f"{min(arrivals):.1f}",
                         f"{sum(arrivals) / len(arrivals):.1f}", f"{max(arrivals):.1f}",
                         f"{max(arrivals) - min(arrivals):.1f}"])
    lines += table("Register clock arrivals, func",
                   ["corner", "clock", "registers", "min (ps)", "mean (ps)", "max (ps)", "spread (ps)"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Worst endpoints and register clock arrivals of a sign-off timing run")
    parser.add_argument("--run", required=True, help="output folder of the sign-off run")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    try:
        lines = summarize(Path(args.run), args.modes.split(","), args.count)
    except SummaryError as error:
        print(f"timing_summary: FAIL, {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
