#!/usr/bin/env python3
"""Cells added between the synthesized and the routed netlist, by class.

Usage: cell_growth.py SYNTH_NETLIST ROUTED_NETLIST
"""

import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
    if not module:
        sys.exit(f"{path}: no module header")
    ports = set()
    for match in re.finditer(r"^\s*(input|output)\s+(\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M):
        ports.add(match.group(3))
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name.lstrip("\\").strip()] = (master, pins)
    if not cells:
        sys.exit(f"{path}: no cells")
    return ports, cells


def is_output(master, pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    _, synthesized = read_netlist(sys.argv[1])
    ports, routed = read_netlist(sys.argv[2])

    drivers = {}
    sinks = collections.defaultdict(list)
    for name, (master, pins) in routed.items():
        for pin, net in pins.items():
            if not net:
                continue
            if is_output(master, pin):
                drivers[net] = (name, pin)
            else:
                sinks[net].append((name, pin))

    def port_of(net):
        base = re.sub(r"\[\d+\]$", "", net)
        return base in ports

    added = [name for name in routed if name not in synthesized and not routed[name][0].startswith(("TAPCELL", "FILLER"))]
    resized = sum(1 for name in routed if name in synthesized and routed[name][0] != synthesized[name][0])

    def ends_of(name, seen):
        # pins reached through buffers and inverters that the repair added
        reached = []
        master, pins = routed[name]
        for pin, net in pins.items():
            if not is_output(master, pin):
                continue
            if port_of(net):
                reached.append(("port", net))
            for sink, sink_pin in sinks.get(net, []):
                if sink in seen:
                    continue
                seen.add(sink)
                if sink not in synthesized and re.match(r"(hold|rebuffer|load_slew|split|buffer|input|output)\d", sink):
                    reached.extend(ends_of(sink, seen))
                else:
                    reached.append((routed[sink][0], sink_pin))
        return reached

    def sink_class(ends):
        kinds = set()
        for master, pin in ends:
            if master == "port":
                kinds.add("output port")
            elif master.startswith("fakeram"):
                kinds.add("SRAM input")
            elif pin == "SI":
                kinds.add("scan input SI")
            elif pin == "SE":
                kinds.add("scan enable SE")
            elif master.startswith(("SDF", "DFF")):
                kinds.add("register D")
            elif master.startswith("ICG"):
                kinds.add("clock gate")
            else:
                kinds.add("logic")
        if len(kinds) == 1:
            return kinds.pop()
        if kinds <= {"scan enable SE", "clock gate"}:
            return "scan enable SE"
        return "mixed"

    def source_class(name):
        master, pins = routed[name]
        for pin, net in pins.items():
            if is_output(master, pin):
                continue
            if port_of(net):
                return "port " + re.sub(r"\[\d+\]$", "", net)
            driver = drivers.get(net)
            if driver is None:
                return "undriven"
            if driver[0] not in synthesized and driver[0].startswith(("hold", "rebuffer", "input")):
                return source_class(driver[0])
            return "cell"
        return "none"

    classes = collections.Counter()
    hold_detail = collections.Counter()
    for name in added:
        master, _ = routed[name]
        if master.startswith("TIE"):
            classes["tie cells"] += 1
        elif name.startswith("hold"):
            target = sink_class(ends_of(name, {name}))
            source = source_class(name)
            label = f"hold repair, to {target}"
            if source.startswith("port"):
                label += f" from {source.split()[1]}"
            classes[label] += 1
            hold_detail[master] += 1
        elif name.startswith(("clkbuf", "clknet", "sram_clock_buffer")):
            classes["clock tree" if not name.startswith("sram") else "SRAM clock copies"] += 1
        elif name.startswith(("input", "output")):
            classes["port buffers"] += 1
        elif name.startswith(("rebuffer", "split", "remap", "load_slew", "buffer", "wire")):
            target = sink_class(ends_of(name, {name}))
            kind = "repair_design (slew, load)" if name.startswith("load_slew") else "setup repair"
            if target == "scan enable SE":
                kind = "scan_en tree"
            classes[kind] += 1
        else:
            classes["other (" + re.sub(r"[\d_]+$", "", name)[:20] + ")"] += 1

    print(f"Synthesized cells      {len(synthesized)}")
    print(f"Routed cells           {sum(1 for m, _ in routed.values() if not m.startswith(('TAPCELL', 'FILLER')))} (taps and filler aside)")
    print(f"Added                  {len(added)}")
    print(f"Removed                {sum(1 for name in synthesized if name not in routed)}")
    print(f"Resized                {resized}")
    print()
    print(f"{'Class':52s} {'Cells':>6s}")
    for label, count in sorted(classes.items(), key=lambda item: -item[1]):
        print(f"{label:52s} {count:6d}")
    print()
    print("Hold repair cells by master: " + ", ".join(f"{master} {count}" for master, count in hold_detail.most_common()))


if __name__ == "__main__":
    main()
