#!/usr/bin/env python3
"""Writes a file list of the kit's cell models for every threshold flavour of a netlist."""

import argparse
import os
import re
import sys

# The kit ships models for the regular flavour only. The low and super-low
# flavours share their logic, so we rename copies of the regular models.
FLAVOURS = ("L", "SL")
SUFFIX = re.compile(r"_ASAP7_75t_R\b")
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)

# dff.v redefines some flops without their tables, for another simulator
SKIPPED = {"dff.v"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's regular-flavour models")
    parser.add_argument("--out", required=True, help="folder for the copies and the file list")
    args = parser.parse_args()

    models = sorted(name for name in os.listdir(args.kit) if name.endswith(".v") and name not in SKIPPED)
    if not models:
        sys.exit(f"cell_models: no models in {args.kit}")

    os.makedirs(args.out, exist_ok=True)
    files = []
    for name in models:
        path = os.path.join(args.kit, name)
        with open(path) as source:
            text = source.read()
        files.append(os.path.abspath(path))

        # Primitives keep their names, so the copies leave them out.
        cells = PRIMITIVE.sub("", text)
        if not SUFFIX.search(cells):
            sys.exit(f"cell_models: no regular-flavour cell in {path}")
        for flavour in FLAVOURS:
            copy = os.path.join(args.out, name.replace(".v", f"_{flavour}.v"))
            with open(copy, "w") as target:
                target.write(SUFFIX.sub(f"_ASAP7_75t_{flavour}", cells))
            files.append(os.path.abspath(copy))

    with open(os.path.join(args.out, "cells.f"), "w") as listing:
        listing.write("\n".join(files) + "\n")


if __name__ == "__main__":
    main()
