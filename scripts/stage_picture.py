#!/usr/bin/env python3
"""Placement picture coloured by pipeline stage, with the position of each stage."""

import argparse
import re
import sys
from collections import defaultdict

STAGE_NAME = re.compile(r"_s(\d\d)_")
LANE_UNIT = re.compile(r"g_lane\[(\d+)\]")
SCAN_PINS = {"SE", "SI"}
SLVT_SUFFIX = "_ASAP7_75t_SL"
BUS_BIT = re.compile(r"\[\d+\]$")


class InputError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.buses = {}

    def is_block(self):
        return self.kind.startswith("BLOCK")

    def is_physical(self):
        return not any(use not in ("POWER", "GROUND") for _, use in self.pins.values())

    def is_sequential(self):
        return any(use == "CLOCK" and direction == "INPUT" for direction, use in self.pins.values())

    def direction(self, pin):
        entry = self.pins.get(pin) or self.buses.get(pin)
        return entry[0] if entry else None

    def pin_use(self, pin):
        entry = self.pins.get(pin) or self.buses.get(pin)
        return entry[1] if entry else None

    def add_buses(self):
        self.buses = {BUS_BIT.sub("", pin): entry for pin, entry in self.pins.items() if BUS_BIT.search(pin)}


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.x = 0.0
        self.y = 0.0
        self.width = 0.0
        self.height = 0.0
        self.placed = False
        self.inputs = []
        self.data_inputs = []
        self.outputs = []


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif keyword == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
                    pin = None
                elif keyword == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:])
                elif keyword == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif keyword == "PIN":
                    pin = words[1]
                    master.pins[pin] = ["", "SIGNAL"]
                elif pin is not None and keyword == "DIRECTION":
                    master.pins[pin][0] = words[1]
                elif pin is not None and keyword == "USE":
                    master.pins[pin][1] = words[1]
                elif keyword == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not masters:
        raise InputError("no MACRO found in the LEF files")
    for master in masters.values():
        master.add_buses()
    return masters


# DEF: outline and component placement
def read_def(path, masters):
    units = 1000.0
    die = None
    instances = {}
    statement = []
    in_components = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise InputError("only a rectangular DIEAREA is supported")
                    die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                           max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            add_component(statement, units, masters, instances)
            statement = []
    if die is None:
        raise InputError(f"{path} has no DIEAREA")
    if not instances:
        raise InputError(f"{path} has no COMPONENTS")
    return die, instances


def add_component(words, units, masters, instances):
    name = re.sub(r"\\(.)", r"\1", words[1])
    master = masters.get(words[2])
    if master is None:
        raise InputError(f"component {name} uses {words[2]}, which no LEF defines")
    instance = Instance(name, master)
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            x, y = float(words[index + 2]), float(words[index + 3])
            orientation = words[index + 5]
            instance.placed = True
            instance.x = x / units
            instance.y = y / units
            instance.width, instance.height = master.width, master.height
            if orientation in ("E", "W", "FE", "FW"):
                instance.width, instance.height = master.height, master.width
    instances[name] = instance


# Verilog netlist: instance pins and the nets on them
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    connections = {}
    position = 0
    count = len(tokens)
    while position < count:
        word = tokens[position]
        if word in ("module", "endmodule", "input", "output", "inout", "wire", "supply0", "supply1"):
            while position < count and tokens[position] not in (";", "endmodule"):
                position += 1
            position += 1
            continue
        if word == "assign":
            raise InputError(f"{path} has assign statements, which this reader does not follow")
        if position + 2 < count and tokens[position + 2] == "(":
            name = tokens[position + 1].lstrip("\\")
            position, pins = read_pins(tokens, position + 3, name)
            connections[name] = (word, pins)
            continue
        raise InputError(f"{path}: cannot read the netlist at '{' '.join(tokens[position:position + 6])}'")
    if not connections:
        raise InputError(f"{path} has no cell instances")
    return connections


