#!/usr/bin/env python3
"""Signal pin places of a DEF, one pin a line: name, layer and the shape's corners in um.

    pin_places.py LAYOUT.def
"""

import re
import sys

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    path = sys.argv[1]
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"{path}: no UNITS or no PINS section")
    scale = float(units.group(1))
    pins = []
    for entry in section.group(1).split(";\n"):
        words = entry.split()
        if not words or words[0] != "-" or "SPECIAL" in words:
            continue
        name = words[1]
        layers = re.findall(r"\+ LAYER (\S+) (\(.*?\)) (\(.*?\))", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\) (\S+)", entry)
        if len(layers) != 1 or not place:
            sys.exit(f"{path}: pin {name} has {len(layers)} shapes or no place")
        if place.group(3) != "N":
            sys.exit(f"{path}: pin {name} is placed with orientation {place.group(3)}, only N is read")
        layer, low, high = layers[0]
        (x1, y1), (x2, y2) = (tuple(int(value) for value in POINT.match(corner).groups()) for corner in (low, high))
        x, y = int(place.group(1)), int(place.group(2))
        pins.append((name, layer, (x + x1) / scale, (y + y1) / scale, (x + x2) / scale, (y + y2) / scale))
    if not pins:
        sys.exit(f"{path}: no signal pin")
    for pin in sorted(pins):
        print("%s %s %.3f %.3f %.3f %.3f" % pin)


if __name__ == "__main__":
    main()
