#!/usr/bin/env python3
"""Masks that differ between two GDS files of one block, layer by layer.

The files are compared cell by cell: each cell's own shapes on each layer by XOR and
its texts by position and string, and each cell's instances by cell and placement.
A layer differs where a cell's shapes on it differ or where an instance of a cell
that reaches it is added, removed or moved. Layers named in the kit's layer
properties as M1 to M9 or V1 to V9 are metal and via masks, which a metal-only change
may alter; any other layer that differs fails the comparison.

    compare_masks.py BEFORE.gds AFTER.gds LAYER_PROPERTIES.lyp [--threads N]
"""

import argparse
import re
import sys

import klayout.db as db

METAL_OR_VIA = re.compile(r"^(M[1-9]|V[1-9])$")


def layer_names(path):
    names = {}
    with open(path) as handle:
        for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+([^<]*)</name>", handle.read()):
            names[(int(match.group(1)), int(match.group(2)))] = (match.group(3), match.group(4).strip())
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("properties")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names = layer_names(args.properties)
    if not names:
        sys.exit(f"compare masks: no layer names in {args.properties}")
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if layout.top_cell() is None:
            sys.exit(f"compare masks: {path} has no top cell")
        layouts.append(layout)

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    # The two files are compared cell by cell, so that the base layers, which lie
    # inside the library cells, need no flattening: a layer differs where a cell's own
    # shapes on it differ, or where an instance of a cell that reaches it is added,
    # removed or moved.
    before, after = layouts

    def own_region(layout, cell, key):
        index = layout.find_layer(key[0], key[1])
        if index is None:
            return db.Region(), set()
        region = db.Region(cell.shapes(index))
        region.threads = args.threads
        texts = set()
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            texts.add((shape.text.string, shape.text.x, shape.text.y))
        return region, texts

    reach = {}

    def layers_of(layout, cell):
        key = (id(layout), cell.cell_index())
        if key not in reach:
            found = set()
            for index in layout.layer_indexes():
                if not cell.bbox_per_layer(index).empty():
                    info = layout.get_info(index)
                    found.add((info.layer, info.datatype))
            reach[key] = found
        return reach[key]

    def instances(layout, cell):
        found = {}
        for instance in cell.each_inst():
            entry = (layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.na, instance.nb,
                     str(instance.a), str(instance.b))
            found[entry] = found.get(entry, 0) + 1
        return found

    reasons = {key: [] for key in keys}
    area = {key: 0.0 for key in keys}
    names_before = {cell.name: cell for cell in before.each_cell()}
    names_after = {cell.name: cell for cell in after.each_cell()}
    for name in sorted(set(names_before) | set(names_after)):
        if name not in names_before or name not in names_after:
            layout, cell = (after, names_after[name]) if name in names_after else (before, names_before[name])
            for key in layers_of(layout, cell):
                reasons[key].append(f"cell {name} only in one file")
            continue
        for key in keys:
            region_before, texts_before = own_region(before, names_before[name], key)
            region_after, texts_after = own_region(after, names_after[name], key)
            difference = region_before ^ region_after
            if not difference.is_empty() or texts_before != texts_after:
                area[key] += difference.area() * before.dbu * before.dbu
                reasons[key].append(f"shapes of {name}")
        placed_before = instances(before, names_before[name])
        placed_after = instances(after, names_after[name])
        for entry in set(placed_before) | set(placed_after):
            if placed_before.get(entry, 0) != placed_after.get(entry, 0):
                layout, cells = (after, names_after) if entry[0] in names_after else (before, names_before)
                for key in layers_of(layout, cells[entry[0]]):
                    reasons[key].append(f"instances of {entry[0]} in {name}")

    failures = []
    changed = []
    print(f"{'layer':>8}  {'name':<8} {'purpose':<10} {'xor area um2':>13}  {'causes':>6}  verdict")
    for key in sorted(keys):
        name, purpose = names.get(key, ("?", "?"))
        causes = reasons[key]
        if not causes:
            verdict = "same"
        elif METAL_OR_VIA.match(name):
            verdict = "differs (metal or via)"
            changed.append(f"{name} {purpose} ({key[0]}/{key[1]})")
        else:
            verdict = "DIFFERS (base layer): " + "; ".join(sorted(set(causes))[:5])
            failures.append(f"{name} {purpose} ({key[0]}/{key[1]})")
        print(f"{key[0]:>4}/{key[1]:<3}  {name:<8} {purpose:<10} {area[key]:>13.3f}  {len(causes):>6}  {verdict}")

    print(f"masks that differ: {', '.join(changed) if changed else 'none'}")
    if failures:
        print("FAIL base layers differ: " + ", ".join(failures))
        sys.exit(1)
    print("mask comparison passed: only metal and via layers differ")


if __name__ == "__main__":
    main()
