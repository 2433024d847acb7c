#!/usr/bin/env python3
"""Release 1.1's design description of a patched copy (on standard input), with pclk at
the grade's period."""

import json
import sys

period_ns = float(sys.argv[1])
design = json.load(sys.stdin)
pclk = [clock for clock in design["clocks"] if clock["port"] == "pclk"]
if len(pclk) != 1:
    sys.exit("design description: expected one pclk entry")
pclk[0]["period_ns"] = period_ns
pclk[0]["target_ns"] = period_ns
json.dump(design, sys.stdout, indent=2)
print()
