#!/usr/bin/env python3
# =============================================================================
# eco_counts.py  --  cells and wires of an ECO against its start
# =============================================================================
"""Usage: flow/eco_counts.py START.def ECO.def [--touched FILE]

Counts the cells added, removed, resized and moved, fill included, and the
nets whose wiring differs, from the two DEFs. With --touched, a net whose
wiring changed but is not on the ECO stage's list fails the count."""

import argparse
import re
import sys


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, flags=re.S | re.M)
    if not match:
        sys.exit(f"eco_counts: no {name} section")
    return match.group(1)


def components(text):
    cells = {}
    for entry in section(text, "COMPONENTS").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        cells[words[1]] = (words[2], place.groups() if place else None)
    return cells


def wiring(text):
    nets = {}
    for entry in re.split(r"\n(?=    - )", section(text, "NETS")):
        words = entry.split()
        if len(words) < 2:
            continue
        start = entry.find("+ ROUTED")
        nets[words[1]] = entry[start:] if start >= 0 else ""
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--touched")
    args = parser.parse_args()
    start_text = open(args.start).read()
    eco_text = open(args.eco).read()

    before, after = components(start_text), components(eco_text)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])

    old_wires, new_wires = wiring(start_text), wiring(eco_text)
    rerouted = sorted(name for name in new_wires if old_wires.get(name) != new_wires[name])
    gone = sorted(set(old_wires) - set(new_wires))

    for label, names in (("cells added", added), ("cells removed", removed), ("cells resized", resized),
                         ("cells moved", moved), ("nets rerouted", rerouted), ("nets removed", gone)):
        print(f"{label:<16} {len(names):>6}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:20]:
            print(f"{label} {name}")

    status = 0
    if added or removed or resized or moved:
        print("FAIL: eco counts: a cell of the start was added, removed, resized or moved")
        status = 1
    if args.touched:
        touched = set(open(args.touched).read().split())
        stray = sorted(set(rerouted) - touched)
        if stray:
            print(f"FAIL: eco counts: {len(stray)} nets rerouted that the stage did not touch, "
                  f"such as {', '.join(stray[:5])}")
            status = 1
        else:
            print(f"PASS: eco counts: no cell changed, {len(rerouted)} nets rerouted, all touched by the stage")
    return status


if __name__ == "__main__":
    sys.exit(main())
