#!/usr/bin/env python3
"""Fan-in cones of chosen registers in a synthesized netlist, to the registers, macros
and ports that feed them: cells and nets in each cone, and all of them together.

    cone_size.py NETLIST PATTERN...     (fnmatch patterns on register instance names)
"""

import fnmatch
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read(path):
    drivers, cells = {}, {}
    text = open(path).read()
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            left, right = [side.strip() for side in statement[len("assign"):].split("=", 1)]
            drivers[left] = ("assign", right)
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        master, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                drivers[net] = (name, pin)
    return drivers, cells


def is_boundary(master):
    return master.startswith(("DFF", "SDF", "fakeram", "TIE"))


def cone(drivers, cells, register):
    seen_cells, seen_nets = set(), set()
    master, pins = cells[register]
    stack = [net for pin, net in pins.items() if pin not in OUTPUT_PINS and pin != "CLK"]
    while stack:
        net = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        if driver[0] == "assign":
            stack.append(driver[1])
            continue
        name = driver[0]
        if name in seen_cells or is_boundary(cells[name][0]):
            continue
        seen_cells.add(name)
        stack.extend(net for pin, net in cells[name][1].items() if pin not in OUTPUT_PINS)
    return seen_cells, seen_nets


def main():
    path, patterns = sys.argv[1], sys.argv[2:]
    drivers, cells = read(path)
    registers = sorted(name for name, (master, _) in cells.items()
                       if master.startswith(("DFF", "SDF")) and any(fnmatch.fnmatchcase(name, p) for p in patterns))
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in registers):
            sys.exit(f"no register matches {pattern}")
    all_cells, all_nets = set(), set()
    for register in registers:
        cone_cells, cone_nets = cone(drivers, cells, register)
        all_cells |= cone_cells
        all_nets |= cone_nets
        print(f"{register:60s} {len(cone_cells):4d} cells {len(cone_nets):4d} nets")
    print(f"registers {len(registers)}, cone cells {len(all_cells)}, cone nets {len(all_nets)}")


if __name__ == "__main__":
    main()
