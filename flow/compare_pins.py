#!/usr/bin/env python3
# ============================================================================
# compare_pins.py  --  pin map of two macro abstracts
# ============================================================================
"""Usage: flow/compare_pins.py [--self-test] NEW.lef RELEASED.lef

Compares the outline and the pins of two LEF abstracts of azdec: every pin's
name, direction, use, layers and shapes must be equal, so that a chip can
take either. Antenna figures may differ and are not compared. With
--self-test, a copy of NEW.lef with one pin moved by one track must fail."""

import re
import sys


def read_lef(text):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        use = re.search(r"USE\s+(\S+)\s*;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"] and "PORT" not in words:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None,
                      tuple(sorted(shapes)))
    return (size.groups() if size else None), pins


def compare(new_text, released_text):
    new_size, new_pins = read_lef(new_text)
    old_size, old_pins = read_lef(released_text)
    differences = []
    if new_size is None or old_size is None:
        differences.append("an abstract has no SIZE")
    elif tuple(map(float, new_size)) != tuple(map(float, old_size)):
        differences.append(f"size {' x '.join(new_size)} against {' x '.join(old_size)} um")
    if not new_pins or not old_pins:
        differences.append(f"pins read: {len(new_pins)} new, {len(old_pins)} released")
    for name in sorted(set(new_pins) | set(old_pins)):
        if name not in new_pins:
            differences.append(f"{name}: only in the released abstract")
        elif name not in old_pins:
            differences.append(f"{name}: only in the new abstract")
        elif new_pins[name] != old_pins[name]:
            differences.append(f"{name}: {new_pins[name]} against {old_pins[name]}")
    return len(new_pins), differences


def main():
    args = sys.argv[1:]
    self_test = "--self-test" in args
    args = [arg for arg in args if arg != "--self-test"]
    if len(args) != 2:
        sys.exit(__doc__)
    with open(args[0]) as handle:
        new_text = handle.read()
    with open(args[1]) as handle:
        released_text = handle.read()

    if self_test:
        match = re.search(r"(PIN\s+clk_core\b.*?RECT\s+)(\S+)", new_text, re.S)
        if not match:
            print("FAIL: pin map self-test: no clk_core shape to move")
            sys.exit(1)
        moved = float(match.group(2)) + 0.48
        bad = new_text[:match.start(2)] + f"{moved:.3f}" + new_text[match.end(2):]
        _, differences = compare(bad, released_text)
        if any(line.startswith("clk_core:") for line in differences):
            print("PASS: pin map self-test: a moved clk_core fails")
            sys.exit(0)
        print("FAIL: pin map self-test: a moved clk_core passes")
        sys.exit(1)

    count, differences = compare(new_text, released_text)
    for line in differences:
        print(f"  {line}")
    if differences:
        print(f"FAIL: pin map: {len(differences)} differences")
        sys.exit(1)
    print(f"PASS: pin map: outline and {count} pins equal")


if __name__ == "__main__":
    main()
