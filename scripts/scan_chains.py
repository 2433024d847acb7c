#!/usr/bin/env python3
"""Scan chains of a flat netlist: order, length and inversion parity of each chain."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "L", "H"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)?\s*\)")


def read_netlist(path):
    """Instances as (cell, name, {pin: net}), single-bit pins only."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = []
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        cell, name, connections = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(connections) if net}
        instances.append((cell, name.strip(), pins))
    return instances


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def trace_chains(instances, spares=frozenset()):
    drivers = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, name, pins)

    # Walk back through buffers and inverters to a flop or a port
    def source_of(net):
        inversions = 0
        for _ in range(64):
            if net not in drivers:
                return net, inversions
            cell, name, pins = drivers[net]
            if is_scan_flop(cell):
                return name, inversions
            if re.match(r"(BUF|HB)", cell):
                net = pins["A"]
            elif re.match(r"(INV|CKINV)", cell):
                net = pins["A"]
                inversions += 1
            else:
                return None, inversions
        return None, inversions

    # Clock port of a flop, through the tree's buffers and the clock gates
    def clock_of(net):
        for _ in range(64):
            if net not in drivers:
                return net
            cell, name, pins = drivers[net]
            if re.match(r"(BUF|HB|INV|CKINV)", cell):
                net = pins["A"]
            elif cell.startswith("ICG"):
                net = pins["CLK"]
            else:
                return None
        return None

    clocks = {name: clock_of(pins.get("CLK", "")) for cell, name, pins in instances if is_scan_flop(cell)}

    following = {}
    flops = [name for cell, name, pins in instances if is_scan_flop(cell) and name not in spares]
    for cell, name, pins in instances:
        if not is_scan_flop(cell):
            continue
        if name in spares:
            if source_of(pins.get("SI", ""))[0] is not None:
                raise SystemExit(f"scan: spare flop {name} takes its scan input from {source_of(pins['SI'])[0]}")
            continue
        source, inversions = source_of(pins.get("SI", ""))
        if source is None:
            continue
        if source in following:
            raise SystemExit(f"scan: {source} feeds both {following[source][0]} and {name}")
        following[source] = (name, inversions)

    chains = []
    index = 0
    while f"scan_in[{index}]" in following or f"scan_out[{index}]" in drivers:
        node = f"scan_in[{index}]"
        order = []
        parity = 0
        while node in following and len(order) <= len(flops):
            node, inversions = following[node]
            order.append(node)
            parity += inversions + 1
        end, inversions = source_of(f"scan_out[{index}]")
        chains.append({
            "index": index,
            "flops": order,
            "parity": (parity + inversions) % 2,
            "closed": bool(order) and end == order[-1],
            "clocks": sorted({str(clocks[name]) for name in order}),
        })
        index += 1
    return chains, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--include", help="SystemVerilog parameters for the testbench")
    parser.add_argument("--order", help="flop names, one chain a line")
    parser.add_argument("--spares", help="list of spare cells (name first on each line), which no chain may hold")
    args = parser.parse_args()

    spares = set()
    if args.spares:
        with open(args.spares) as handle:
            spares = {line.split()[0] for line in handle if line.strip()}
    chains, flops = trace_chains(read_netlist(args.netlist), spares)
    on_chains = {name for chain in chains for name in chain["flops"]}
    if spares & on_chains:
        sys.exit(f"scan chains: spare cells on a chain, such as {sorted(spares & on_chains)[0]}")
    stitched = sum(len(chain["flops"]) for chain in chains)
    print(f"{'chain':>5}  {'flops':>5}  {'inverts':>7}  {'end':8}  clock")
    for chain in chains:
        end = "scan_out" if chain["closed"] else "open"
        clock = ", ".join(chain["clocks"])
        print(f"{chain['index']:>5}  {len(chain['flops']):>5}  {chain['parity']:>7}  {end:8}  {clock}")
    print(f"{stitched} of {len(flops)} scan flops on {len(chains)} chains"
          + (f", {len(spares)} spare cells on none" if spares else ""))

    if args.include:
        lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
        parities = ", ".join(f"1'b{chain['parity']}" for chain in chains)
        with open(args.include, "w") as handle:
            handle.write(f"localparam int CHAINS = {len(chains)};\n")
            handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
            handle.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{parities}}};\n")
    if args.order:
        with open(args.order, "w") as handle:
            for chain in chains:
                handle.write(" ".join(chain["flops"]) + "\n")

    if not chains or stitched != len(flops) or not all(chain["closed"] for chain in chains):
        sys.exit("scan chains: open chain or flops left off the chains")
    if not all(len(chain["clocks"]) == 1 for chain in chains):
        sys.exit("scan chains: a chain mixes clocks")


if __name__ == "__main__":
    main()
