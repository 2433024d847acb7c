#!/usr/bin/env python3
"""Names the new registers of a metal-only change the same way in two netlists.

A spare flop keeps its instance name in the layout, and the equivalence checks pair
registers by name. --to-spares gives each new register of a synthesized netlist the
name of the spare flop that implements it; --to-registers gives each used spare flop
of a layout's netlist the name of its register in the synthesized netlist.

    rename_registers.py USED_SPARES IN OUT --to-spares
    rename_registers.py USED_SPARES IN OUT --to-registers SYNTHESIZED
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("used")
    parser.add_argument("source")
    parser.add_argument("target")
    direction = parser.add_mutually_exclusive_group(required=True)
    direction.add_argument("--to-spares", action="store_true")
    direction.add_argument("--to-registers", metavar="SYNTHESIZED")
    args = parser.parse_args()

    flops = []
    with open(args.used) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[1].startswith("SDF"):
                flops.append((words[0], words[2]))
    if not flops:
        sys.exit("rename: no spare flop in " + args.used)

    with open(args.source) as handle:
        text = handle.read()
    synthesized = open(args.to_registers).read() if args.to_registers else text
    for spare, register in flops:
        found = re.findall(r"^\s*\w+\s+\\(" + re.escape(register) + r"\$\S*)\s", synthesized, re.M)
        if len(found) != 1:
            sys.exit(f"rename: {len(found)} registers {register} in the synthesized netlist")
        if args.to_spares:
            pattern = r"^(\s*\w+\s+)\\" + re.escape(found[0]) + r"(\s)"
            name = spare
        else:
            pattern = r"^(\s*\w+\s+)" + re.escape(spare) + r"(\s)"
            name = "\\" + found[0]
        text, count = re.subn(pattern, lambda match: match.group(1) + name + match.group(2), text, flags=re.M)
        if count != 1:
            sys.exit(f"rename: {count} instances to rename for {spare} and {register}")
        print(f"{spare} <-> {found[0]}")
    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
