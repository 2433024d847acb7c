#!/usr/bin/env python3
"""Picture of a routed two-lane layout: each lane's registers, the SRAMs by name, the
placement regions of the floorplan, and the spares, free or used. Given the start of
a metal-only change, it also draws the wires of every net whose routing changed and
lists those nets."""

import argparse
import re
import sys

from stage_picture import InputError, read_def, read_lef

LANE = re.compile(r"g_lane\[(\d+)\]")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")

COLOURS = {
    "lane 0": 0xa6cee3,
    "lane 1": 0xfdbf6f,
    "shared": 0xdcdcdc,
    "free spare": 0x1b7837,
    "used spare": 0xd7191c,
    "rerouted wire": 0x7b3294,
}


def read_regions(path, units=1000.0):
    regions = []
    with open(path) as layout:
        inside = False
        for line in layout:
            words = line.split()
            if words[:1] == ["REGIONS"]:
                inside = True
            elif words[:2] == ["END", "REGIONS"]:
                break
            elif inside and words[:1] == ["-"]:
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                boxes = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers), 4)]
                regions.append((words[1], boxes))
    if not regions:
        raise InputError(f"{path} has no REGIONS")
    return regions


def read_nets(path):
    """Each net's statement text, whitespace folded."""
    nets = {}
    with open(path) as layout:
        inside = False
        statement = []
        for line in layout:
            words = line.split()
            if not inside:
                inside = words[:1] == ["NETS"]
                continue
            if words[:2] == ["END", "NETS"]:
                break
            statement.extend(words)
            if statement and statement[-1] == ";":
                nets[statement[1]] = " ".join(statement)
                statement = []
    if not nets:
        raise InputError(f"{path} has no NETS")
    return nets


def wires(statement, units=1000.0):
    """Straight wire pieces of a routed net, as (x1, y1, x2, y2) in um."""
    pieces = []
    for part in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
        points = []
        for x, y in POINT.findall(part):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            pieces.append((x1 / units, y1 / units, x2 / units, y2 / units))
    return pieces


def read_list(path):
    with open(path) as handle:
        return [line.split()[0] for line in handle if line.split()]


