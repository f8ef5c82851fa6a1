#!/usr/bin/env python3
"""Writes the chain table of the scan shift testbench from the stitcher's chain report."""

import argparse
import os
import re
import sys

LINE = re.compile(r"scan_in\[(\d+)\] scan_out\[(\d+)\] (clk|hclk) (\d+) (\S+) (\S+)")
PORT = re.compile(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", re.M)


def fail(message):
    sys.exit(f"scan_shift: {message}")


def read_chains(path):
    chains = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = LINE.fullmatch(line.strip())
            if not match:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            port_in, port_out, domain, length, first, last = match.groups()
            if port_in != port_out:
                fail(f"{path}:{number}: scan_in[{port_in}] ends at scan_out[{port_out}]")
            if int(length) < 1:
                fail(f"{path}:{number}: empty chain")
            chains.append((int(port_in), domain, int(length), first, last))
    if not chains:
        fail(f"{path}: no chains")
    ports = [chain[0] for chain in chains]
    if len(set(ports)) != len(ports):
        fail(f"{path}: a scan port serves two chains")
    return sorted(chains)


def scan_width(path):
    with open(path) as netlist:
        match = PORT.search(netlist.read())
    if not match:
        fail(f"{path}: no scan_in port")
    return int(match.group(1)) + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain report of the stitcher")
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--out", required=True, help="folder for scan_chains.svh")
    args = parser.parse_args()

    for path in (args.chains, args.netlist):
        if not os.path.isfile(path):
            fail(f"{path}: no such file")

    chains = read_chains(args.chains)
    width = scan_width(args.netlist)

    # Every scan port of the netlist must have a chain in the report, or a chain would go untested.
    if sorted(chain[0] for chain in chains) != list(range(width)):
        fail(f"the report has {len(chains)} chains for {width} scan ports in the netlist")

    def table(values):
        return "'{" + ", ".join(values) + "}"

    ports = table(str(chain[0]) for chain in chains)
    lengths = table(str(chain[2]) for chain in chains)
    domains = table('"' + chain[1] + '"' for chain in chains)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as header:
        header.write(f"// {len(chains)} chains from {os.path.abspath(args.chains)}\n")
        for port, domain, length, first, last in chains:
            header.write(f"// scan_in[{port}] {domain} {length}: {first} to {last}\n")
        header.write(f"localparam int CHAINS = {len(chains)};\n")
        header.write(f"localparam int PORT [CHAINS] = {ports};\n")
        header.write(f"localparam int LENGTH [CHAINS] = {lengths};\n")
        header.write(f"localparam string DOMAIN [CHAINS] = {domains};\n")
    print(f"scan_shift: {len(chains)} chains, {sum(chain[2] for chain in chains)} flops")


if __name__ == "__main__":
    main()
