#!/usr/bin/env python3
"""Signal nets whose wiring differs between two routed DEFs, counted and measured by layer."""

import argparse
import re
import sys
from collections import defaultdict


def read_nets(path):
    """{net: {layer: set of segments and vias}} from the NETS section, in database units."""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no NETS section")
    nets = {}
    for statement in section.group(1).split(";")[:-1]:
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        wiring = defaultdict(set)
        vias = defaultdict(int)
        for path_text in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
            tokens = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|RECT\s*\([^)]*\)|([A-Za-z_][\w.]*)", path_text)
            layer, point = None, None
            for x, y, word in tokens:
                if word:
                    if word in ("MASK", "TAPER", "TAPERRULE", "SHAPE", "STRIPE", "VIRTUAL"):
                        continue
                    if layer is None:
                        layer = word
                    else:
                        wiring[f"via {word}"].add(point)
                        vias[word] += 1
                    continue
                if not x:
                    continue
                here = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y)) if point else (int(x), int(y))
                if point is not None and here != point:
                    wiring[layer].add((min(point, here), max(point, here)))
                point = here
        wiring["vias"] = dict(vias)
        nets[name] = wiring
    return nets


def length(segments):
    return sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in segments if isinstance(a, tuple))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--units", type=int, default=1000, help="database units a micron")
    args = parser.parse_args()

    before, after = read_nets(args.before), read_nets(args.after)
    changed = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
    new = [name for name in changed if name not in before]
    print(f"signal nets: {len(before)} before, {len(after)} after; {len(changed)} differ, {len(new)} of them new")

    rows = defaultdict(lambda: [0, 0.0, 0.0])
    for name in changed:
        old, now = before.get(name, {}), after.get(name, {})
        for layer in old.keys() | now.keys():
            if layer.startswith("via") or old.get(layer) == now.get(layer):
                continue
            row = rows[layer]
            row[0] += 1
            row[1] += length(old.get(layer, ())) / args.units
            row[2] += length(now.get(layer, ())) / args.units
    print(f"{'layer':6} {'nets':>5} {'before um':>10} {'after um':>10}")
    for layer in sorted(rows, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        count, was, now = rows[layer]
        print(f"{layer:6} {count:5d} {was:10.1f} {now:10.1f}")

    cuts = defaultdict(lambda: [0, 0, 0])
    for name in changed:
        old, now = before.get(name, {}).get("vias", {}), after.get(name, {}).get("vias", {})
        for via in old.keys() | now.keys():
            if old.get(via) != now.get(via) or before.get(name, {}).get(f"via {via}") != after.get(name, {}).get(f"via {via}"):
                cuts[via][0] += 1
            cuts[via][1] += old.get(via, 0)
            cuts[via][2] += now.get(via, 0)
    print(f"{'via':10} {'nets':>5} {'before':>7} {'after':>7}")
    for via in sorted(cuts):
        count, was, now = cuts[via]
        print(f"{via:10} {count:5d} {was:7d} {now:7d}")
    print("nets: " + " ".join(changed))


if __name__ == "__main__":
    main()