def read_pins(tokens, position, name):
    pins = {}
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise InputError(f"instance {name}: only named pin connections are supported")
        pin = tokens[position + 1]
        position += 3
        nets = []
        while tokens[position] != ")":
            word = tokens[position]
            if word[0] == "\\" or word[0].isalpha() or word[0] == "_":
                net = word.lstrip("\\")
                if tokens[position + 1] == "[":
                    net += "[" + tokens[position + 2] + "]"
                    position += 3
                nets.append(net)
            position += 1
        pins[pin] = nets
        position += 1
    if tokens[position + 1] != ";":
        raise InputError(f"instance {name}: missing ';'")
    return position + 2, pins


def connect(instances, connections, masters):
    missing = [name for name, instance in instances.items()
               if not instance.master.is_physical() and name not in connections]
    if missing:
        raise InputError(f"{len(missing)} placed cells are not in the netlist, for example {missing[0]}: "
                         "the DEF and the netlist are not from the same step")
    extra = [name for name in connections if name not in instances]
    if extra:
        raise InputError(f"{len(extra)} netlist instances are not in the DEF, for example {extra[0]}")
    drivers = {}
    for name, (master_name, pins) in connections.items():
        instance = instances[name]
        if master_name != instance.master.name:
            raise InputError(f"{name} is {master_name} in the netlist and {instance.master.name} in the DEF")
        master = masters[master_name]
        for pin, nets in pins.items():
            direction = master.direction(pin)
            if direction is None:
                raise InputError(f"{name}: {master_name} has no pin {pin}")
            if direction == "OUTPUT":
                instance.outputs.extend(nets)
                for net in nets:
                    drivers[net] = instance
            elif direction == "INPUT":
                instance.inputs.extend(nets)
                if master.pin_use(pin) != "CLOCK" and pin not in SCAN_PINS:
                    instance.data_inputs.extend(nets)
    return drivers


# Stage of each cell: registers by name, logic by the registers its fan-out reaches
def assign_stages(instances, drivers):
    registers = defaultdict(list)
    for instance in instances.values():
        if instance.master.is_sequential():
            match = STAGE_NAME.search(instance.name)
            if match:
                registers[int(match.group(1))].append(instance)
    if not registers:
        raise InputError("no register has _sNN_ in its name, so no cell can be given a stage")
    stages = sorted(registers)
    if stages != list(range(len(stages))):
        raise InputError(f"stage registers found for {stages}, which is not a run from 0")

    def is_logic(instance):
        master = instance.master
        return not master.is_block() and not master.is_sequential() and not master.is_physical()

    # A cell that reaches registers of several stages is drawn in the stage with most of
    # them, the earlier one on a tie, and in that stage's unit with most of them.
    reached = defaultdict(lambda: defaultdict(int))
    for stage in stages:
        for register in registers[stage]:
            unit = unit_name(register.name)
            seen = set()
            pending = list(register.data_inputs)
            while pending:
                driver = drivers.get(pending.pop())
                if driver is None or driver.name in seen or not is_logic(driver):
                    continue
                seen.add(driver.name)
                reached[driver.name][(stage, unit)] += 1
                pending.extend(driver.inputs)

    stage_of = {}
    unit_of = {}
    for stage in stages:
        for register in registers[stage]:
            stage_of[register.name] = stage
            unit_of[register.name] = unit_name(register.name)
    shared = 0
    moved = 0
    for name, counts in reached.items():
        by_stage = defaultdict(int)
        for (stage, _), count in counts.items():
            by_stage[stage] += count
        best = max(by_stage, key=lambda stage: (by_stage[stage], -stage))
        stage_of[name] = best
        unit_of[name] = max((unit for stage, unit in counts if stage == best),
                            key=lambda unit: (counts[(best, unit)], unit))
        if len(by_stage) > 1:
            shared += 1
            if best != min(by_stage):
                moved += 1
    lanes_of = {name: {LANE_UNIT.search(unit).group(1) if LANE_UNIT.search(unit) else None
                       for _, unit in counts} for name, counts in reached.items()}
    return stages, registers, stage_of, unit_of, shared, moved, lanes_of


