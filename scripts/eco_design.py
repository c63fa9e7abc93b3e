#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_design.py     design description of a patched copy of the tree
# ------------------------------------------------------------------------------
"""Writes the design JSON of a patched copy with every path led by the copy's
folder, since sign-off reads the paths from the project's root."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="folder of the copy, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    prefix = args.copy.rstrip("/") + "/"
    try:
        with open(prefix + "design.json") as handle:
            design = json.load(handle)
        design["files"] = [prefix + name for name in design["files"]]
        design["inc"] = [prefix + name for name in design["inc"]]
        design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
        design["bench"]["inc"] = [prefix + name for name in design["bench"]["inc"]]
        design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
        design["spec"] = prefix + design["spec"]
        design["model"] = prefix + design["model"]
    except (OSError, KeyError, TypeError, ValueError) as error:
        sys.exit(f"eco_design: FAIL, {prefix}design.json: {error}")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {args.out} written, {len(design['files'])} RTL files")


if __name__ == "__main__":
    main()
