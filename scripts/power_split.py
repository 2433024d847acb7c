#!/usr/bin/env python3
"""Sign-off's power figure of each release split into the SRAMs' own Liberty views,
the fixed figure that the configuration adds for each SRAM, and the standard cells,
from the power report by instance. Prints the table for the integration notes.

    power_split.py SIGNOFF_DIR
"""

import csv
import json
import sys
import tomllib
from pathlib import Path

RELEASES = [
    ("1.0", "sokcho_dm"),
    ("1.1", "sokcho_dm_eco1"),
    ("2.0", "sokcho_dm_x2"),
    ("2.1", "sokcho_dm_x2_eco1"),
    ("3.0", "sokcho_dm_1g25"),
    ("4.0", "sokcho_dm_x2_lp"),
    ("5.0", "sokcho_dm_4k"),
]
TOLERANCE_MW = 0.01
ROOT = Path(__file__).resolve().parent.parent


def fixed_figures(config):
    # The configurations take their SRAM figures from an included limits file.
    figures = {}
    pending = [ROOT / "signoff" / f"{config}.toml"]
    while pending:
        with open(pending.pop(), "rb") as handle:
            table = tomllib.load(handle)
        pending += [ROOT / name for name in table.get("include", [])]
        figures.update(table.get("power", {}).get("macro_mw", {}))
    if not figures:
        sys.exit(f"{config}: no [power] macro_mw in its configuration")
    return figures


def split(folder, config):
    fixed = fixed_figures(config)
    views, cells, fixed_mw = [], 0.0, 0.0
    with open(folder / config / "power" / "instances.tsv") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
            sys.exit(f"{config}: instances.tsv has no instance, cell and total_w columns")
        for row in rows:
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"{config}: unparsed row {row}")
            if row["cell"].startswith("fakeram"):
                if row["cell"] not in fixed:
                    sys.exit(f"{config}: {row['cell']} has no fixed figure in its configuration")
                views.append(watts * 1e3)
                fixed_mw += fixed[row["cell"]]
            else:
                cells += watts * 1e3
    if not views:
        sys.exit(f"{config}: no SRAM rows in instances.tsv")
    with open(folder / config / "report.json") as handle:
        figures = json.load(handle)["figures"]
    return views, fixed_mw, cells, figures["power_mw"], figures["macro_power_mw"]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    misses = []
    rows = []
    for release, config in RELEASES:
        views, fixed_mw, cells, power_mw, macro_mw = split(folder, config)
        total = sum(views) + fixed_mw + cells
        if abs(total - power_mw) > TOLERANCE_MW:
            misses.append(f"{config}: views, fixed figures and cells add to {total:.3f} mW, report.json gives {power_mw:.3f}")
        if abs(sum(views) + fixed_mw - macro_mw) > TOLERANCE_MW:
            misses.append(f"{config}: SRAMs add to {sum(views) + fixed_mw:.3f} mW, report.json gives {macro_mw:.3f}")
        rows.append([release, f"{power_mw:.1f}", f"{sum(views):.1f}",
                     f"{min(views):.2f} to {max(views):.2f}" if f"{min(views):.2f}" != f"{max(views):.2f}" else f"{min(views):.2f}",
                     f"{len(views)} x {fixed_mw / len(views):g} = {fixed_mw:.1f}", f"{cells:.1f}"])

    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 12 16 18 18 20 16")
    print()
    header = ["Release", "Sign-off power", "SRAMs' views (sum)", "Each SRAM's view", "Fixed SRAM figures", "Standard cells"]
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    for miss in misses:
        print(f"MISS {miss}", file=sys.stderr)
    print(f"power split: {len(rows)} configurations, "
          f"{'every sum equal to report.json within 0.01 mW' if not misses else f'{len(misses)} sums off'}", file=sys.stderr)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
