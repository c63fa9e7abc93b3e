#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_withdrawn.py     no trace of the withdrawn SRAM shape
# ------------------------------------------------------------------------------
"""Fail if the withdrawn macro fakeram_256x128 appears in a set-up folder,
a netlist, a DEF or a GDS.

    check_withdrawn.py [--kit DIR]... [--netlist V]... [--def DEF]... [--gds GDS]...

Exit 0 when every input was read and none holds the name, 1 when one does,
2 when an input is missing or can't be read.
"""

import argparse
import gzip
import os
import re
import sys

WITHDRAWN = re.compile(rb"fakeram7?_256x128")
CHUNK = 1 << 22
OVERLAP = 64


def open_any(path):
    with open(path, "rb") as handle:
        magic = handle.read(2)
    return gzip.open(path, "rb") if magic == b"\x1f\x8b" else open(path, "rb")


def scan_file(path):
    """Return the byte offsets (of the unpacked stream) where the name occurs."""
    hits = []
    with open_any(path) as handle:
        offset = 0
        tail = b""
        while True:
            block = handle.read(CHUNK)
            if not block:
                break
            data = tail + block
            for match in WITHDRAWN.finditer(data):
                hits.append(offset - len(tail) + match.start())
            tail = data[-OVERLAP:]
            offset += len(block)
    return sorted(set(hits))


def line_of(path, offset):
    with open_any(path) as handle:
        data = handle.read(offset + 200)
    start = data.rfind(b"\n", 0, offset) + 1
    end = data.find(b"\n", offset)
    text = data[start:end if end >= 0 else len(data)]
    return data.count(b"\n", 0, offset) + 1, text.decode("latin-1", "replace").strip()[:120]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", action="append", default=[], help="set-up folder, searched whole")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--def", dest="defs", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    args = parser.parse_args()

    files = []
    problems = []
    findings = []

    for folder in args.kit:
        if not os.path.isdir(folder):
            problems.append(f"{folder}: no such folder")
            continue
        count = 0
        for base, dirs, names in os.walk(folder, followlinks=True):
            for name in dirs + names:
                if WITHDRAWN.search(name.encode()):
                    findings.append(f"{os.path.join(base, name)}: withdrawn shape in the file name")
            for name in names:
                files.append(os.path.join(base, name))
                count += 1
        if count == 0:
            problems.append(f"{folder}: folder is empty")

    for path in args.netlist + args.defs + args.gds:
        if not os.path.isfile(path):
            problems.append(f"{path}: no such file")
        elif os.path.getsize(path) == 0:
            problems.append(f"{path}: file is empty")
        else:
            files.append(path)

    if not files and not problems:
        problems.append("nothing to check")

    for path in files:
        try:
            hits = scan_file(path)
        except (OSError, EOFError, gzip.BadGzipFile) as error:
            problems.append(f"{path}: {error}")
            continue
        for offset in hits[:5]:
            line, text = line_of(path, offset)
            findings.append(f"{path}:{line}: {text}")
        if len(hits) > 5:
            findings.append(f"{path}: {len(hits) - 5} more")

    for problem in problems:
        print(f"check_withdrawn: ERROR {problem}")
    for finding in findings:
        print(f"check_withdrawn: FOUND {finding}")

    if problems:
        print(f"check_withdrawn: FAIL, {len(problems)} input(s) could not be read")
        return 2
    if findings:
        print(f"check_withdrawn: FAIL, fakeram_256x128 found ({len(findings)} places)")
        return 1
    print(f"check_withdrawn: PASS, {len(files)} files without fakeram_256x128")
    return 0


if __name__ == "__main__":
    sys.exit(main())