# A lane's cells are its registers and the logic that only its own registers read;
# logic that also feeds the other lane or a shared unit is left grey.
def lane_cells(lane, stage_of, unit_of, registers, stages, lanes_of):
    def in_lane(name):
        if name in lanes_of:
            return lanes_of[name] == {str(lane)}
        match = LANE_UNIT.search(unit_of[name])
        return match is not None and int(match.group(1)) == lane

    stage_of = {name: stage for name, stage in stage_of.items() if in_lane(name)}
    if not stage_of:
        raise InputError(f"no cell belongs to a unit of lane {lane} (g_lane[{lane}])")
    unit_of = {name: unit_of[name] for name in stage_of}
    registers = {stage: [register for register in registers[stage] if register.name in stage_of]
                 for stage in stages}
    stages = [stage for stage in stages if registers[stage]]
    stage_of = {name: stage for name, stage in stage_of.items() if stage in stages}
    return stages, stage_of, unit_of, registers


def unit_name(register):
    return register.rsplit(".", 1)[0] if "." in register else "top"


# Table
def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def position_row(cells):
    xs = [cell.x + cell.width / 2 for cell in cells]
    ys = [cell.y + cell.height / 2 for cell in cells]
    return {
        "cells": len(cells),
        "x": sum(xs) / len(xs),
        "y": sum(ys) / len(ys),
        "x_low": percentile(xs, 0.1),
        "x_high": percentile(xs, 0.9),
        "y_low": percentile(ys, 0.1),
        "y_high": percentile(ys, 0.9),
    }


def stage_table(stages, registers, stage_of, instances):
    members = defaultdict(list)
    for name, stage in stage_of.items():
        members[stage].append(instances[name])
    rows = []
    for stage in stages:
        row = position_row(members[stage])
        row.update(stage=stage, registers=len(registers[stage]),
                   logic=len(members[stage]) - len(registers[stage]),
                   slvt=sum(1 for cell in members[stage] if cell.master.name.endswith(SLVT_SUFFIX)))
        rows.append(row)
    return rows


def unit_table(stage_of, unit_of, instances):
    members = defaultdict(list)
    for name, stage in stage_of.items():
        members[(stage, unit_of[name])].append(instances[name])
    rows = []
    for (stage, unit), cells in members.items():
        row = position_row(cells)
        row.update(stage=stage, unit=unit)
        rows.append(row)
    return sorted(rows, key=lambda row: (row["stage"], -row["cells"]))


def print_table(rows, counts, lane=None):
    print("Placed cells                   %6d" % counts["placed"])
    print("  with a stage                 %6d" % counts["staged"])
    print("  without a stage              %6d" % (counts["placed"] - counts["staged"]))
    print("Logic reaching several stages  %6d, %d of them drawn later than their earliest stage" % (
        counts["shared"], counts["moved"]))
    print()
    if lane is not None:
        print("Lane %d: the cells of its own units (g_lane[%d]) by stage" % (lane, lane))
        print("Stage  Registers  Logic  Cells  Centroid x  Centroid y  80% of cells in x  80% of cells in y")
        for row in rows:
            print("s%02d    %9d  %5d  %5d  %10.1f  %10.1f  %6.1f to %6.1f    %6.1f to %6.1f" % (
                row["stage"], row["registers"], row["logic"], row["cells"], row["x"], row["y"],
                row["x_low"], row["x_high"], row["y_low"], row["y_high"]))
        return
    print("Stage  Registers  Logic  Cells  Centroid x  Centroid y  80% of cells in x  SLVT cells  SLVT share")
    for row in rows:
        print("s%02d    %9d  %5d  %5d  %10.1f  %10.1f  %6.1f to %6.1f    %10d  %9.1f%%" % (
            row["stage"], row["registers"], row["logic"], row["cells"], row["x"], row["y"],
            row["x_low"], row["x_high"], row["slvt"], 100.0 * row["slvt"] / row["cells"]))
    slvt = counts["slvt"]
    print("All    %9s  %5s  %5d  %10s  %10s  %16s    %10d  %9.1f%%" % (
        "", "", counts["placed"], "", "", "", slvt, 100.0 * slvt / counts["placed"]))


def print_units(rows):
    width = max(len(row["unit"]) for row in rows)
    print("Stage  %-*s  Cells  Centroid x  Centroid y  80%% of cells in x" % (width, "Unit"))
    for row in rows:
        print("s%02d    %-*s  %5d  %10.1f  %10.1f  %6.1f to %6.1f" % (
            row["stage"], width, row["unit"], row["cells"], row["x"], row["y"], row["x_low"], row["x_high"]))


