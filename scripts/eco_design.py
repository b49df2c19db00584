#!/usr/bin/env python3
# =============================================================================
# eco_design.py  --  design file of the patched source copy
# =============================================================================
"""Point the design file of a patched copy at the copy's own files."""

import json
import sys


def main():
    path, folder = sys.argv[1], sys.argv[2].rstrip("/")
    with open(path) as handle:
        design = json.load(handle)

    design["files"] = [f"{folder}/{name}" for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [f"{folder}/{name}" for name in bench["files"]]
    bench["data"] = [f"{folder}/{name}" for name in bench["data"]]
    bench["plusargs"] = [f"{entry} +cases={folder}/tests/cases" for entry in bench["plusargs"]]
    design["model"] = f"{folder}/{design['model']}"

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
