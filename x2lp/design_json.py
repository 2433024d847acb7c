#!/usr/bin/env python3
"""Design description of the low-power base: release 2.1's, read from standard input,
with the SRAM clock checker bound into sign-off's bench runs beside the locked bench.

Usage: x2/design_json.py ... | design_json.py CHECKER...
"""

import json
import sys

design = json.load(sys.stdin)
checkers = sys.argv[1:]
bench = design["bench"]["files"]
design["bench"]["files"] = checkers + [path for path in bench if path not in checkers]
json.dump(design, sys.stdout, indent=2)
print()
