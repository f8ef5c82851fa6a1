#!/usr/bin/env python3
"""Endpoint tables of scripts/slack_groups.tcl grouped by unit and by kind of path."""

import argparse
import collections
import pathlib
import re
import sys

LANE = re.compile(r"g_lane\[(\d+)\]")
BROADCAST_SOURCES = ("u_scalar", "u_sequencer", "u_config_sync", "u_row_stats")
MEMORY_WRAPPERS = ("u_row_buffer_a", "u_row_buffer_b", "u_exp_buffer", "u_gamma_beta")
KINDS = ("lane multiplier", "lane, other logic", "broadcast to the lanes", "memory read registers to the lanes",
         "scalar unit internal", "row statistics squarer", "reduction tree", "input port to register",
         "register to output port", "memory output", "memory input", "clock-gate enable",
         "crossing between clk and hclk")
MULTIPLIER_CELLS = re.compile(r"^(FA|HA|MAJ)")
WORST_SHOWN = 3
PATH_LINES = 6


class Table:
    def __init__(self, path):
        self.path = pathlib.Path(path)
        lines = self.path.read_text().splitlines()
        if len(lines) < 2 or not lines[0].startswith("# "):
            sys.exit(f"slack_groups: {path} has no header")
        self.source = lines[0][2:]
        match = re.search(r"(\d+) setup endpoints, worst (-?[\d.]+) ps, limit (-?[\d.]+) ps", self.source)
        if not match:
            sys.exit(f"slack_groups: {path} does not name its endpoint count and worst slack")
        self.timed = int(match.group(1))
        self.worst = float(match.group(2))
        self.limit = float(match.group(3))
        names = lines[1].split("\t")
        self.rows = [dict(zip(names, line.split("\t"))) for line in lines[2:]]
        for row in self.rows:
            row["slack"] = float(row["slack"])
            row["depth"] = int(row["depth"])
            row["data_delay"] = float(row["data_delay"])
        self.paths = collections.defaultdict(list)
        paths_file = self.path.with_name(self.path.stem + "_paths.tsv")
        if self.rows and not paths_file.is_file():
            sys.exit(f"slack_groups: no path file {paths_file}")
        if self.rows:
            for line in paths_file.read_text().splitlines():
                endpoint, pin, master, arrival = line.split("\t")
                self.paths[endpoint].append((pin, master, float(arrival)))


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def unit(pin):
    """The RTL unit that a register, macro or port belongs to."""
    name = instance(pin)
    if name is None:
        for prefix, label in (("in_", "input stream pins"), ("out_", "output stream pins"),
                              ("ahb_", "AHB-Lite pins"), ("scan_", "scan pins")):
            if pin.startswith(prefix):
                return label
        return "other pins"
    parts = name.split(".")
    if parts[0] != "u_nlu":
        return "top level (spares, buffers)"
    found = []
    for part in parts[1:-1]:
        if LANE.fullmatch(part):
            continue
        if not part.startswith("u_") or part.startswith("u_sram"):
            break
        found.append(part)
    if not found:
        return "u_nlu"
    if found[0] == "u_row_stats" and len(found) > 1:
        return ".".join(found[:2])
    return found[0]


def lane(pin):
    match = LANE.search(pin)
    return int(match.group(1)) if match else None


def unit_label(pin):
    name = unit(pin)
    return f"g_lane[*].{name}" if lane(pin) is not None else name


def row_unit(row):
    """Output ports count with the unit that drives them."""
    if row["end_kind"] == "port":
        return unit_label(row["startpoint"])
    return unit_label(row["endpoint"])


def kind(row, path):
    start, end = row["startpoint"], row["endpoint"]
    if row["start_kind"] == "port":
        return "input port to register"
    if row["end_kind"] == "port":
        return "register to output port"
    if row["start_clock"] != row["end_clock"]:
        return "crossing between clk and hclk"
    if row["start_kind"].startswith("memory"):
        return "memory output"
    if row["end_kind"].startswith("memory"):
        return "memory input"
    if row["end_kind"].startswith("cell ICG"):
        return "clock-gate enable"
    start_lane, end_lane = lane(start), lane(end)
    adders = sum(1 for _, master, _ in path if MULTIPLIER_CELLS.match(master))
    if start_lane is None and end_lane is not None:
        if unit(start) in BROADCAST_SOURCES:
            return "broadcast to the lanes"
        if unit(start) in MEMORY_WRAPPERS:
            return "memory read registers to the lanes"
        return "other unit to the lanes"
    if start_lane is not None and end_lane is not None:
        if start_lane != end_lane or unit(start) != unit(end):
            return "between lanes or lane units"
        return "lane multiplier" if adders >= 3 else "lane, other logic"
    if unit(end).startswith("u_row_stats.u_") or unit(end) == "u_exp_sum":
        return "reduction tree"
    if start_lane is not None:
        return "lanes to a common unit"
    if unit(start) == unit(end) == "u_scalar":
        return "scalar unit internal"
    if unit(end) == "u_row_stats" and adders >= 3:
        return "row statistics squarer"
    return "other units"


