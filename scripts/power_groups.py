#!/usr/bin/env python3
"""Power of a sign-off run by group, its sums held to the run's own figures."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_split import fixed_figures  # noqa: E402

TOLERANCE_MW = 0.01
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"ICG")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
SRAM = re.compile(r"fakeram")
# Names that the flow's steps give the cells they add
ORIGINS = [
    ("synthesized logic", re.compile(r"_\d+_$")),
    ("hold buffers", re.compile(r"hold\d+$")),
    ("timing and slew repair", re.compile(r"(rebuffer|remap|load_slew|split|wire|max_length)\d+$")),
    ("port buffers", re.compile(r"(input|output)\d+$")),
    ("spare cells", re.compile(r"spare_")),
]
# Units whose registers are split one level further
SPLIT_UNITS = {"u_detail"}


def fail(message):
    sys.exit(f"power groups: {message}")


def read_instances(path):
    if not path.is_file():
        fail(f"no power report {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: header {header} is not {COLUMNS}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number}: {len(fields)} fields, not {len(COLUMNS)}: {fields}")
            try:
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: unparsed power {fields[2:]}")
            if abs(sum(watts[:3]) - watts[3]) > 1e-9 + 1e-6 * abs(watts[3]):
                fail(f"{path} line {number}: internal, switching and leakage do not add to the total")
            rows.append((fields[0], fields[1], *(value * 1e3 for value in watts)))
    if not rows:
        fail(f"{path} has no instances")
    return rows


def read_clock_groups(path):
    # The timer's own classes: registers, and cells whose output carries a clock
    if not path.is_file():
        fail(f"no clock group list {path}")
    groups = {"sequential": set(), "clock": set()}
    clocks = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("GROUP "):
                fields = line.split()
                if len(fields) != 3 or fields[1] not in groups:
                    fail(f"{path}: unparsed line {line.strip()}")
                groups[fields[1]].add(fields[2])
            elif line.startswith("CLOCK "):
                clocks += 1
    if not groups["sequential"] or not clocks:
        fail(f"{path} lists no registers or no clocks")
    return groups


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    if not path.is_file():
        fail(f"no activity file {path}")
    activity = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    # Sign-off's file ends with the loop that applies the values, which is code, not data.
    body = len(lines)
    for number, line in enumerate(lines):
        if line.startswith("foreach "):
            body = number
            break
    tail = "\n".join(lines[body:])
    if tail.count("{") != tail.count("}") or (tail and "::so::activity" not in tail):
        fail(f"{path}: unparsed closing lines")
    for number, line in enumerate(lines[:body], start=1):
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path} line {number}: unparsed line {line[:120]}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path} line {number}: unparsed values {line[:120]}")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def group_body(text, start):
    depth = 0
    for position in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[start:position + 1]
    fail("unbalanced braces in a Liberty group")


def clock_pin_energy(libraries):
    # Energy of one clock pin transition in J, by SRAM cell, where it does not
    # depend on the slew; from the pin's rise and fall tables
    energy = {}
    for path in libraries:
        text = Path(path).read_text()
        units = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        volts = re.search(r'voltage_unit\s*:\s*"([\d.]+)V"', text)
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        pin = re.search(r"\bpin\s*\(\s*\"?clk\"?\s*\)\s*\{", text)
        if not (units and volts and cell and pin):
            fail(f"{path}: no cell, units or clk pin found")
        body = group_body(text, pin.end() - 1)
        farads = float(units.group(1)) * {"ff": 1e-15, "pf": 1e-12}[units.group(2).lower()]
        values = []
        for kind in ("rise_power", "fall_power"):
            table = re.search(kind + r"\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]*)\"", body, re.S)
            if not table:
                fail(f"{path}: clk pin of {cell.group(1)} has no {kind} table")
            values += [float(value) for value in table.group(1).split(",")]
        if max(values) != min(values):
            fail(f"{path}: clk pin energy of {cell.group(1)} depends on the slew: {values}")
        energy[cell.group(1)] = values[0] * farads * float(volts.group(1)) ** 2
    return energy


def analysis_figures(report, rows, fixed):
    # The timer's groups in W, to which the configuration's fixed figures are added
    fixed_mw = sum(fixed[cell] for _, cell, *_ in rows if SRAM.match(cell) and cell in fixed)
    groups = {name: 1e3 * float(report[name]["total"]) for name in ("Total", "Macro", "Sequential", "Clock",
                                                                      "Combinational")}
    return {"power_mw": groups["Total"] + fixed_mw, "macro_power_mw": groups["Macro"] + fixed_mw,
            "sequential_power_mw": groups["Sequential"], "clock_power_mw": groups["Clock"],
            "combinational_power_mw": groups["Combinational"]}


def unit_of(instance):
    parts = instance.split(".")
    if len(parts) == 1:
        return "spare cells" if instance.startswith("spare_") else "top level"
    if parts[0] in SPLIT_UNITS:
        return f"{parts[0]}.{parts[1]}" if len(parts) > 2 else f"{parts[0]} (own)"
    return parts[0]


def origin_of(instance, cell):
    if cell.startswith("TIE"):
        return "tie cells"
    for name, pattern in ORIGINS:
        if pattern.search(instance):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path,
                        help="holds power/instances.tsv, power/clocks.log and activity/activity.tcl as sign-off writes them")
    parser.add_argument("--config", help="sign-off configuration, default the folder's name")
    parser.add_argument("--figures", type=Path, help="file with the figures, default FOLDER/report.json")
    parser.add_argument("--analysis", type=Path, help="the timer's power report in JSON, to which the fixed SRAM figures are added")
    parser.add_argument("--liberty", nargs="+", help="SRAM Liberty views, default FOLDER/power/*.lib")
    parser.add_argument("--title", help="first line of the table")
    args = parser.parse_args()

    folder = args.folder
    config = args.config or folder.resolve().name
    fixed = fixed_figures(config)
    rows = read_instances(folder / "power" / "instances.tsv")
    figures_path = args.analysis or args.figures or folder / "report.json"
    if not figures_path.is_file():
        fail(f"no figures file {figures_path}")
    try:
        if args.analysis:
            figures = analysis_figures(json.loads(figures_path.read_text()), rows, fixed)
        else:
            figures = json.loads(figures_path.read_text())["figures"]
        total_mw = float(figures["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{figures_path}: no power figures ({error})")
    groups = read_clock_groups(folder / "power" / "clocks.log")
    activity = read_activity(folder / "activity" / "activity.tcl")
    libraries = args.liberty or sorted(str(path) for path in (folder / "power").glob("*.lib"))
    if not libraries:
        fail(f"no SRAM Liberty views in {folder / 'power'} and none given")
    energy = clock_pin_energy(libraries)
    if "pclk" not in activity:
        fail("no activity of pclk")
    pclk_toggles = activity["pclk"][0]

    # Each row to one group
    srams = []
    registers = defaultdict(lambda: [0, 0.0])
    origins = defaultdict(lambda: [0, 0.0])
    gates = [0, 0.0]
    tree = [0, 0.0]
    tree_cells = defaultdict(int)
    misses = []
    for instance, cell, internal, switching, leakage, total in rows:
        if PHYSICAL.match(cell):
            if total != 0.0:
                misses.append(f"{instance} ({cell}) draws {total:.6f} mW")
            continue
        if SRAM.match(cell):
            srams.append((instance, cell, internal, total))
            continue
        in_clock = instance in groups["clock"]
        if CLOCK_GATE.match(cell):
            if not in_clock:
                misses.append(f"clock gate {instance} drives no clock")
            gates[0] += 1
            gates[1] += total
        elif SEQUENTIAL.match(cell):
            if instance not in groups["sequential"]:
                misses.append(f"{instance} ({cell}) is sequential by its cell, not in the timer's registers")
            unit = registers[unit_of(instance)]
            unit[0] += 1
            unit[1] += total
        elif in_clock:
            tree[0] += 1
            tree[1] += total
            tree_cells[re.sub(r"_ASAP7.*", "", cell)] += 1
        else:
            if instance in groups["sequential"]:
                misses.append(f"{instance} ({cell}) is a register of the timer, not sequential by its cell")
            origin = origins[origin_of(instance, cell)]
            origin[0] += 1
            origin[1] += total
    if not srams:
        fail("no SRAM rows in instances.tsv")

    # SRAMs
    title = args.title or f"Power by group of {folder} (configuration {config})"
    print(title)
    print()
    print(f"{'SRAM (mW)':34} {'cell':16} {'view':>8} {'clk pin':>8} {'ce_in high':>11} {'clk / pclk':>11}")
    fixed_mw = 0.0
    for instance, cell, internal, total in sorted(srams):
        if cell not in fixed:
            fail(f"{cell} has no fixed figure in configuration {config}")
        if cell not in energy:
            fail(f"no Liberty view of {cell} among {libraries}")
        fixed_mw += fixed[cell]
        names = [f"{instance}.ce_in", f"{instance}.clk"]
        for name in names:
            if name not in activity:
                fail(f"no activity of {name}")
        ce_duty = activity[names[0]][1]
        clock_toggles = activity[names[1]][0]
        clock_pin_mw = energy[cell] * clock_toggles * 1e3
        print(f"{instance:34} {cell:16} {total:8.3f} {clock_pin_mw:8.3f} {100 * ce_duty:10.2f}% "
              f"{100 * clock_toggles / pclk_toggles:10.2f}%")
    views_mw = sum(row[3] for row in srams)
    print(f"{'SRAM views':51} {views_mw:8.3f}")
    print(f"{'SRAM fixed figures':34} {f'{len(srams)} x {fixed_mw / len(srams):g} mW':16} {fixed_mw:8.3f}")
    print()

    # Standard cells
    print(f"{'Registers by unit':34} {'cells':>7} {'mW':>8}")
    for unit in sorted(registers):
        print(f"  {unit:32} {registers[unit][0]:7d} {registers[unit][1]:8.3f}")
    register_mw = sum(value[1] for value in registers.values())
    print(f"  {'all registers':32} {sum(value[0] for value in registers.values()):7d} {register_mw:8.3f}")
    print(f"{'Clock gates (ICG)':34} {gates[0]:7d} {gates[1]:8.3f}")
    kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(tree_cells.items()))
    print(f"{'Clock tree buffers':34} {tree[0]:7d} {tree[1]:8.3f}  ({kinds or 'no cells'})")
    print("Combinational logic by origin")
    for origin in sorted(origins, key=lambda name: -origins[name][1]):
        print(f"  {origin:32} {origins[origin][0]:7d} {origins[origin][1]:8.3f}")
    logic_mw = sum(value[1] for value in origins.values())
    print(f"  {'all combinational':32} {sum(value[0] for value in origins.values()):7d} {logic_mw:8.3f}")
    cells_mw = register_mw + gates[1] + tree[1] + logic_mw
    print(f"{'Standard cells':42} {cells_mw:8.3f}")
    print()
    sum_mw = views_mw + fixed_mw + cells_mw
    print(f"{'Total':42} {sum_mw:8.3f}   ({figures_path.name}: {total_mw:.3f})", flush=True)

    # Sums against the figures
    checks = [("total", sum_mw, total_mw)]
    for key, value in [("macro_power_mw", views_mw + fixed_mw), ("sequential_power_mw", register_mw),
                       ("clock_power_mw", tree[1] + gates[1]), ("combinational_power_mw", logic_mw)]:
        if key in figures:
            checks.append((key, value, float(figures[key])))
    for name, value, reference in checks:
        if abs(value - reference) > TOLERANCE_MW:
            misses.append(f"{name}: groups add to {value:.3f} mW, {figures_path.name} gives {reference:.3f}")
    for miss in misses[:20]:
        print(f"MISS {miss}", file=sys.stderr)
    if misses:
        fail(f"{len(misses)} misses")
    print(f"power groups: {len(rows)} rows, {len(checks)} sums equal to {figures_path.name} within {TOLERANCE_MW} mW",
          file=sys.stderr)


if __name__ == "__main__":
    main()
