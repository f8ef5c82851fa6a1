#!/usr/bin/env python3
"""Writes the chain table of the scan benches from the chain description of a stitched netlist."""

import argparse
import os
import re
import sys

CHAIN = re.compile(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (clk|hclk) (\d+) ([01])")
FLOP = re.compile(r"(\d+) (\S+) (\S+) ([01]) ([01])")
PORT = re.compile(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", re.M)
INSTANCE = re.compile(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\(")
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def fail(message):
    sys.exit(f"scan_shift: {message}")


class Chain:
    def __init__(self, port, domain, length, inversion):
        self.port = port
        self.domain = domain
        self.length = length
        self.inversion = inversion
        self.flops = []


def read_chains(path):
    chains = []
    with open(path) as description:
        for number, line in enumerate(description, 1):
            text = " ".join(line.split())
            if not text or text.startswith("#"):
                continue
            where = f"{path}:{number}"

            chain = CHAIN.fullmatch(text)
            if chain:
                index, port_in, port_out, domain, length, inversion = chain.groups()
                if not index == port_in == port_out:
                    fail(f"{where}: chain {index} runs from scan_in[{port_in}] to scan_out[{port_out}]")
                if int(length) < 1:
                    fail(f"{where}: empty chain")
                chains.append(Chain(int(index), domain, int(length), int(inversion)))
                continue

            flop = FLOP.fullmatch(text)
            if not flop:
                fail(f"{where}: unparsed line: {text}")
            if not chains:
                fail(f"{where}: a flop ahead of the first chain line")
            position, instance, cell, load, unload = flop.groups()
            current = chains[-1]
            if int(position) != len(current.flops) + 1:
                fail(f"{where}: position {position} follows {len(current.flops)}")

            # Load and unload inversions must add up to the chain's own, or the description contradicts itself.
            if int(load) ^ int(unload) != current.inversion:
                fail(f"{where}: {instance} has inversions {load} and {unload} on a chain of inversion {current.inversion}")
            current.flops.append((instance, cell, int(load), int(unload)))

    if not chains:
        fail(f"{path}: no chains")
    for chain in chains:
        if len(chain.flops) != chain.length:
            fail(f"{path}: chain {chain.port} states {chain.length} flops and lists {len(chain.flops)}")
    ports = [chain.port for chain in chains]
    if len(set(ports)) != len(ports):
        fail(f"{path}: a scan port serves two chains")
    names = [flop[0] for chain in chains for flop in chain.flops]
    if len(set(names)) != len(names):
        fail(f"{path}: a flop stands on two chains or twice on one")
    return sorted(chains, key=lambda chain: chain.port)


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    match = PORT.search(text)
    if not match:
        fail(f"{path}: no scan_in port")
    return text, int(match.group(1)) + 1


def qn_driver(text, net):
    """The instance and cell whose QN pin drives a net, the net named plainly or escaped."""
    pin = re.compile(r"\.QN\(\s*(?:" + re.escape(net) + r"|\\" + re.escape(net) + r"\s)\s*\)")
    found = []
    for match in pin.finditer(text):
        start = text.rfind(";", 0, match.start()) + 1
        instance = INSTANCE.match(text, start)
        if not instance:
            fail(f"no instance statement around the QN pin on {net}")
        found.append((instance.group(2).strip().lstrip("\\"), instance.group(1)))
    if len(found) != 1:
        fail(f"{len(found)} QN pins drive net {net} in the netlist")
    return found[0]


def reference(name):
    return name if PLAIN_NAME.fullmatch(name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain description of the layout database")
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--probe-qn-net", help="net driven by the QN pin of a flop to load and unload through its chain")
    parser.add_argument("--out", required=True, help="folder for scan_chains.svh")
    args = parser.parse_args()

    for path in (args.chains, args.netlist):
        if not os.path.isfile(path):
            fail(f"{path}: no such file")

    chains = read_chains(args.chains)
    text, width = read_netlist(args.netlist)

    # Every scan port of the netlist must have a chain in the description, or a chain would go untested.
    if [chain.port for chain in chains] != list(range(width)):
        fail(f"the description has {len(chains)} chains for {width} scan ports in the netlist")

    probe = None
    if args.probe_qn_net:
        name, cell = qn_driver(text, args.probe_qn_net)
        places = [(chain, position) for chain in chains for position, flop in enumerate(chain.flops, 1) if flop[0] == name]
        if not places:
            fail(f"{name} ({cell}, QN on {args.probe_qn_net}) is on no chain of the description")
        chain, position = places[0]
        described, load, unload = chain.flops[position - 1][1:]
        if described != cell:
            fail(f"{name} is a {cell} in the netlist and a {described} in the description")
        probe = (name, cell, chain, position, load, unload)

    def table(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as header:
        header.write(f"// {len(chains)} chains from {os.path.abspath(args.chains)}\n")
        for chain in chains:
            header.write(f"// scan_in[{chain.port}] {chain.domain} {chain.length} inversion {chain.inversion}: "
                         f"{chain.flops[0][0]} to {chain.flops[-1][0]}\n")
        header.write(f"localparam int CHAINS = {len(chains)};\n")
        header.write(f"localparam int PORT [CHAINS] = {table(chain.port for chain in chains)};\n")
        header.write(f"localparam int LENGTH [CHAINS] = {table(chain.length for chain in chains)};\n")
        header.write(f"localparam bit INVERSION [CHAINS] = {table(chain.inversion for chain in chains)};\n")
        domains = table(f'"{chain.domain}"' for chain in chains)
        header.write(f"localparam string DOMAIN [CHAINS] = {domains};\n")
        if probe:
            name, cell, chain, position, load, unload = probe
            header.write(f"// probe: {name} ({cell}), QN on {args.probe_qn_net}\n")
            header.write(f"`define SCAN_PROBE_QN dut.{reference(name)}.QN\n")
            header.write(f"localparam string PROBE_NAME = \"{name}\";\n")
            header.write(f"localparam int PROBE_CHAIN = {chains.index(chain)};\n")
            header.write(f"localparam int PROBE_POSITION = {position};\n")
            header.write(f"localparam bit PROBE_LOAD = {load};\n")
            header.write(f"localparam bit PROBE_UNLOAD = {unload};\n")

    print(f"scan_shift: {len(chains)} chains, {sum(chain.length for chain in chains)} flops")
    if probe:
        name, cell, chain, position, load, unload = probe
        print(f"scan_shift: probe {name} at position {position} of {chain.length} on scan_in[{chain.port}], "
              f"inversions {load} to its state and {unload} to scan_out")


if __name__ == "__main__":
    main()
