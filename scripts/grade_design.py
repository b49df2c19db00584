#!/usr/bin/env python3
# =============================================================================
# grade_design.py  --  design file of a speed grade
# =============================================================================
"""Usage: scripts/grade_design.py DESIGN.json PERIOD_NS OUT.json

Writes a copy of the design file whose clk_core period and target are the
grade's. The sign-off passes that period to every bench run, so each grade's
configuration names its own copy. Everything else stays as in DESIGN.json."""

import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, period, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    with open(source) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {source} has {len(clocks)} clk_core entries, not one")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