def draw(args, die, instances, regions, spares, used, rerouted):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("release")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    def text(label, x, y, size, halign="left", rotate=False):
        shape = db.DText(label, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)), size, 2)
        shape.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter}[halign]
        shape.valign = db.VAlign.VAlignCenter
        top.shapes(layer("text")).insert(shape)

    area = args.area or die
    unit = (area[3] - area[1]) / 60
    marker = unit * 0.45

    def inside(x1, y1, x2, y2):
        return x2 >= area[0] and x1 <= area[2] and y2 >= area[1] and y1 <= area[3]

    for instance in instances.values():
        master = instance.master
        if master.is_physical() or master.is_block() or not instance.placed or instance.name in spares:
            continue
        if not inside(instance.x, instance.y, instance.x + instance.width, instance.y + instance.height):
            continue
        lane = LANE.search(instance.name)
        key = f"lane {lane.group(1)}" if lane else "shared"
        top.shapes(layer(key)).insert(db.DBox(instance.x, instance.y, instance.x + instance.width,
                                              instance.y + instance.height))

    top.shapes(layer("outline")).insert(db.DBox(*area))
    for instance in instances.values():
        if instance.master.is_block():
            top.shapes(layer("macro")).insert(db.DBox(instance.x, instance.y, instance.x + instance.width,
                                                      instance.y + instance.height))
            parts = instance.name.split(".")
            label = (parts[-2] if len(parts) > 1 else parts[-1]).removeprefix("u_")
            text(label, instance.x + instance.width / 2, instance.y + instance.height / 2, unit * 1.4,
                 "center", rotate=instance.height > instance.width)

    for name, boxes in regions:
        region = db.Region()
        for box in boxes:
            region.insert(db.Box(db.DBox(*box).to_itype(0.001)))
        region.merge()
        for piece in region.each():
            top.shapes(layer("region")).insert(piece)
        first = boxes[0]
        text(name, first[0] + unit * 0.5, first[3] - unit * 1.2, unit * 1.2)

    for name in spares:
        instance = instances.get(name)
        if instance is None:
            raise InputError(f"spare {name} is not in the layout")
        key = "used spare" if name in used else "free spare"
        x = instance.x + instance.width / 2
        y = instance.y + instance.height / 2
        if not inside(x, y, x, y):
            continue
        top.shapes(layer(key)).insert(db.DBox(x - marker, y - marker, x + marker, y + marker))

    for statement in rerouted.values():
        for x1, y1, x2, y2 in wires(statement):
            x1, x2 = (min(max(x, area[0]), area[2]) for x in (x1, x2))
            y1, y2 = (min(max(y, area[1]), area[3]) for y in (y1, y2))
            half = unit * 0.08
            top.shapes(layer("rerouted wire")).insert(
                db.DBox(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))

    text(args.title, area[0], area[3] + unit * 2, unit * 1.6)
    entries = ["lane 0", "lane 1", "shared", "free spare", "used spare"]
    if rerouted:
        entries.append("rerouted wire")
    entries += ["region", "macro"]
    labels = {"region": "placement region", "macro": "SRAM", "shared": "other cells",
              "lane 0": "lane 0 registers", "lane 1": "lane 1 registers"}
    legend_x = area[2] + unit * 2
    step = unit * 3
    for index, key in enumerate(entries):
        y = area[3] - (index + 1) * step
        top.shapes(layer(key)).insert(db.DBox(legend_x, y, legend_x + unit * 2.5, y + step * 0.7))
        text(labels.get(key, key + "s"),
             legend_x + unit * 3.3, y + step * 0.35, unit * 1.3)
    extent = db.DBox(area[0] - unit * 2, area[1] - unit * 2, legend_x + unit * 24, area[3] + unit * 4)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("apply-text-trans", "true")
    index = view.show_layout(layout, False)
    view.clear_layers()

    def show(key, fill, frame, solid=True, frame_width=0):
        if key not in layers:
            return
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (layout.get_info(layers[key]).layer, index + 1)
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0 if solid else 1
        properties.width = frame_width
        view.insert_layer(view.end_layers(), properties)

    for key in ("shared", "lane 0", "lane 1"):
        show(key, COLOURS[key], COLOURS[key])
    show("macro", 0xf2f2f2, 0x000000, frame_width=2)
    show("region", 0x000000, 0x000000, solid=False, frame_width=2)
    show("rerouted wire", COLOURS["rerouted wire"], COLOURS["rerouted wire"])
    show("free spare", COLOURS["free spare"], COLOURS["free spare"])
    show("used spare", COLOURS["used spare"], COLOURS["used spare"])
    show("outline", 0x000000, 0x000000, solid=False, frame_width=1)
    show("text", 0x000000, 0x000000)
    view.max_hier()
    height = int(round(args.width * extent.height() / extent.width()))
    view.save_image_with_options(args.png, args.width, height, 0, 1, 0, extent, False)
    return args.width, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, once per file")
    parser.add_argument("--regions", required=True, help="floorplan DEF with the placement regions")
    parser.add_argument("--spares", required=True, help="spare list of the base layout")
    parser.add_argument("--used", help="spares that the change used")
    parser.add_argument("--start", help="routed DEF of the base, to find the rerouted nets")
    parser.add_argument("--area", type=float, nargs=4, help="part of the die to draw, x0 y0 x1 y1 in um")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        die, instances = read_def(args.layout, masters)
        regions = read_regions(args.regions)
        spares = [name for name in read_list(args.spares)]
        used = set(read_list(args.used)) if args.used else set()
        if used - set(spares):
            raise InputError(f"used spares not in the spare list: {sorted(used - set(spares))}")
        rerouted = {}
        if args.start:
            before = read_nets(args.start)
            after = read_nets(args.layout)
            rerouted = {name: text for name, text in after.items() if before.get(name) != text}
            gone = sorted(set(before) - set(after))
            print(f"nets rerouted: {len(rerouted)} changed or new, {len(gone)} gone")
            for name in sorted(rerouted):
                print(f"  {name}{'' if name in before else ' (new)'}")
            for name in gone:
                print(f"  {name} (gone)")
    except (InputError, OSError) as error:
        print(f"release picture: {error}", file=sys.stderr)
        return 1
    width, height = draw(args, die, instances, regions, spares, used, rerouted)
    print(f"picture {args.png}, {width} x {height} px, {len(spares)} spares, {len(used)} used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