def slvt_share(path):
    cells = [master for _, master, _ in path if master != "port"]
    if not cells:
        return 0.0
    return 100.0 * sum(1 for master in cells if master.endswith("_SL")) / len(cells)


def flavour_delay(path):
    """Delay of the path's LVT and RVT cells, each with the wire before it, in ps."""
    delays = {"L": 0.0, "R": 0.0}
    for (_, _, before), (_, master, arrival) in zip(path, path[1:]):
        flavour = master.rsplit("_", 1)[-1]
        if flavour in delays:
            delays[flavour] += arrival - before
    return delays


def short_path(path):
    """The first and last cells of a path, with the arrival at each output, in ps."""
    steps = [f"    {arrival:8.1f}  {pin} ({master})" for pin, master, arrival in path]
    if len(steps) <= PATH_LINES:
        return steps
    half = PATH_LINES // 2
    return steps[:half] + [f"    ... {len(steps) - PATH_LINES} more cells ..."] + steps[-half:]


def summary(rows, key):
    groups = collections.defaultdict(list)
    for row in rows:
        groups[key(row)].append(row)
    ordered = sorted(groups.items(), key=lambda item: min(row["slack"] for row in item[1]))
    return ordered


def print_table(title, groups, empty=()):
    print(title)
    print(f"  {'group':44s} {'endpoints':>9s} {'WNS ps':>9s} {'TNS ps':>11s}")
    for name, rows in groups:
        print(f"  {name:44s} {len(rows):9d} {min(r['slack'] for r in rows):9.1f} "
              f"{sum(min(r['slack'], 0.0) for r in rows):11.1f}")
    for name in empty:
        if name not in dict(groups):
            print(f"  {name:44s} {0:9d} {'-':>9s} {'-':>11s}")
    print()


def print_worst(title, groups, table):
    print(title)
    for name, rows in groups:
        rows = sorted(rows, key=lambda row: row["slack"])
        print(f"  {name}: {len(rows)} endpoints, WNS {rows[0]['slack']:.1f} ps")
        for row in rows[:WORST_SHOWN]:
            path = table.paths[row["endpoint"]]
            delays = flavour_delay(path)
            print(f"    {row['slack']:7.1f} ps  depth {row['depth']:2d}  data {row['data_delay']:6.1f} ps  "
                  f"SLVT {slvt_share(path):3.0f}% of cells  LVT {delays['L']:5.1f} ps  RVT {delays['R']:5.1f} ps  "
                  f"{row['group']}")
            print(f"      from {row['startpoint']}")
            print(f"      to   {row['endpoint']}")
        print("\n".join(short_path(table.paths[rows[0]["endpoint"]])))
    print()


def report(table):
    print(f"== {table.path.name}: {table.source}")
    print(f"   {len(table.rows)} of {table.timed} setup endpoints under {table.limit:g} ps, "
          f"worst {table.worst:.2f} ps")
    if not table.rows:
        print()
        return
    # Rebase the slack on the limit, so that a view at 1.0 ns with a limit of 91 ps reads like one at 0.909 ns.
    rows = [dict(row, slack=row["slack"] - table.limit) for row in table.rows]
    for row in rows:
        row["kind"] = kind(row, table.paths[row["endpoint"]])
        row["unit"] = row_unit(row)
    if table.limit:
        print(f"   slacks below are the timed slack minus {table.limit:g} ps")
    print()
    by_unit = summary(rows, lambda row: row["unit"])
    by_kind = summary(rows, lambda row: row["kind"])
    print_table("By unit", by_unit)
    print_table("By kind of path", by_kind, KINDS)
    print_table("By unit and kind", summary(rows, lambda row: f"{row['unit']}: {row['kind']}"))
    print_table("By lane, lane units only", summary(
        [row for row in rows if lane(row["endpoint"]) is not None], lambda row: f"lane {lane(row['endpoint'])}"))
    print_table("By path group", summary(rows, lambda row: row["group"]))
    print_worst("Worst paths by unit", by_unit, table)
    print_worst("Worst paths by kind", by_kind, table)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="tables to group")
    parser.add_argument("--count", action="append", default=[], help="a table whose endpoints are only counted")
    parser.add_argument("--check", help="a table whose worst slack must equal the reference")
    parser.add_argument("--reference", type=float, help="the reference worst slack, ps")
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
    args = parser.parse_args()

    if args.check:
        checked = Table(args.check)
        gap = checked.worst - args.reference
        print(f"cross-check: {checked.path.name} worst slack {checked.worst:.2f} ps against {args.reference:g} ps, "
              f"{gap:+.2f} ps")
        if abs(gap) > args.tolerance:
            print(f"cross-check FAIL: off by more than {args.tolerance:g} ps")
            sys.exit(1)
    for path in args.count:
        counted = Table(path)
        print(f"count: {counted.path.name}: {len(counted.rows)} of {counted.timed} setup endpoints under "
              f"{counted.limit:g} ps, worst {counted.worst:.2f} ps ({counted.source})")
    print()
    for path in args.tables:
        report(Table(path))


if __name__ == "__main__":
    main()
