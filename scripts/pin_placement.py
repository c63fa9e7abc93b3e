#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pin_placement.py     signal pin shapes of a layout as a floorplan script
# ------------------------------------------------------------------------------
"""Writes the signal pins of a DEF as a Tcl script that draws exactly those
pins in a new floorplan: layer, rectangle and placement status of each.

    pin_placement.py --def FINAL.def --out flow/pins_release_1_1.tcl
    pin_placement.py --def FINAL.def --die WIDTH HEIGHT --out flow/pins_compact.tcl

With --die, the pins go to a smaller die of WIDTH x HEIGHT um: east pins move
with the east edge, and each edge's pins keep their order, spaced along the
edge in proportion to the core height, on the same track grid and never
closer than in the reference.
"""

import argparse
import re
import sys

PIN = re.compile(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", re.S)
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_pins(path):
    text = open(path, encoding="latin-1").read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and section):
        raise ValueError(f"{path}: no UNITS or PINS section")
    pins = []
    for name, body in PIN.findall(section.group(1)):
        if "+ SPECIAL" in body:
            continue
        layers = LAYER.findall(body)
        place = PLACE.search(body)
        if len(layers) != 1 or not place:
            raise ValueError(f"{path}: pin {name} has {len(layers)} shapes and {'a' if place else 'no'} placement")
        status, x, y, orient = place.groups()
        if orient != "N":
            raise ValueError(f"{path}: pin {name} has orientation {orient}, only N is read")
        layer, x1, y1, x2, y2 = layers[0]
        x, y = int(x), int(y)
        # The database calls DEF's FIXED status FIRM.
        status = {"PLACED": "PLACED", "FIXED": "FIRM"}[status]
        pins.append((name.replace("\\", ""), layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2), status))
    return int(units.group(1)), pins


def read_die(path):
    text = open(path, encoding="latin-1").read()
    die = re.search(r"^DIEAREA\s+\(\s*0\s+0\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)\s*;", text, re.M)
    if not die:
        raise ValueError(f"{path}: no DIEAREA from the origin")
    return int(die.group(1)), int(die.group(2))


def move_pins(pins, die, new_die, margin):
    """Pins of a die moved onto a smaller one, edge by edge, in their order."""
    width, height = die
    new_width, new_height = new_die
    scale = (new_height - 2 * margin) / (height - 2 * margin)
    moved = []
    for side in ("west", "east"):
        edge = [p for p in pins if (p[2] == 0) == (side == "west")]
        if side == "west" and any(p[4] >= width // 2 for p in edge):
            raise ValueError("a west pin reaches past the middle of the die")
        if side == "east" and any(p[4] != width for p in edge):
            raise ValueError("a pin lies on neither the west nor the east edge")
        edge.sort(key=lambda p: p[3])
        gaps = [b[3] - a[3] for a, b in zip(edge, edge[1:])]
        spacing = min(gaps) if gaps else 0
        if gaps and spacing <= 0:
            raise ValueError(f"two {side} pins share a track")
        grid = 64
        last = None
        for name, layer, x1, y1, x2, y2, status in edge:
            phase = y1 % grid
            y = margin + (y1 - margin) * scale
            y = phase + round((y - phase) / grid) * grid
            if last is not None:
                y = max(y, last + spacing)
            last = y
            shift = new_width - width if side == "east" else 0
            moved.append((name, layer, x1 + shift, y, x2 + shift, y + y2 - y1, status))
        if last is not None and last + (edge[-1][5] - edge[-1][3]) > new_height - margin:
            raise ValueError(f"the {side} pins run past the core on the new die")
    return moved


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="a new die in um, onto which the pins are moved")
    parser.add_argument("--margin", type=float, default=2.16, help="core margin in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        units, pins = read_pins(args.def_file)
        if args.die:
            new_die = tuple(round(v * units) for v in args.die)
            pins = move_pins(pins, read_die(args.def_file), new_die, round(args.margin * units))
    except (OSError, ValueError) as error:
        print(f"pin_placement: ERROR {error}")
        return 2
    if not pins:
        print(f"pin_placement: ERROR {args.def_file} has no signal pins")
        return 2

    name = args.out.rsplit("/", 1)[-1]
    lines = [
        "# " + "-" * 78,
        f"# {name}     signal pins drawn as in a reference layout",
        "# " + "-" * 78,
        "#",
        f"# Generated by scripts/pin_placement.py from {args.def_file}"
        + (f", moved onto a die of {args.die[0]:.3f} x {args.die[1]:.3f} um" if args.die else "") + "; do not edit.",
        f"# Coordinates in database units, {units} to the micron.",
        "",
        "proc copy_pin {name layer x1 y1 x2 y2 status} {",
        "    set block [ord::get_db_block]",
        "    set term [$block findBTerm $name]",
        "    if {$term eq \"NULL\"} { error \"pins: no port $name\" }",
        "    if {[llength [$term getBPins]]} { error \"pins: port $name already has a pin\" }",
        "    set pin [odb::dbBPin_create $term]",
        "    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2",
        "    $pin setPlacementStatus $status",
        "}",
        "",
        f"if {{[[ord::get_db_block] getDbUnitsPerMicron] != {units}}} {{ error \"pins: database units differ\" }}",
    ]
    lines.extend(f"copy_pin {{{p[0]}}} {p[1]} {p[2]} {p[3]} {p[4]} {p[5]} {p[6]}" for p in pins)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"pin_placement: wrote {args.out}, {len(pins)} signal pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
