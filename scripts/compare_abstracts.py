#!/usr/bin/env python3
"""Two abstract LEFs of one block must agree in size and pins: each pin's direction,
use and shapes. Obstructions may differ.

    compare_abstracts.py BEFORE.lef AFTER.lef
"""

import sys


def read(path):
    size, pins, pin, layer = None, {}, None, None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] in ("DIRECTION", "USE"):
            pins[pin].append(" ".join(words))
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] in ("RECT", "POLYGON"):
            pins[pin].append(f"{layer} {' '.join(words)}")
    if size is None or not pins:
        sys.exit(f"{path}: no SIZE or no PIN")
    return size, {name: sorted(shapes) for name, shapes in pins.items()}


def main():
    before, after = (read(path) for path in sys.argv[1:3])
    misses = []
    if before[0] != after[0]:
        misses.append(f"size {' x '.join(before[0])} became {' x '.join(after[0])}")
    for name in sorted(set(before[1]) | set(after[1])):
        if name not in after[1]:
            misses.append(f"pin {name} is gone")
        elif name not in before[1]:
            misses.append(f"pin {name} is new")
        elif before[1][name] != after[1][name]:
            misses.append(f"pin {name}: {before[1][name]} became {after[1][name]}")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"abstracts: size {' x '.join(after[0])}, {len(after[1])} pins, "
          f"{'equal in size and pins' if not misses else f'{len(misses)} differences'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