# Picture
# Stages two by two share a hue, light then dark, in hue order from west to east.
PALETTE = [0xcab2d6, 0x6a3d9a, 0xa6cee3, 0x1f78b4, 0x80cdc1, 0x01665e, 0xb2df8a, 0x33a02c,
           0xfdd835, 0x8d6e00, 0xfdbf6f, 0xff7f00, 0xfb9a99, 0xe31a1c, 0xf1b6da, 0xc51b7d]
NO_STAGE = 0xdcdcdc


def draw(path, width, die, instances, stages, stage_of, rows, title, mark_slvt=False, mark_gates=None):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("stages")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    def box(x1, y1, x2, y2):
        return db.DBox(x1, y1, x2, y2)

    def text(label, x, y, size, halign="left", rotate=False):
        shape = db.DText(label, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)), size, 2)
        shape.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                        "right": db.HAlign.HAlignRight}[halign]
        shape.valign = db.VAlign.VAlignCenter
        top.shapes(layer("text")).insert(shape)

    die_height = die[3] - die[1]
    unit = die_height / 60

    # Cells, no stage under the stages
    for instance in instances.values():
        master = instance.master
        if master.is_physical() or master.is_block() or not instance.placed:
            continue
        key = stage_of.get(instance.name, "none")
        top.shapes(layer(("cells", key))).insert(
            box(instance.x, instance.y, instance.x + instance.width, instance.y + instance.height))
        if mark_slvt and master.name.endswith(SLVT_SUFFIX):
            top.shapes(layer("slvt")).insert(
                box(instance.x, instance.y, instance.x + instance.width, instance.y + instance.height))

    # Marked clock gates: a ring around each, since the cells are a few um wide
    if mark_gates:
        for instance in instances.values():
            if instance.placed and mark_gates.search(instance.name):
                x = instance.x + instance.width / 2
                y = instance.y + instance.height / 2
                top.shapes(layer("gates")).insert(box(x - unit * 1.2, y - unit * 1.2, x + unit * 1.2, y + unit * 1.2))

    # Outline and SRAMs
    top.shapes(layer("outline")).insert(box(*die))
    for instance in instances.values():
        if instance.master.is_block():
            top.shapes(layer("macro")).insert(
                box(instance.x, instance.y, instance.x + instance.width, instance.y + instance.height))
            parts = instance.name.split(".")
            label = (parts[-2] if len(parts) > 1 else parts[-1]).removeprefix("u_")
            text(label, instance.x + instance.width / 2, instance.y + instance.height / 2, unit * 1.4,
                 "center", rotate=instance.height > instance.width)
    text(title, die[0], die[3] + unit * 2, unit * 1.6)

    # Column bars under the die: the 80% x range of each stage and its centroid
    bar_top = die[1] - unit * 2
    pitch = unit * 1.3
    for index, row in enumerate(rows):
        y = bar_top - index * pitch
        top.shapes(layer(("cells", row["stage"]))).insert(box(row["x_low"], y - pitch * 0.8, row["x_high"], y))
        top.shapes(layer("outline")).insert(box(row["x"] - unit * 0.15, y - pitch, row["x"] + unit * 0.15, y + pitch * 0.2))
        text("s%02d" % row["stage"], die[0] - unit * 0.6, y - pitch * 0.4, unit * 1.0, "right")
    bars_bottom = bar_top - len(rows) * pitch
    top.shapes(layer("outline")).insert(box(die[0], bars_bottom - unit * 0.1, die[2], bars_bottom))
    for tick in range(0, int(die[2]) + 1, 50):
        top.shapes(layer("outline")).insert(box(tick - unit * 0.08, bars_bottom - unit * 0.6, tick + unit * 0.08, bars_bottom))
        text("%d" % tick, tick, bars_bottom - unit * 1.4, unit * 1.0, "center")
    text("um", die[2] + unit * 1.5, bars_bottom - unit * 1.4, unit * 1.0)
    bars_bottom -= unit * 2.2
    text("Bars: the x range of 80% of each stage's cells, with a black tick at its centroid",
         die[0], bars_bottom - unit * 1.2, unit * 1.2)

    # Legend
    legend_x = die[2] + unit * 2
    entries = [(("cells", stage), "s%02d" % stage) for stage in stages] + [(("cells", "none"), "no stage")]
    if mark_slvt:
        layer("slvt")
        entries.append(("slvt", "SLVT cell"))
    if mark_gates:
        layer("gates")
        entries.append(("gates", "new gate"))
    step = die_height / len(entries)
    for index, (key, label) in enumerate(entries):
        y = die[3] - (index + 1) * step
        top.shapes(layer(key)).insert(box(legend_x, y + step * 0.15, legend_x + unit * 2.5, y + step * 0.85))
        text(label, legend_x + unit * 3.3, y + step * 0.5, unit * 1.3)
    extent = box(die[0] - unit * 5, bars_bottom - unit * 2.5, legend_x + unit * 14, die[3] + unit * 4)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("apply-text-trans", "true")
    view.set_config("bitmap-oversampling", "1")
    index = view.show_layout(layout, False)
    view.clear_layers()

    def show(key, fill, frame, solid=True, frame_width=0):
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (layout.get_info(layers[key]).layer, index + 1)
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0 if solid else 1
        properties.width = frame_width
        view.insert_layer(view.end_layers(), properties)

    if ("cells", "none") in layers:
        show(("cells", "none"), NO_STAGE, NO_STAGE)
    for stage in stages:
        if ("cells", stage) in layers:
            colour = PALETTE[stage % len(PALETTE)]
            show(("cells", stage), colour, colour)
    if mark_slvt:
        show("slvt", 0x000000, 0x000000)
    show("macro", 0xf2f2f2, 0x000000, frame_width=2)
    if mark_gates:
        show("gates", 0xffffff, 0x000000, solid=False, frame_width=3)
    show("outline", 0x000000, 0x000000, solid=False, frame_width=1)
    show("text", 0x000000, 0x000000)
    view.max_hier()
    height = int(round(width * extent.height() / extent.width()))
    view.save_image_with_options(path, width, height, 0, 1, 0, extent, False)
    return width, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the same step")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, once per file")
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--title", default="", help="line above the die")
    parser.add_argument("--lane", type=int, help="colour only the cells of this lane's units (g_lane[N])")
    parser.add_argument("--mark-slvt", action="store_true", help="draw SLVT cells in black, over their stage")
    parser.add_argument("--mark-gates", help="draw a ring around each cell whose name matches this expression")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        die, instances = read_def(args.layout, masters)
        unplaced = [name for name, instance in instances.items()
                    if not instance.placed and not instance.master.is_physical()]
        if unplaced:
            raise InputError(f"{len(unplaced)} cells are not placed, for example {unplaced[0]}")
        connections = read_netlist(args.netlist)
        drivers = connect(instances, connections, masters)
        stages, registers, stage_of, unit_of, shared, moved, lanes_of = assign_stages(instances, drivers)
        if args.lane is not None:
            stages, stage_of, unit_of, registers = lane_cells(args.lane, stage_of, unit_of, registers, stages, lanes_of)
    except (InputError, OSError) as error:
        print(f"stage picture: {error}", file=sys.stderr)
        return 1

    rows = stage_table(stages, registers, stage_of, instances)
    placed = sum(1 for instance in instances.values()
                 if not instance.master.is_physical() and not instance.master.is_block())
    slvt = sum(1 for instance in instances.values()
               if not instance.master.is_physical() and not instance.master.is_block()
               and instance.master.name.endswith(SLVT_SUFFIX))
    print_table(rows, {"placed": placed, "staged": len(stage_of), "shared": shared, "moved": moved, "slvt": slvt},
                args.lane)
    print()
    print_units(unit_table(stage_of, unit_of, instances))
    if args.png:
        marked = re.compile(args.mark_gates) if args.mark_gates else None
        if marked and not any(marked.search(name) for name in instances):
            print(f"stage picture: no cell matches {args.mark_gates}", file=sys.stderr)
            return 1
        width, height = draw(args.png, args.width, die, instances, stages, stage_of, rows, args.title, args.mark_slvt,
                             marked)
        print(f"\nPicture {args.png}, {width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
