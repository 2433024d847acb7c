#!/usr/bin/env python3
"""Design description of the patched copy: the release's, with its files in the copy
and the ECO's bench runs added."""

import json
import sys

design_json, source, runs_file = sys.argv[1:4]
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
json.dump(design, sys.stdout, indent=2)
print()
