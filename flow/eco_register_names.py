#!/usr/bin/env python3
# ============================================================================
# eco_register_names.py  --  ECO netlist with its taken flops renamed
# ============================================================================
"""Usage: flow/eco_register_names.py SPARES.rpt NETLIST.v OUT.v PATTERN

Writes a copy of the netlist in which each spare flop that the ECO stage
took for a register bit (functions count_N in its report) carries the name
that synthesis gives that register, PATTERN with N in place of {bit}. The
equivalence proof then pairs the registers by name. Fails unless every
taken flop is found once."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    report, netlist, out, pattern = sys.argv[1:]
    names = {}
    for line in open(report).read().splitlines()[1:]:
        words = line.split()
        match = re.fullmatch(r"count_(\d+)", words[0]) if words else None
        if match and "sdfrbpq" in words[2]:
            names[words[1]] = pattern.replace("{bit}", match.group(1))
    if not names:
        sys.exit(f"eco_register_names: no taken flop in {report}")

    text = open(netlist).read()
    for spare, name in names.items():
        text, count = re.subn(rf"(\bsg13g2_sdfrbpq_\w+\s+){re.escape(spare)}(\s*\()",
                              lambda match: f"{match.group(1)}\\{name} {match.group(2)}", text)
        if count != 1:
            sys.exit(f"eco_register_names: {spare} found {count} times in {netlist}")
    with open(out, "w") as sink:
        sink.write(text)
    print(f"eco_register_names: {len(names)} flops renamed in {out}")


if __name__ == "__main__":
    main()
