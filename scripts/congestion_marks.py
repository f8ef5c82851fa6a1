#!/usr/bin/env python3
"""Draw a ring around each gcell edge of a global-route congestion report on a die picture."""

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="congestion report, or 'none' for a route without overflow")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()

    boxes = []
    if args.report != "none":
        with open(args.report) as report:
            text = report.read()
        for line in text.splitlines():
            if "bbox" not in line:
                continue
            match = re.search(r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if not match:
                sys.exit(f"unreadable line in {args.report}: {line}")
            boxes.append([float(value) for value in match.groups()])
        if text.count("violation type") != len(boxes):
            sys.exit(f"{args.report}: {text.count('violation type')} entries but {len(boxes)} boxes")

    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    scale_x = width / args.die[0]
    scale_y = height / args.die[1]

    draw = []
    for x0, y0, x1, y1 in boxes:
        x = (x0 + x1) / 2 * scale_x
        y = height - (y0 + y1) / 2 * scale_y
        draw += ["-draw", f"circle {x:.0f},{y:.0f} {x + 12:.0f},{y:.0f}"]
    subprocess.run(["convert", args.picture, "-fill", "none", "-stroke", "red", "-strokewidth", "3", *draw,
                    "-colors", "32", "-strip", f"PNG8:{args.out}"], check=True)
    print(f"{args.out}: {len(boxes)} marks")


if __name__ == "__main__":
    main()
