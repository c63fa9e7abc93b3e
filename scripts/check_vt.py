#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_vt.py     threshold flavour share of a gate netlist
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_([A-Z]+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*(\.[0-9]+)?)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<attribute>\(\*.*?\*\))
  | (?P<symbol>[()\[\]{},;:.#=+\-*/~&|^!?<>@])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "tri0", "tri1",
    "wand", "wor", "supply0", "supply1", "parameter", "localparam", "assign",
    "defparam", "genvar", "integer",
}


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"^[ \t]*`[^\n]*", "", text, flags=re.MULTILINE)
    return text


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read '{text[position:position + 30]}'")
        kind = match.lastgroup
        value = match.group(0)
        if kind not in ("space", "attribute"):
            if kind == "escaped":
                value = value[1:]
            yield kind, value, line
        line += value.count("\n") if kind in ("space", "attribute") else 0
        position = match.end()


def statements(text):
    current = []
    for kind, value, line in tokens(strip_comments(text)):
        if kind == "symbol" and value == ";":
            yield current
            current = []
        elif kind == "name" and value == "endmodule" and not current:
            yield [(kind, value, line)]
        else:
            current.append((kind, value, line))
    if current:
        raise NetlistError(f"line {current[0][2]}: statement without ';' at end of file")


# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

def read_netlist(path):
    """Returns {module: Counter(master -> instance count)}."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()

    modules = {}
    module = None
    for statement in statements(text):
        first_kind, first, line = statement[0]
        if first == "module":
            if module is not None:
                raise NetlistError(f"line {line}: module inside module {module}")
            module = statement[1][1]
            modules[module] = Counter()
            continue
        if first == "endmodule":
            if module is None:
                raise NetlistError(f"line {line}: endmodule without module")
            module = None
            continue
        if module is None:
            raise NetlistError(f"line {line}: '{first}' outside a module")
        if first in DECLARATIONS:
            continue
        if first_kind not in ("name", "escaped"):
            raise NetlistError(f"line {line}: unexpected '{first}' in module {module}")
        master = first
        rest = statement[1:]
        if rest and rest[0][1] == "#":
            rest = skip_group(rest[1:], line)
        count = count_instances(rest, line)
        modules[module][master] += count

    if module is not None:
        raise NetlistError(f"module {module} has no endmodule")
    if not modules:
        raise NetlistError("no module found")
    return modules


def skip_group(items, line):
    if not items or items[0][1] != "(":
        raise NetlistError(f"line {line}: expected '(' after '#'")
    depth = 0
    for index, (_, value, _) in enumerate(items):
        if value == "(":
            depth += 1
        elif value == ")":
            depth -= 1
            if depth == 0:
                return items[index + 1:]
    raise NetlistError(f"line {line}: unbalanced parentheses")


def count_instances(items, line):
    count = 0
    while items:
        kind, _, _ = items[0]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"line {line}: instance name expected")
        items = items[1:]
        while items and items[0][1] == "[":
            closing = next((i for i, item in enumerate(items) if item[1] == "]"), None)
            if closing is None:
                raise NetlistError(f"line {line}: unclosed instance range")
            items = items[closing + 1:]
        items = skip_group(items, line)
        count += 1
        if items:
            if items[0][1] != ",":
                raise NetlistError(f"line {line}: unexpected '{items[0][1]}' after instance")
            items = items[1:]
    if count == 0:
        raise NetlistError(f"line {line}: statement with no instance")
    return count


def flatten(modules, top):
    """Leaf master counts of top, through any submodules of the file."""
    cache = {}

    def leaves(name, trail):
        if name in trail:
            raise NetlistError(f"module {name} instantiates itself")
        if name not in cache:
            total = Counter()
            for master, count in modules[name].items():
                if master in modules:
                    for leaf, leaf_count in leaves(master, trail | {name}).items():
                        total[leaf] += count * leaf_count
                else:
                    total[master] += count
            cache[name] = total
        return cache[name]

    return leaves(top, frozenset())


def find_top(modules, requested):
    if requested:
        if requested not in modules:
            raise NetlistError(f"top module {requested} is not in the netlist")
        return requested
    used = {master for counts in modules.values() for master in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top from {sorted(tops)}: give --top")
    return tops[0]


# ------------------------------------------------------------------------------
# Counting
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold flavour.")
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--macro", action="append", default=[], help="master taken as a macro")
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="percent of counted cells")
    parser.add_argument("--report", help="also write the table to this file")
    options = parser.parse_args()

    try:
        modules = read_netlist(options.netlist)
        top = find_top(modules, options.top)
        masters = flatten(modules, top)
    except (OSError, NetlistError) as error:
        print(f"check_vt: FAIL, {options.netlist}: {error}")
        return 1

    by_flavour = Counter({name: 0 for name in FLAVOURS.values()})
    macros = Counter()
    physical = Counter()
    unknown = []
    for master, count in sorted(masters.items()):
        match = KIT_CELL.match(master)
        if match and PHYSICAL.match(master):
            physical[PHYSICAL.match(master).group(1)] += count
        elif match and match.group(2) in FLAVOURS:
            by_flavour[FLAVOURS[match.group(2)]] += count
        elif master in options.macro:
            macros[master] += count
        else:
            unknown.append(f"{master} ({count})")

    counted = sum(by_flavour.values())
    lines = [f"netlist {options.netlist}, top {top}", "", f"{'flavour':<8} {'cells':>8} {'share':>7}"]
    for flavour, count in by_flavour.items():
        share = 100.0 * count / counted if counted else 0.0
        lines.append(f"{flavour:<8} {count:>8} {share:>6.1f}%")
    lines.append(f"{'counted':<8} {counted:>8}")
    lines.append("")
    lines.append("not counted, macros:   " + (", ".join(f"{name} {count}" for name, count in sorted(macros.items())) or "none"))
    lines.append("not counted, physical: " + (", ".join(f"{name}* {count}" for name, count in sorted(physical.items())) or "none"))

    failures = []
    if unknown:
        failures.append("masters that are neither kit cells nor listed macros: " + ", ".join(unknown))
    if counted == 0:
        failures.append("no standard cell found")
    slvt_share = 100.0 * by_flavour["SLVT"] / counted if counted else 0.0
    if slvt_share > options.slvt_limit:
        failures.append(f"SLVT share {slvt_share:.1f}% exceeds {options.slvt_limit:.1f}%")

    verdict = "FAIL, " + "; ".join(failures) if failures else f"PASS, SLVT {slvt_share:.1f}% of {counted} cells (limit {options.slvt_limit:.1f}%)"
    lines.append("")
    lines.append(f"check_vt: {verdict}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.report:
        with open(options.report, "w", encoding="utf-8") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
