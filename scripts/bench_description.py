#!/usr/bin/env python3
"""Write a copy of a design description with its sources moved, bench files added and only some bench runs."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--move", nargs=2, metavar=("FROM", "TO"), help="folder prefix of the copied sources")
    parser.add_argument("--bench-file", action="append", default=[], help="file bound into the bench")
    parser.add_argument("--test", action="append", default=[], help="a bench run, by its +test= name")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        design = json.load(handle)
    bench = design["bench"]

    if arguments.move:
        old, new = (prefix.rstrip("/") + "/" for prefix in arguments.move)
        moved = 0
        for group in (design["files"], bench["files"]):
            for index, name in enumerate(group):
                if name.startswith(old):
                    group[index] = new + name[len(old):]
                    moved += 1
        if not moved:
            sys.exit(f"{arguments.source}: no file under {old}")

    bench["files"] += arguments.bench_file
    if arguments.test:
        runs = []
        for name in arguments.test:
            matches = [run for run in bench["plusargs"] if run == f"+test={name}"]
            if len(matches) != 1:
                sys.exit(f"{arguments.source}: no single bench run +test={name}")
            runs += matches
        bench["plusargs"] = runs

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
