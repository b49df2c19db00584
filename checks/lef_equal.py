#!/usr/bin/env python3
# ============================================================================
# lef_equal.py  --  two abstracts equal pin by pin
# ============================================================================
"""Usage: checks/lef_equal.py A.lef B.lef

Two LEF abstracts are equal when every PIN block and every other line
outside the pins agree, whatever order the pins come in. Exit 1 names the
first pin or line that differs."""

import re
import sys


def blocks(path):
    pins = {}
    rest = []
    current = None
    for line in open(path).read().splitlines():
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match and current is None:
            current = match.group(1)
            pins[current] = [line]
            continue
        if current is not None:
            pins[current].append(line)
            if re.match(rf"\s*END\s+{re.escape(current)}\s*$", line):
                current = None
            continue
        rest.append(line)
    if current is not None:
        sys.exit(f"FAIL: lef equal: pin {current} of {path} has no END")
    return pins, rest


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first, second = (blocks(path) for path in sys.argv[1:])
    for name in sorted(set(first[0]) | set(second[0])):
        if first[0].get(name) != second[0].get(name):
            sys.exit(f"FAIL: lef equal: pin {name} differs")
    if first[1] != second[1]:
        line = next(a for a, b in zip(first[1] + [""], second[1] + [""]) if a != b)
        sys.exit(f"FAIL: lef equal: outside the pins, the line {line.strip()!r} differs")
    print(f"PASS: lef equal: {len(first[0])} pins and {len(first[1])} other lines agree")


if __name__ == "__main__":
    main()
