#!/usr/bin/env python3
"""Copy of a netlist of the low-power base in which every SRAM macro is clocked from
pclk, as in release 2.1, for the proof against release 2.1's RTL. The macros' gated
clock pins are what the proof leaves out.

Usage: sram_clocks_ungated.py NETLIST COPY
"""

import re
import sys

MACROS = 5

netlist, copy = sys.argv[1:]
text = open(netlist).read()
instance = re.compile(r"(\n  fakeram_256x(?:64|128) \\(\S+) +\(\n)(.*?)(\n  \);)", re.S)
changed = []


def ungate(match):
    pins = match.group(3)
    clock = re.search(r"\.clk\(([^)]*)\)", pins)
    if clock is None:
        sys.exit(f"{match.group(2)}: no clk pin")
    if clock.group(1).strip() == "pclk":
        sys.exit(f"{match.group(2)}: clocked from pclk already, so its clock is not gated")
    changed.append(f"{match.group(2)}: clk {clock.group(1).strip()} -> pclk")
    pins = pins[:clock.start(1)] + "pclk" + pins[clock.end(1):]
    return match.group(1) + pins + match.group(4)


text = instance.sub(ungate, text)
if len(changed) != MACROS:
    sys.exit(f"{len(changed)} SRAM macros found in {netlist}, {MACROS} expected")
open(copy, "w").write(text)
print("\n".join(changed))
