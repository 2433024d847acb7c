#!/usr/bin/env python3
"""Design description of the two-lane derivative sokcho_dm_x2, written into its build
folder: release 1.0's, with the files in the patched copy, the derivative's top and
bench, and the bench runs of release 1.1 and of the derivative added.

Usage: design_json.py DESIGN_JSON SOURCE RUNS_FILE...
"""

import json
import sys

design_json, source = sys.argv[1:3]
runs_files = sys.argv[3:]
design = json.load(open(design_json))

# Files that the derivative's patch renames
RENAMED = {
    "rtl/sokcho_dm.v": "rtl/sokcho_dm_x2.v",
    "tb/sokcho_dm_tb.sv": "tb/sokcho_dm_x2_tb.sv",
}


def moved(path):
    return f"{source}/{RENAMED.get(path, path)}"


design["top"] = "sokcho_dm_x2"
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["top"] = "sokcho_dm_x2_tb"
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
runs = list(design["bench"]["plusargs"])
for runs_file in runs_files:
    for line in open(runs_file):
        run = line.strip()
        if run and not run.startswith("#") and run not in runs:
            runs.append(run)

# The bench runs from the project's root, so each run names the copy's cases.
design["bench"]["plusargs"] = [f"{run} +cases={source}/tests/cases" for run in runs]
json.dump(design, sys.stdout, indent=2)
print()
