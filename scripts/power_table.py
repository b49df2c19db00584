#!/usr/bin/env python3
# =============================================================================
# power_table.py  --  power of each grade and corner from sign-off runs
# =============================================================================
"""Usage: scripts/power_table.py DIR GRADE@CORNER ...

Reads DIR/GRADE_CORNER/report.json of each power run and prints one table.
Fails if a run has no report or no power figure."""

import json
import os
import sys

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj"]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    folder, runs = sys.argv[1], sys.argv[2:]
    columns = []
    failures = []
    for run in runs:
        path = os.path.join(folder, run.replace("@", "_"), "report.json")
        if not os.path.exists(path):
            failures.append(f"{path} is missing")
            continue
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
        if "power_mw" not in figures:
            failures.append(f"{path} has no power_mw")
            continue
        columns.append((run, figures))
    if failures:
        print("FAIL: power table: " + "; ".join(failures))
        sys.exit(1)
    print("figure" + "".join(f"\t{run}" for run, _ in columns))
    for name in FIGURES:
        print(name + "".join(f"\t{figures[name]:.4g}" if name in figures else "\t-" for _, figures in columns))


if __name__ == "__main__":
    main()
