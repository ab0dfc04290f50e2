#!/usr/bin/env python3
"""Side-by-side table of two releases from the sign-off command's report.json files."""
import argparse
import json
import sys
from pathlib import Path

MODES = ["func", "shift", "capture", "bist"]
CORNERS = [("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
VARIANTS = ["func", "shift", "bist"]


def load(folder):
    report = Path(folder) / "report.json"
    if not report.is_file():
        sys.exit(f"release_compare: {report} is missing")
    return json.loads(report.read_text())["figures"]


def figure(figures, key, where):
    if key not in figures:
        sys.exit(f"release_compare: {where} has no figure {key}")
    return figures[key]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--names", nargs=2, required=True, help="column titles of the two releases")
    for variant in VARIANTS:
        parser.add_argument(f"--{variant}", nargs=2, required=True, metavar=("BEFORE", "AFTER"),
                            help=f"sign-off folders of the {variant} variant")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    runs = {variant: [load(folder) for folder in getattr(arguments, variant)] for variant in VARIANTS}
    rows = []

    # Timing of every mode and corner, from the functional variant
    for mode in MODES:
        for corner, library in CORNERS:
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{library}_ns"
                values = [figure(run, key, f"func variant {index + 1}") for index, run in enumerate(runs["func"])]
                rows.append((f"{check.capitalize()} slack, {mode}, {corner} corner",
                             [f"{value:+.3f} ns" for value in values]))

    # Power and drop of each workload
    for variant in VARIANTS:
        for key, title, unit, digits in (("power_mw", "Power", "mW", 1), ("ir_drop_pct", "Static IR drop", "%", 3)):
            values = [figure(run, key, f"{variant} variant {index + 1}") for index, run in enumerate(runs[variant])]
            rows.append((f"{title}, {variant} workload", [f"{value:.{digits}f} {unit}" for value in values]))
    values = [figure(run, "leakage_power_mw", "func variant") * 1000 for run in runs["func"]]
    rows.append(("Leakage, typical corner", [f"{value:.1f} uW" for value in values]))
    values = [figure(run, "clock_power_mw", "func variant") for run in runs["func"]]
    rows.append(("Clock network power, func workload", [f"{value:.1f} mW" for value in values]))

    # Cells
    for key, title in (("logic_cells", "Logic cells"), ("placed_cells", "Placed cells"),
                       ("cell_area_um2", "Cell area")):
        values = [figure(run, key, "func variant") for run in runs["func"]]
        unit = " um2" if key == "cell_area_um2" else ""
        rows.append((title, [f"{value:,.0f}{unit}" for value in values]))

    lines = [".. Written by scripts/release_compare.py from the sign-off reports of the two releases.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Figure", f"     - {arguments.names[0]}", f"     - {arguments.names[1]}"]
    for title, values in rows:
        lines.append(f"   * - {title}")
        lines.extend(f"     - {value}" for value in values)
    Path(arguments.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
