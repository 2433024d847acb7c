#!/usr/bin/env python3
"""Global-route overflow over the die: the gcells of the router's congestion report."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stage_picture  # noqa: E402

ENTRY = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
BINS = [(1, 2, 0xfdd835), (3, 5, 0xff7f00), (6, 10**9, 0xd7191c)]


def read_report(path):
    text = open(path).read()
    cells = [tuple(float(value) for value in match.groups()) for match in ENTRY.finditer(text)]
    if text.count("violation type") != len(cells):
        raise stage_picture.InputError(f"{path}: {text.count('violation type')} entries, {len(cells)} read")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, once per file")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--title", default="", help="line above the die")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    args = parser.parse_args()
    try:
        masters = stage_picture.read_lef(args.lef)
        die, instances = stage_picture.read_def(args.layout, masters)
        cells = read_report(args.report)
    except (stage_picture.InputError, OSError) as error:
        print(f"congestion picture: {error}", file=sys.stderr)
        return 1

    import klayout.db as db
    import klayout.lay as lay
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    text_layer = layout.layer(3, 0)
    bins = [layout.layer(10 + index, 0) for index in range(len(BINS))]
    top.shapes(outline).insert(db.DBox(*die))
    for instance in instances.values():
        if instance.master.is_block():
            top.shapes(macros).insert(db.DBox(instance.x, instance.y, instance.x + instance.width,
                                              instance.y + instance.height))
    counts = Counter()
    for capacity, usage, over, x1, y1, x2, y2 in cells:
        for index, (low, high, _) in enumerate(BINS):
            if low <= over <= high:
                top.shapes(bins[index]).insert(db.DBox(x1, y1, x2, y2))
                counts[index] += 1
    unit = (die[3] - die[1]) / 60
    top.shapes(text_layer).insert(db.DText(args.title, db.DTrans(db.DVector(die[0], die[3] + unit * 2)), unit * 1.6, 2))
    legend = ", ".join(f"{low}{'+' if high > 1000 else f'-{high}'} tracks over: {counts[index]}"
                       for index, (low, high, _) in enumerate(BINS))
    top.shapes(text_layer).insert(db.DText(f"gcells over capacity ({legend}), SRAMs outlined",
                                           db.DTrans(db.DVector(die[0], die[1] - unit * 2.5)), unit * 1.3, 2))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for layer, fill, frame, width in [(outline, 0xffffff, 0x000000, 1), (macros, 0xf2f2f2, 0x000000, 2)] + \
            [(bins[number], colour, colour, 0) for number, (_, _, colour) in enumerate(BINS)] + [(text_layer, 0, 0, 0)]:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if layer == outline else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    extent = db.DBox(die[0] - unit * 2, die[1] - unit * 5, die[2] + unit * 2, die[3] + unit * 4)
    height = int(round(args.width * extent.height() / extent.width()))
    view.save_image_with_options(args.png, args.width, height, 0, 1, 0, extent, False)
    print(f"{len(cells)} gcells over capacity: {legend}")
    print(f"Picture {args.png}, {args.width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
