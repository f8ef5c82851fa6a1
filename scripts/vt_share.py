#!/usr/bin/env python3
"""Counts the cells of a netlist or DEF by threshold flavour and fails above the SLVT limit."""

import argparse
import os
import re
import sys

LIMIT_PERCENT = 35.0
FLAVOUR = re.compile(r"_ASAP7_75t_([A-Z]+)$")

# Taps, fill and decap carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def fail(message):
    sys.exit(f"vt_share: {message}")


def def_masters(path):
    masters = []
    declared = None
    inside = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif inside and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                if len(words) < 3:
                    fail(f"{path}: unparsed component: {line.strip()}")
                masters.append(words[2])
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if inside:
        fail(f"{path}: COMPONENTS section not closed")
    if len(masters) != declared:
        fail(f"{path}: {len(masters)} components read, {declared} declared")
    return masters


def verilog_masters(path):
    masters = []
    ended = False
    with open(path) as netlist:
        for line in netlist:
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in VERILOG_KEYWORDS:
                masters.append(match.group(1))
            if line.strip() == "endmodule":
                ended = True
    if not ended:
        fail(f"{path}: no endmodule, the netlist is cut short")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or DEF (.def)")
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        fail(f"{args.design}: no such file")
    if args.design.endswith(".def"):
        masters = def_masters(args.design)
    elif args.design.endswith(".v"):
        masters = verilog_masters(args.design)
    else:
        fail(f"{args.design}: neither .v nor .def")

    # Kit cells of another flavour count in the total; macros are left out.
    counts = {flavour: 0 for flavour in NAMES}
    physical = 0
    others = {}
    for master in masters:
        if PHYSICAL.match(master):
            physical += 1
            continue
        match = FLAVOUR.search(master)
        if match:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
        else:
            others[master] = others.get(master, 0) + 1

    total = sum(counts.values())
    if total == 0:
        fail(f"{args.design}: no standard cells found")
    share = 100.0 * counts["SL"] / total

    print(f"{args.design}: {total} cells")
    for flavour, count in counts.items():
        print(f"  {NAMES.get(flavour, flavour):5} {count:7d} {100.0 * count / total:6.1f}%")
    print(f"  left out: {physical} taps, fill and decap; " +
          (", ".join(f"{count} {master}" for master, count in sorted(others.items())) or "no other cells"))

    verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
    print(f"SLVT SHARE {verdict}: {share:.1f}% of cells, limit {LIMIT_PERCENT:.0f}%")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
