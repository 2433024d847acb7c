#!/usr/bin/env python3
"""Spares that a metal-only change used, read from its netlist and held to bounds.

A spare counts as used when any of its pins has left its cluster's tie net or its
output drives a net. The ECO's own lists of used and unused spares must agree with
that, every input of a used spare must have left the tie net, the flops and gates
used must stay within the bounds, and at least a share of the register file's group
must stay free for later changes.

    check_spares.py --spares RELEASE_LIST --netlist ECO.v --used USED --unused UNUSED
                    --max-flops N --max-gates N [--group-free SHARE]
"""

import argparse
import re
import sys
from collections import Counter

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "L", "H"}


def read_list(path):
    entries = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                entries[words[0]] = words[1]
    return entries


def kind(master):
    return master.split("_ASAP7")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--unused", required=True)
    parser.add_argument("--max-flops", type=int, required=True)
    parser.add_argument("--max-gates", type=int, required=True)
    parser.add_argument("--group-free", type=float, default=0.5)
    args = parser.parse_args()

    spares = read_list(args.spares)
    listed_used = read_list(args.used)
    listed_unused = read_list(args.unused)
    pins_of = {}
    with open(args.netlist) as handle:
        for statement in handle.read().split(";"):
            match = STATEMENT.match(statement)
            if match and match.group(2).lstrip("\\") in spares:
                pins_of[match.group(2).lstrip("\\")] = dict(PIN.findall(match.group(3)))

    failures = []
    used = {}
    for name, master in spares.items():
        if name not in pins_of:
            failures.append(f"spare {name} is not in the netlist")
            continue
        if master.startswith("TIELO"):
            continue
        tie = name.rsplit("_", 1)[0] + "_tie_lo"
        pins = pins_of[name]
        moved = [pin for pin, net in pins.items() if pin not in OUTPUTS and net.strip() != tie]
        driving = [pin for pin, net in pins.items() if pin in OUTPUTS and net.strip()]
        if moved or driving:
            used[name] = master
            left = [pin for pin, net in pins.items() if pin not in OUTPUTS and net.strip() == tie]
            if left:
                failures.append(f"used spare {name} has {', '.join(left)} still on {tie}")
            if not driving:
                failures.append(f"used spare {name} drives nothing")

    for name in sorted(set(used) - set(listed_used)):
        failures.append(f"spare {name} is connected but not in the list of used spares")
    for name in sorted(set(listed_used) - set(used)):
        failures.append(f"spare {name} is listed as used but is not connected")
    expected_unused = {name for name in spares if name not in used}
    for name in sorted(expected_unused ^ set(listed_unused)):
        failures.append(f"spare {name} is wrong in the list of unused spares")
    for name in sorted(set(listed_used) | set(listed_unused)):
        if name not in spares:
            failures.append(f"{name} is not a spare of the release")

    in_release = Counter(kind(master) for master in spares.values())
    in_group = Counter(kind(master) for name, master in spares.items() if name.startswith("spare_group_"))
    taken = Counter(kind(master) for master in used.values())
    taken_group = Counter(kind(master) for name, master in used.items() if name.startswith("spare_group_"))
    print(f"{'kind':<8} {'spares':>6} {'in group':>8} {'used':>5} {'of group':>8} {'left':>5}")
    for cell in sorted(in_release):
        print(f"{cell:<8} {in_release[cell]:6d} {in_group[cell]:8d} {taken[cell]:5d} {taken_group[cell]:8d} "
              f"{in_release[cell] - taken[cell]:5d}")

    flops = sum(count for cell, count in taken.items() if cell.startswith("SDF"))
    gates = sum(count for cell, count in taken.items() if not cell.startswith(("SDF", "TIE")))
    print(f"used: {flops} flops (at most {args.max_flops}), {gates} gates (at most {args.max_gates})")
    if flops > args.max_flops:
        failures.append(f"{flops} spare flops used, more than {args.max_flops}")
    if gates > args.max_gates:
        failures.append(f"{gates} spare gates used, more than {args.max_gates}")
    for label, test in (("flops", lambda cell: cell.startswith("SDF")),
                        ("gates", lambda cell: not cell.startswith(("SDF", "TIE")))):
        total = sum(count for cell, count in in_group.items() if test(cell))
        free = total - sum(count for cell, count in taken_group.items() if test(cell))
        print(f"group {label}: {free} of {total} free")
        if total == 0 or free < args.group_free * total:
            failures.append(f"only {free} of the group's {total} {label} are free")

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        sys.exit(1)
    print("spare check passed")


if __name__ == "__main__":
    main()
