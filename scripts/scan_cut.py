#!/usr/bin/env python3
"""Copy of a netlist in which one scan chain skips a flop, for the failing scan case."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import read_netlist, trace_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("damaged")
    parser.add_argument("--chain", type=int, default=5)
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    chains, _ = trace_chains(instances)
    order = chains[args.chain]["flops"]
    middle = len(order) // 2
    skipped, target = order[middle - 1], order[middle]
    scan_inputs = {name: pins["SI"] for cell, name, pins in instances if "SI" in pins}

    # The flop after the skipped one takes the skipped flop's scan input
    with open(args.netlist) as handle:
        text = handle.read()
    start = re.search(r"\s" + re.escape(target) + r"\s*\(", text)
    end = text.index(";", start.end())
    statement = text[start.start():end]
    net = scan_inputs[skipped]
    if net.startswith("\\"):
        net += " "
    rewired = re.sub(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda match: f".SI({net})", statement, count=1)
    with open(args.damaged, "w") as handle:
        handle.write(text[:start.start()] + rewired + text[end:])

    print(f"chain {args.chain}: {target.strip()} now takes SI from {scan_inputs[skipped]}, "
          f"skipping {skipped} (flop {middle} of {len(order)})")


if __name__ == "__main__":
    main()
