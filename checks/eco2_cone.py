#!/usr/bin/env python3
# ============================================================================
# eco2_cone.py  --  ECO 2 gate list against SHORT_COUNT's function
# ============================================================================
"""Usage: checks/eco2_cone.py EDIT.tcl [--self-test]

Reads the gates of the ECO 2 edit (eco_gates, written out by tclsh) and
evaluates them on every count, event and decode input, with random
SAT_COUNT values: the next count, the overlay's data inputs (bit 1
inverted) and its two selects must be what the interface specifies. The
self-test swaps the inputs of bit 0's event mux and must see the check
fail."""

import itertools
import random
import re
import subprocess
import sys

FUNCTIONS = {
    "sg13g2_inv_2":   lambda v: 1 - v["A"],
    "sg13g2_buf_4":   lambda v: v["A"],
    "sg13g2_nand2_1": lambda v: 1 - (v["A"] & v["B"]),
    "sg13g2_nand3_1": lambda v: 1 - (v["A"] & v["B"] & v["C"]),
    "sg13g2_nor2_1":  lambda v: 1 - (v["A"] | v["B"]),
    "sg13g2_nor3_1":  lambda v: 1 - (v["A"] | v["B"] | v["C"]),
    "sg13g2_xor2_1":  lambda v: v["A"] ^ v["B"],
    "sg13g2_xnor2_1": lambda v: 1 - (v["A"] ^ v["B"]),
    "sg13g2_mux2_1":  lambda v: v["A1"] if v["S"] else v["A0"],
    "sg13g2_a21oi_1": lambda v: 1 - ((v["A1"] & v["A2"]) | v["B1"]),
    "sg13g2_o21ai_1": lambda v: 1 - ((v["A1"] | v["A2"]) & v["B1"]),
}

DUMP = """
set eco_gates {}
source [lindex $argv 0]
foreach gate $eco_gates { puts [list [lindex $gate 0] [lindex $gate 1] [lindex $gate 2]] }
"""


def read_gates(edit):
    text = subprocess.run(["tclsh", "/dev/stdin", edit], input=DUMP, capture_output=True, text=True)
    if text.returncode != 0:
        sys.exit(f"FAIL: eco2 cone: tclsh could not read {edit}: {text.stderr.strip()}")
    gates = []
    for line in text.stdout.splitlines():
        match = re.fullmatch(r"(\S+) (\S+) \{(.*)\}", line.strip())
        if not match:
            sys.exit(f"FAIL: eco2 cone: unread gate line {line!r}")
        name, master, wiring = match.groups()
        words = wiring.split()
        if master not in FUNCTIONS:
            sys.exit(f"FAIL: eco2 cone: {name} has master {master}, which the check cannot evaluate")
        gates.append((name, master, dict(zip(words[0::2], words[1::2]))))
    if not gates:
        sys.exit(f"FAIL: eco2 cone: no gate in {edit}")
    return gates


def evaluate(gates, inputs):
    values = dict(inputs)
    pending = list(gates)
    while pending:
        left = []
        for name, master, pins in pending:
            ins = {pin: net for pin, net in pins.items() if pin not in ("X", "Y")}
            if all(net in values for net in ins.values()):
                output = pins.get("X", pins.get("Y"))
                values[output] = FUNCTIONS[master]({pin: values[net] for pin, net in ins.items()})
            else:
                left.append((name, master, pins))
        if len(left) == len(pending):
            names = ", ".join(gate[0] for gate in left[:5])
            sys.exit(f"FAIL: eco2 cone: gates with an undriven input or a loop: {names}")
        pending = left
    return values


def check(gates):
    rng = random.Random(1)
    faults = []
    cases = 0
    for count in range(256):
        for event_n, a01, upper, access, a2, a3, write_n in itertools.product((0, 1), repeat=7):
            sat = rng.randrange(256)
            inputs = {"event_start_n": event_n, "address01": a01, "upper_zero": upper, "access": access,
                      "address2": a2, "address3": a3, "write_enable_n": write_n, "select3_n": 1,
                      "sat_count_n1": 1 - ((sat >> 1) & 1)}
            inputs.update({f"count_{bit}": (count >> bit) & 1 for bit in range(8)})
            inputs.update({f"sat_count_{bit}": (sat >> bit) & 1 for bit in (0, 2, 3, 4, 5, 6, 7)})
            values = evaluate(gates, inputs)
            cases += 1

            # Interface: a write at 0x07 clears, leaving 1 with an event;
            # an event counts up to 0xFF and holds there
            select = a01 & upper & access & (1 - a3)
            clear = select & a2 & (1 - write_n)
            event = 1 - event_n
            expected = (1 if event else 0) if clear else (min(count + 1, 255) if event else count)
            got = sum(values[f"count_next_{bit}"] << bit for bit in range(8))
            if got != expected:
                faults.append(f"count {count:#04x} event {event} clear {clear}: next {got:#04x}, "
                              f"expected {expected:#04x}")

            read = count if a2 else sat
            for bit in range(8):
                want = (read >> bit) & 1
                want = 1 - want if bit == 1 else want
                if values[f"read_{bit}"] != want:
                    faults.append(f"count {count:#04x} address2 {a2}: read_{bit} is {values[f'read_{bit}']}")
            for net in ("select37", "select37_b"):
                if values[net] != select:
                    faults.append(f"{net} is {values[net]} for select {select}")
    return cases, faults


def main():
    arguments = [word for word in sys.argv[1:] if not word.startswith("--")]
    if len(arguments) != 1:
        sys.exit(__doc__)
    gates = read_gates(arguments[0])

    if "--self-test" in sys.argv:
        bad = []
        for name, master, pins in gates:
            if name == "s0_next":
                pins = dict(pins, A0=pins["A1"], A1=pins["A0"])
            bad.append((name, master, pins))
        cases, faults = check(bad)
        if not faults:
            sys.exit("FAIL: eco2 cone self-test: bit 0's mux with swapped inputs passed")
        print(f"eco2 cone self-test passed: the swapped mux fails {len(faults)} of {cases} cases")
        return

    cases, faults = check(gates)
    for fault in faults[:10]:
        print(f"FAIL: eco2 cone: {fault}")
    if faults:
        sys.exit(f"FAIL: eco2 cone: {len(faults)} faults in {cases} cases")
    print(f"eco2 cone passed: {len(gates)} gates, {cases} cases")


if __name__ == "__main__":
    main()
