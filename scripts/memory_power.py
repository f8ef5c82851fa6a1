#!/usr/bin/env python3
"""Memory power on the workload, from a sign-off result folder of the block

Splits each memory macro's power into its clock pins, its other pins and
leakage, with the read and write duty of its registered requests, and prints
the block's own power groups. Usage: memory_power.py SIGNOFF_FOLDER
"""

import json
import re
import sys
from pathlib import Path

CLOCK_PINS = ("rclk", "wclk")
REQUEST_PINS = {"rclk": "ren_in", "wclk": "wen_in"}
CLOCK_PORTS = ("clk", "hclk")


def fail(message):
    print(f"MEMORY POWER FAIL: {message}")
    sys.exit(1)


def pin_energies(liberty):
    """Mean of rise and fall energy (pJ) of each pin with an internal_power group"""
    energies = {}
    pin = None
    table = None
    for line in liberty.read_text().splitlines():
        found = re.match(r"\s*pin\s*\(\s*(\w+)\s*\)", line)
        if found:
            pin = found.group(1)
        found = re.match(r"\s*(rise_power|fall_power)\s*\(", line)
        if found:
            table = found.group(1)
        found = re.match(r'\s*values\s*\(\s*"([^"]*)"', line)
        if found and table and pin:
            values = {float(value) for value in found.group(1).split(",")}
            if len(values) != 1:
                fail(f"{liberty}: {pin} {table} depends on slew or load, which this split does not model")
            energies.setdefault(pin, {})[table] = values.pop()
            table = None
    return {pin: (tables["rise_power"] + tables["fall_power"]) / 2
            for pin, tables in energies.items() if set(tables) == {"rise_power", "fall_power"}}


def activities(path):
    """Toggle rate (1/s) and share of time high of every net or pin that sign-off annotated"""
    result = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    lines = path.read_text().splitlines()
    # the values, then the loop that applies them
    body = [line for line in lines if not line.startswith('set "::so::activity(')]
    if not body or not body[0].startswith("foreach {objects setter}"):
        fail(f"{path}: unexpected layout")
    for line in lines[:len(lines) - len(body)]:
        found = pattern.match(line)
        if not found:
            fail(f"{path}: unparsed line: {line[:80]}")
        result[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    return result


def main():
    if len(sys.argv) != 2:
        fail("usage: memory_power.py SIGNOFF_FOLDER")
    folder = Path(sys.argv[1])
    instances = folder / "power" / "instances.tsv"
    liberty = folder / "power" / "macro0.lib"
    activity = folder / "activity" / "activity.tcl"
    report = folder / "report.json"
    for path in (instances, liberty, activity, report):
        if not path.is_file():
            fail(f"{path} is missing")

    energy = pin_energies(liberty)
    for pin in CLOCK_PINS:
        if pin not in energy:
            fail(f"{liberty}: no internal power on {pin}")
    toggles = activities(activity)
    clock_rates = {port: toggles[port][0] / 2 for port in CLOCK_PORTS if port in toggles}
    if len(clock_rates) != len(CLOCK_PORTS):
        fail("no activity on the clock ports")

    rows = []
    with instances.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{instances}: unexpected header {header}")
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            if cell != liberty_cell(liberty):
                continue
            rows.append((name, float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3, float(total) * 1e3))
    if not rows:
        fail(f"{instances}: no memory instance")

    print(f"Memory power on the workload at the power corner, from {folder}")
    print("mW; duty is the share of cycles with the registered request set; an ungated clock pin toggles at")
    print("its port's rate, and its estimate gated is one rising and one falling edge for each request")
    print()
    print(f"{'instance':34} {'rclk':>6} {'wclk':>6} {'other':>6} {'leak':>6} {'total':>6} {'read':>6} {'write':>6} {'gated':>6}")
    sums = [0.0] * 6
    for name, internal, switching, leakage, total in sorted(rows):
        clock = {}
        duty = {}
        estimate = 0.0
        for pin in CLOCK_PINS:
            rate, _ = lookup(toggles, f"{name}.{pin}")
            _, duty[pin] = lookup(toggles, f"{name}.{REQUEST_PINS[pin]}")
            clock[pin] = energy[pin] * rate * 1e-9
            ungated = [port for port, port_rate in clock_rates.items() if abs(rate / 2 - port_rate) < 1e-3 * port_rate]
            if ungated:
                estimate += clock[pin] * duty[pin]
            else:
                estimate += clock[pin]
        other = internal + switching - clock["rclk"] - clock["wclk"]
        estimate += other + leakage
        if abs(clock["rclk"] + clock["wclk"] + other + leakage - total) > 1e-6:
            fail(f"{name}: parts do not add up to {total}")
        print(f"{name:34} {clock['rclk']:6.3f} {clock['wclk']:6.3f} {other:6.3f} {leakage:6.3f} {total:6.3f} "
              f"{duty['rclk']:6.3f} {duty['wclk']:6.3f} {estimate:6.3f}")
        for index, value in enumerate((clock["rclk"], clock["wclk"], other, leakage, total, estimate)):
            sums[index] += value
    print(f"{'all memories':34} {sums[0]:6.3f} {sums[1]:6.3f} {sums[2]:6.3f} {sums[3]:6.3f} {sums[4]:6.3f} "
          f"{'':6} {'':6} {sums[5]:6.3f}")

    figures = json.loads(report.read_text()).get("figures", {})
    print()
    print("Block figures of the same run (mW)")
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"{report}: no figure {key}")
        print(f"{key:26} {figures[key]:8.3f}")
    memory_count = len(rows)
    added = figures["macro_power_mw"] - sums[4]
    print(f"{'memories, model':26} {sums[4]:8.3f}")
    print(f"{'memories, added by limits':26} {added:8.3f} ({added / memory_count:.3f} a memory)")
    print(f"{'logic, clock tree, leakage':26} {figures['power_mw'] - figures['macro_power_mw']:8.3f}")


def liberty_cell(liberty):
    found = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", liberty.read_text())
    if not found:
        fail(f"{liberty}: no cell")
    return found.group(1)


def lookup(toggles, name):
    if name not in toggles:
        fail(f"no activity for {name}")
    return toggles[name]


if __name__ == "__main__":
    main()
