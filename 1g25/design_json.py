#!/usr/bin/env python3
"""Design description of the 1.25 GHz grade's copy: release 1.0's, with its files in
the copy, release 1.1's bench runs added and pclk at the grade's period."""

import json
import sys

design_json, source, runs_file, period_ns = sys.argv[1:5]
design = json.load(open(design_json))


def moved(path):
    return f"{source}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
runs = list(design["bench"]["plusargs"])
for line in open(runs_file):
    run = line.strip()
    if run and not run.startswith("#") and run not in runs:
        runs.append(run)

# The bench runs from the project's root, so each run names the copy's cases.
design["bench"]["plusargs"] = [f"{run} +cases={source}/tests/cases" for run in runs]

pclk = [clock for clock in design["clocks"] if clock["port"] == "pclk"]
if len(pclk) != 1:
    sys.exit("design description: expected one pclk entry")
pclk[0]["period_ns"] = float(period_ns)
pclk[0]["target_ns"] = float(period_ns)
json.dump(design, sys.stdout, indent=2)
print()
