#!/usr/bin/env python3
"""Full-scan check: every flop of a layout netlist is on a scan chain of the chain description.

The chains are traced again in the netlist, from each scan_in port through buffers and inverters, and
must match the description flop by flop, inversions included. Two kinds of flop may stay off the chains,
and each is listed by name: unused spare flops, whose inputs all hang on a tie cell and whose output is
open, and the reset synchronizers, whose data comes from a reset port or from another such flop. Where
the flow stitches the spare flops too (--spares-on-chains), only the reset synchronizers may.
"""

import argparse
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
TIE = re.compile(r"^TIE(LO|HI)")
RESET_PORTS = ("rst_n", "hrst_n")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "L", "H", "CON", "SN"}

INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]*)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$")
DECLARATION = re.compile(r"^(module|input|output|inout|wire|endmodule)\b")


class CheckError(Exception):
    pass


def name_of(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), and port aliases as net -> port."""
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*", "", netlist.read())
    instances = {}
    aliases = {}
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if DECLARATION.match(statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[name_of(match.group(2))] = name_of(match.group(1))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CheckError(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, body = match.groups()
        pins = {}
        for connection in CONNECTION.finditer(body):
            pins[connection.group(1)] = name_of(connection.group(2))
        if len(re.findall(r"\.\w+\(", body)) != len(pins):
            raise CheckError(f"{path}: unparsed connections of {name_of(name)}: {body[:120]}")
        name = name_of(name)
        if name in instances:
            raise CheckError(f"{path}: instance {name} appears twice")
        instances[name] = (cell, pins)
    if not instances:
        raise CheckError(f"{path}: no instances")
    return instances, aliases


def read_description(path):
    """Chains as a list of (index, scan_in, scan_out, clock, inverted, [(instance, cell, load, unload)])."""
    chains = []
    with open(path) as description:
        for number, line in enumerate(description, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if fields[0] == "chain":
                if len(fields) != 7 or not fields[1].isdigit() or not fields[5].isdigit() or fields[6] not in "01":
                    raise CheckError(f"{where}: unparsed chain line: {line.strip()}")
                chains.append((int(fields[1]), fields[2], fields[3], fields[4], int(fields[5]), int(fields[6]), []))
            elif len(fields) == 5 and fields[0].isdigit() and fields[3] in ("0", "1") and fields[4] in ("0", "1"):
                if not chains:
                    raise CheckError(f"{where}: a flop before the first chain line")
                flops = chains[-1][6]
                if int(fields[0]) != len(flops) + 1:
                    raise CheckError(f"{where}: position {fields[0]} follows {len(flops)}")
                flops.append((fields[1], fields[2], int(fields[3]), int(fields[4])))
            else:
                raise CheckError(f"{where}: unparsed line: {line.strip()}")
    if not chains:
        raise CheckError(f"{path}: no chains")
    for index, scan_in, scan_out, clock, length, inverted, flops in chains:
        if length != len(flops):
            raise CheckError(f"{path}: chain {index} states {length} flops and lists {len(flops)}")
    return chains


def trace_chains(instances, aliases):
    """The chains of the netlist, traced from each scan_in port, as {port: (flops with load inversions, inverted)}."""
    loads = defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, cell, pin)
            elif pin == "SI" or (pin == "A" and PASS_THROUGH.match(cell)):
                loads[net].append((name, cell, pin))

    def next_stop(net, inverted):
        stops = []
        queue = [(net, inverted)]
        seen = set()
        while queue:
            net, inverted = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            port = aliases.get(net, net)
            if port.startswith("scan_out["):
                stops.append(("port", port, inverted))
            for name, cell, pin in loads[net]:
                if pin == "SI":
                    stops.append(("flop", name, inverted))
                else:
                    output = instances[name][1].get("Y")
                    if output:
                        queue.append((output, inverted ^ cell.startswith("INV")))
        if len(stops) != 1:
            raise CheckError(f"{len(stops)} scan inputs or scan outputs follow net {net}")
        return stops[0]

    ports = sorted({net for _, pins in instances.values() for net in pins.values() if re.fullmatch(r"scan_in\[\d+\]", net)},
                   key=lambda port: int(port[8:-1]))
    if not ports:
        raise CheckError("the netlist connects no scan_in port")
    chains = {}
    on_chain = set()
    for port in ports:
        net, inverted, flops = port, 0, []
        while True:
            kind, stop, inverted = next_stop(net, inverted)
            if kind == "port":
                break
            if stop in on_chain:
                raise CheckError(f"{stop} is reached twice")
            on_chain.add(stop)
            flops.append((stop, inverted))
            pins = instances[stop][1]
            if "QN" in pins:
                net, inverted = pins["QN"], inverted ^ 1
            elif "Q" in pins:
                net = pins["Q"]
            else:
                raise CheckError(f"the output of {stop} is open")
        if stop != port.replace("scan_in", "scan_out"):
            raise CheckError(f"the chain from {port} ends at {stop}")
        chains[port] = (flops, inverted)
    return chains, drivers


def source(net, instances, drivers):
    """The port or the non-buffer driver behind a net, through buffers and inverters."""
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name, cell, pin = drivers[net]
        if not PASS_THROUGH.match(cell):
            return name
        net = instances[name][1].get("A")
    return net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist written from the layout database")
    parser.add_argument("--chains", required=True, help="scan chain description of the same database")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--spares-on-chains", action="store_true",
                        help="spare flops are stitched into the chains, so an unused one off the chains is a fault")
    parser.add_argument("--reset-synchronizer-flops", type=int, metavar="COUNT",
                        help="the number of reset synchronizer flops that must stand off the chains")
    parser.add_argument("--chain-count", type=int, metavar="COUNT",
                        help="the number of chains that the description and the netlist must both hold")
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        instances, aliases = read_netlist(args.netlist)
        described = read_description(args.chains)
        traced, drivers = trace_chains(instances, aliases)

        if args.chain_count is not None:
            lines.append(f"chains: {len(described)} described, {len(traced)} in the netlist, {args.chain_count} expected")
            if not len(described) == len(traced) == args.chain_count:
                failures.append(f"{len(described)} chains described and {len(traced)} traced, {args.chain_count} expected")

        # the description against the netlist, chain by chain
        if sorted(chain[1] for chain in described) != sorted(traced):
            failures.append(f"the description has chains {sorted(chain[1] for chain in described)}, the netlist {sorted(traced)}")
        for index, scan_in, scan_out, clock, length, inverted, flops in described:
            if scan_in not in traced:
                continue
            netlist_flops, netlist_inverted = traced[scan_in]
            if [flop[0] for flop in flops] != [flop[0] for flop in netlist_flops]:
                failures.append(f"chain {index}: the description's order differs from the netlist's")
            elif any(flop[2] != netlist[1] or flop[3] != (netlist_inverted ^ netlist[1]) for flop, netlist in zip(flops, netlist_flops)):
                failures.append(f"chain {index}: the description's inversions differ from the netlist's")
            if inverted != netlist_inverted:
                failures.append(f"chain {index}: the description states inversion {inverted}, the netlist has {netlist_inverted}")
            cells = [flop for flop in flops if flop[0] not in instances or instances[flop[0]][0] != flop[1]]
            for flop in cells[:3]:
                failures.append(f"chain {index}: {flop[0]} is a {instances.get(flop[0], ('missing',))[0]}, the description says {flop[1]}")
            if len(cells) > 3:
                failures.append(f"chain {index}: {len(cells) - 3} more flops of another cell than the description says")
            lines.append(f"chain {index} {clock}: {length} flops, inversions from scan_in to scan_out {inverted}")

        # every flop of the netlist
        on_chain = {flop for flops, _ in traced.values() for flop, _ in flops}
        flops = sorted(name for name, (cell, _) in instances.items() if FLOP.match(cell))
        spares = []
        for name in flops:
            cell, pins = instances[name]
            inputs = [pins.get(pin) for pin in ("D", "SE", "SI") if pin in pins]
            outputs = [pins.get(pin) for pin in ("Q", "QN") if pins.get(pin)]
            tied = inputs and all(net in drivers and TIE.match(drivers[net][1]) for net in inputs)
            if name not in on_chain and tied and not outputs:
                spares.append(name)

        resets = set()
        grown = True
        while grown:
            grown = False
            for name in flops:
                if name in resets or name in on_chain:
                    continue
                behind = source(instances[name][1].get("D"), instances, drivers)
                if behind in RESET_PORTS or behind in resets:
                    resets.add(name)
                    grown = True

        excused = set(resets) if args.spares_on_chains else set(resets) | set(spares)
        off_chain = [name for name in flops if name not in on_chain and name not in excused]
        clock_gates = sum(1 for cell, _ in instances.values() if CLOCK_GATE.match(cell))
        lines.append(f"flops: {len(flops)}, on the chains: {len(on_chain)}")
        if args.spares_on_chains:
            lines.append(f"unused spare flops, off the chains and not allowed there: {len(spares)}")
        else:
            lines.append(f"unused spare flops, off the chains: {len(spares)}")
        lines.extend(f"  {name}" for name in spares)
        lines.append(f"reset synchronizer flops, off the chains: {len(resets)}")
        lines.extend(f"  {name}" for name in sorted(resets))
        if args.reset_synchronizer_flops is not None and len(resets) != args.reset_synchronizer_flops:
            failures.append(f"{len(resets)} reset synchronizer flops off the chains, {args.reset_synchronizer_flops} expected")
        lines.append(f"clock gates, not flops: {clock_gates}")
        for name in off_chain:
            failures.append(f"{name} ({instances[name][0]}) is on no chain")
    except (CheckError, OSError) as error:
        failures.append(str(error))

    with open(args.report, "w") as report:
        for line in lines:
            report.write(line + "\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")
        verdict = f"FULL SCAN FAIL: {len(failures)} faults" if failures else "FULL SCAN PASS"
        report.write(verdict + "\n")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
