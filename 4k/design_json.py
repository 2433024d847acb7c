#!/usr/bin/env python3
"""Design description of the 4K derivative sokcho_dm_4k, written into its build folder:
release 1.0's, with the files in the patched copy, the derivative's top and SRAM
wrappers, and the bench runs of release 1.1 and of the derivative added.

Usage: design_json.py DESIGN_JSON SOURCE RUNS_FILE...
"""

import json
import pathlib
import sys

design_json, source = sys.argv[1:3]
runs_files = sys.argv[3:]
design = json.load(open(design_json))

# Files that the derivative's patch renames, removes and adds
RENAMED = {"rtl/sokcho_dm.v": "rtl/sokcho_dm_4k.v"}
REMOVED = {"rtl/sram_256x64.v", "rtl/sram_256x128.v"}
ADDED = ["rtl/sram_128x64.v", "rtl/sram_128x72.v"]


def moved(path):
    return f"{source}/{RENAMED.get(path, path)}"


missing = [path for path in REMOVED | set(RENAMED) if path not in design["files"]]
if missing:
    sys.exit(f"design_json.py: {design_json} does not list {', '.join(sorted(missing))}")
files = [path for path in design["files"] if path not in REMOVED] + ADDED
for path in files:
    if not pathlib.Path(moved(path)).is_file():
        sys.exit(f"design_json.py: {moved(path)} is missing from the patched copy")

design["top"] = "sokcho_dm_4k"
design["macros"] = ["fakeram7_128x64"]
design["flow"]["sdc"] = ["4k/func.sdc", "4k/shift.sdc"]
design["files"] = [moved(path) for path in files]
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
