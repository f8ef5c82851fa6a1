#!/usr/bin/env python3
"""Synchronizer pairs on the scan chains: every first stage that is on a chain is directly followed by its own
second stage, so that no scan link or scan output hangs on a node that may be metastable."""

import argparse
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from check_full_scan import CheckError, read_description, read_netlist  # noqa: E402

STAGE = re.compile(r"^(?P<prefix>(?:.*\.)?)stage(?P<stage>[12])_reg(?P<bit>\[\d+\])?(?P<tail>\$\S*)?$")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
FLOP = re.compile(r"^(DFF|SDF)")


def pairs_of(instances):
    """(first, second) instance names of every synchronizer, with the second's D pin fed from the first."""
    stages = {1: {}, 2: {}}
    for name, (cell, pins) in instances.items():
        match = STAGE.match(name)
        if match and FLOP.match(cell):
            key = (match["prefix"], match["bit"] or "")
            if key in stages[int(match["stage"])]:
                raise CheckError(f"two stage {match['stage']} flops for {key}")
            stages[int(match["stage"])][key] = name
    drivers = {}
    for name, (cell, pins) in instances.items():
        if PASS_THROUGH.match(cell) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = pins["A"]
    pairs = []
    for key, first in sorted(stages[1].items()):
        second = stages[2].get(key)
        if second is None:
            raise CheckError(f"{first} has no second stage")
        output = instances[first][1].get("QN", instances[first][1].get("Q"))
        data = instances[second][1].get("D")
        # back from the D pin through the inverter and any buffers that synthesis and hold repair put in
        for _ in range(8):
            if data is None or data == output:
                break
            data = drivers.get(data)
        if output is None or data != output:
            raise CheckError(f"{second} is not fed from {first}")
        pairs.append((first, second))
    if len(stages[2]) != len(pairs):
        raise CheckError(f"{len(stages[2])} second stages for {len(pairs)} first stages")
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the layout")
    parser.add_argument("--chains", required=True, help="chain description of the same layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    try:
        instances, _ = read_netlist(args.netlist)
        chains = read_description(args.chains)
        pairs = pairs_of(instances)
    except (CheckError, OSError) as error:
        print(f"SYNC PAIRS FAIL: {error}")
        return 1

    place = {}
    for index, _, _, _, _, _, flops in chains:
        for position, flop in enumerate(flops):
            place[flop[0]] = (index, position, flops)

    split = 0
    on_chains = 0
    for first, second in pairs:
        if first not in place:
            if second in place or instances[first][0].startswith("SDF"):
                lines.append(f"FAIL {first}: a scan flop off the chains")
                split += 1
            else:
                lines.append(f"off the chains {first} -> {second}")
            continue
        on_chains += 1
        index, position, flops = place[first]
        if position + 1 == len(flops):
            lines.append(f"FAIL {first}: ends chain {index}, {second} is elsewhere")
            split += 1
        elif flops[position + 1][0] != second:
            where = f"chain {place[second][0]} position {place[second][1] + 1}" if second in place else "on no chain"
            lines.append(f"FAIL {first}: chain {index} position {position + 1} is followed by "
                         f"{flops[position + 1][0]}, and {second} is at {where}")
            split += 1
        else:
            lines.append(f"pass {first} -> {second}, chain {index} positions {position + 1} and {position + 2}")

    if not on_chains:
        lines.append("FAIL no synchronizer pair is on a chain")
        split += 1
    verdict = "FAIL" if split else "PASS"
    lines.append(f"SYNC PAIRS {verdict}: {len(pairs)} synchronizers, {on_chains} on the chains, {split} split")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith("pass"):
            print(line)
    return 1 if split else 0


if __name__ == "__main__":
    sys.exit(main())
