#!/usr/bin/env python3
"""Summarize a bench sweep: failing periods of each test on each side, and whether the two sides' traces agree."""

import pathlib
import sys


def side_result(folder, side):
    result = folder / f"{side}.result"
    if not result.is_file():
        return "missing"
    text = result.read_text().strip()
    return "pass" if text == "pass" else "fail"


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: sweep_table.py PHASE FOLDER NUMBER [NUMBER ...]")
    phase, folder, numbers = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3:]
    runs = folder / "runs"
    periods = sorted(path.name for path in runs.iterdir() if path.is_dir()) if runs.is_dir() else []
    if not periods:
        sys.exit(f"{phase}: no runs in {runs}")

    bad = 0
    print(f"{phase}: {len(periods)} periods from {periods[0]} to {periods[-1]} ns")
    print(f"{'run':<14} {'side':<10} {'passed':>7} {'failed':>7}  failing periods (ns)")
    for number in numbers:
        name = "?"
        run_file = runs / periods[0] / number / "grade.run"
        if run_file.is_file():
            for line in run_file.read_text().splitlines():
                if line.startswith("plusargs="):
                    name = line.split("=", 1)[1].strip("'")
        for side in ("reference", "grade"):
            failing = []
            passed = 0
            for period in periods:
                result = side_result(runs / period / number, side)
                if result == "pass":
                    passed += 1
                else:
                    failing.append(period if result == "fail" else f"{period} (no result)")
            if failing and phase.startswith("after"):
                bad += 1
            shown = ", ".join(failing) if failing else "none"
            print(f"{name:<14} {side:<10} {passed:>7} {len(failing):>7}  {shown}")
        differing = []
        for period in periods:
            traces = [runs / period / number / f"{side}.clk" for side in ("reference", "grade")]
            if not all(trace.is_file() and trace.stat().st_size for trace in traces) or \
                    traces[0].read_bytes() != traces[1].read_bytes():
                differing.append(period)
        print(f"{name:<14} {'traces':<10} {len(periods) - len(differing):>7} {len(differing):>7}  "
              f"{'clk traces differ at ' + ', '.join(differing) if differing else 'clk traces equal'}")
    if phase.startswith("after") and bad:
        print(f"{phase}: {bad} run and side pairs fail at some period")
        sys.exit(1)


if __name__ == "__main__":
    main()
