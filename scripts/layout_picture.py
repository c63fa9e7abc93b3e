#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# layout_picture.py     placement picture of a DEF, coloured by unit
# ------------------------------------------------------------------------------
"""Draws the die of a placed or routed DEF as a PNG: macros in grey with a
dark outline, and standard cells coloured by the top-level unit that they
belong to, brighter where they are denser. Physical cells are left out."""

import argparse
import re
import struct
import sys
import zlib

import numpy

# Unit colours, by instance prefix
UNITS = [
    ("u_ingest",       (255, 255, 255)),
    ("u_datapath",     (64, 160, 255)),
    ("u_tile_accum",   (80, 220, 120)),
    ("u_classifier",   (255, 170, 40)),
    ("u_cluster",      (255, 80, 200)),
    ("u_report_queue", (200, 120, 255)),
    ("u_shadow",       (255, 240, 80)),
    ("u_regs",         (255, 60, 60)),
    ("",               (150, 150, 150)),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TAP_|PHY_|WELLTAP)")
MACRO_SIZES = {"fakeram_256x64": (16.72, 42.0), "fakeram7_64x256": (33.25, 46.8)}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=0.4)
    arguments = parser.parse_args()

    units_per_um = None
    die = None
    cells = []
    macros = []
    in_components = False
    pending = ""
    with open(arguments.def_file) as handle:
        for line in handle:
            if units_per_um is None and line.startswith("UNITS DISTANCE MICRONS"):
                units_per_um = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2] / units_per_um, numbers[3] / units_per_um
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                pending += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending, re.S)
                pending = ""
                if not match:
                    continue
                name, master = match.group(1), match.group(2)
                x = float(match.group(3)) / units_per_um
                y = float(match.group(4)) / units_per_um
                if master in MACRO_SIZES:
                    macros.append((x, y, *MACRO_SIZES[master]))
                elif not PHYSICAL.match(name) and not PHYSICAL.match(master):
                    cells.append((name, x, y))
    if units_per_um is None or die is None or not cells:
        sys.exit("layout_picture: the DEF has no units, die area or placed cells")

    scale = arguments.um_per_pixel
    width = int(die[0] / scale) + 1
    height = int(die[1] / scale) + 1
    counts = numpy.zeros((len(UNITS), height, width), dtype=numpy.float32)
    for name, x, y in cells:
        clean = name.lstrip("\\")
        unit = next(index for index, (prefix, _) in enumerate(UNITS) if clean.startswith(prefix))
        counts[unit, height - 1 - int(y / scale), int(x / scale)] += 1

    # Smooth over a box of pixels, so density shows as brightness. Gates lose
    # their unit's name in a flat netlist, so a pixel takes the unit of the
    # named registers around it and grey only where none is near.
    reach = 4
    padded = numpy.pad(counts, ((0, 0), (reach, reach), (reach, reach)))
    span = 2 * reach + 1
    smooth = sum(padded[:, dy:dy + height, dx:dx + width] for dy in range(span) for dx in range(span))
    total = smooth.sum(axis=0)
    named = smooth[:-1]
    winner = numpy.where(named.sum(axis=0) > 0, named.argmax(axis=0), len(UNITS) - 1)
    palette = numpy.array([colour for _, colour in UNITS], dtype=numpy.float32)
    level = numpy.clip(total / max(1.0, numpy.percentile(total[total > 0], 90)), 0.0, 1.0)
    image = (palette[winner] * level[..., None] * 0.85).astype(numpy.uint8)

    for x, y, macro_width, macro_height in macros:
        left = int(x / scale)
        right = int((x + macro_width) / scale)
        top = height - 1 - int((y + macro_height) / scale)
        bottom = height - 1 - int(y / scale)
        image[top:bottom + 1, left:right + 1] = (110, 110, 118)
        image[top:bottom + 1, [left, right]] = (30, 30, 36)
        image[[top, bottom], left:right + 1] = (30, 30, 36)

    image[[0, -1], :] = (200, 200, 200)
    image[:, [0, -1]] = (200, 200, 200)
    write_png(arguments.out, image)
    print(f"layout_picture: {len(cells)} cells, {len(macros)} macros, {width} x {height} pixels")


if __name__ == "__main__":
    main()
