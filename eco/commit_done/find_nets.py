#!/usr/bin/env python3
"""Nets of a routed netlist that carry the signals the commit-done change needs.

A metal-only change can only tap nets that exist, so each input of the new logic is
found by its function. Every gate of the netlist is simulated on patterns that run
through every value of the register port's address, valid and write flops, with the
other registers random, and a net whose pattern equals a signal (or its complement)
is a candidate. A candidate is kept only if every register in its fan-in is one that
the signal is made of: its patterns then cover all its inputs, so the match is exact.

    find_nets.py NETLIST LIBERTY... > candidates.txt

Each output line is: SIGNAL POLARITY NET..., POLARITY "+" for the signal and "-" for
its complement. The script fails if a signal has no net of either polarity.
"""

import gzip
import random
import re
import sys

PORT_BITS = 14
WIDTH = 1 << PORT_BITS
SEED = 2101

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
STATE_CELLS = ("SDF", "DFF", "ICG", "fakeram", "DHL", "DLL")


def read_functions(paths):
    """Output pin functions of every cell in the Liberty files, inputs by name."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            heads = list(re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for number, head in enumerate(heads):
                stop = heads[number + 1].start() if number + 1 < len(heads) else len(body)
                text_of_pin = body[head.end():stop]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", text_of_pin)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", text_of_pin)
                pins[head.group(1)] = (direction.group(1) if direction else None,
                                       function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


def read_netlist(path):
    cells, assigns = {}, {}
    with open(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            left, right = [side.strip() for side in statement[len("assign"):].split("=", 1)]
            assigns[left] = right
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        master, name, body = match.groups()
        cells[name.lstrip("\\")] = (master, {pin: net.strip() for pin, net in PIN.findall(body)})
    return cells, assigns


def compile_function(function):
    expression = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r'inputs["\1"]', expression)
    return eval("lambda inputs: " + expression)


class Simulation:
    def __init__(self, cells, assigns, functions):
        self.cells, self.assigns, self.functions = cells, assigns, functions
        self.mask = (1 << WIDTH) - 1
        self.random = random.Random(SEED)
        self.forced = {}
        self.value = {}
        self.compiled = {}
        self.driver = {}
        for name, (master, pins) in cells.items():
            if master not in functions:
                continue
            for pin, net in pins.items():
                direction, function = functions[master].get(pin, (None, None))
                if direction == "output":
                    self.driver[net] = (name, pin, function)

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current in self.forced:
                self.value[current] = self.forced[current]
            elif current == "1'b0":
                self.value[current] = 0
            elif current == "1'b1":
                self.value[current] = self.mask
            elif current in self.assigns:
                source = self.assigns[current]
                if source not in self.value:
                    stack.append(source)
                    continue
                self.value[current] = self.value[source]
            elif current not in self.driver:
                self.value[current] = self.random.getrandbits(WIDTH)
            else:
                name, pin, function = self.driver[current]
                master, pins = self.cells[name]
                if function is None or master.startswith(STATE_CELLS):
                    self.value[current] = self.random.getrandbits(WIDTH)
                else:
                    inputs = {p: n for p, n in pins.items()
                              if self.functions[master].get(p, (None,))[0] == "input"}
                    missing = [n for n in inputs.values() if n not in self.value]
                    if missing:
                        stack.extend(missing)
                        continue
                    key = (master, pin)
                    if key not in self.compiled:
                        self.compiled[key] = compile_function(function)
                    values = {p: self.value[n] for p, n in inputs.items()}
                    self.value[current] = self.compiled[key](values) & self.mask
            stack.pop()
        return self.value[net]


def main():
    netlist, libraries = sys.argv[1], sys.argv[2:]
    functions = read_functions(libraries)
    cells, assigns = read_netlist(netlist)
    simulation = Simulation(cells, assigns, functions)
    mask = simulation.mask

    def output_of(register):
        for name, (master, pins) in cells.items():
            if name.startswith(register + "$") and "QN" in pins:
                return pins["QN"]
        sys.exit(f"find_nets: no register {register} with an inverting output")

    # The port's address, valid and write flops take every combination of values
    port = [f"u_port.access_addr_q[{bit}]" for bit in range(12)] + ["u_port.access_valid_q", "u_port.access_write_q"]
    for bit, register_name in enumerate(port):
        pattern = sum(((position >> bit) & 1) << position for position in range(WIDTH))
        simulation.forced[output_of(register_name)] = mask ^ pattern

    for net in list(simulation.driver):
        simulation.evaluate(net)

    def register(name):
        return mask ^ simulation.evaluate(output_of(name))

    address = [register(f"u_port.access_addr_q[{bit}]") for bit in range(12)]
    write = register("u_port.access_valid_q") & register("u_port.access_write_q")

    def at(value):
        result = mask
        for bit in range(12):
            result &= address[bit] if (value >> bit) & 1 else mask ^ address[bit]
        return result

    # Each signal, with the registers it is made of
    port_outputs = {output_of(name) for name in port}
    signals = {
        "status_clear": (write & at(0x001), port_outputs),
        "irq_enable_write": (write & at(0x004), port_outputs),
        "read_id": (at(0x000), port_outputs),
        "read_status": (at(0x001), port_outputs),
        "read_irq_enable": (at(0x004), port_outputs),
        "wdata9": (register("u_port.access_wdata_q[9]"), {output_of("u_port.access_wdata_q[9]")}),
        "commit_s08": (register("u_sideband.commit_s08_q"), {output_of("u_sideband.commit_s08_q")}),
        "reset": (register("u_pclk_reset.leaf_q[3]"), {output_of("u_pclk_reset.leaf_q[3]")}),
    }

    def support(net, allowed):
        """Registers and ports in a net's fan-in, or None once one lies outside allowed."""
        seen, found, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in simulation.assigns:
                stack.append(simulation.assigns[current])
                continue
            driver = simulation.driver.get(current)
            if driver is None or driver[2] is None or cells[driver[0]][0].startswith(STATE_CELLS):
                if current not in allowed:
                    return None
                found.add(current)
                continue
            master, pins = cells[driver[0]]
            stack.extend(n for p, n in pins.items() if functions[master].get(p, (None,))[0] == "input")
        return found

    nets_of = {}
    for net, value in simulation.value.items():
        if net in simulation.driver:
            nets_of.setdefault(value, []).append(net)
    missing = []
    for signal, (value, allowed) in signals.items():
        if value in (0, mask):
            sys.exit(f"find_nets: the patterns never toggle {signal}")
        found = False
        for polarity, pattern in (("+", value), ("-", mask ^ value)):
            matches = sorted(nets_of.get(pattern, []))
            nets = [net for net in matches if support(net, allowed) is not None]
            if len(nets) < len(matches):
                print(f"# {signal} {polarity}: {len(matches) - len(nets)} of {len(matches)} matching nets read other registers",
                      file=sys.stderr)
            if nets:
                print(signal, polarity, " ".join(nets))
                found = True
        if not found:
            missing.append(signal)
    if missing:
        sys.exit("find_nets: no net carries " + ", ".join(missing))


if __name__ == "__main__":
    main()
