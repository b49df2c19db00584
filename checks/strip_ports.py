#!/usr/bin/env python3
# ============================================================================
# strip_ports.py  --  drop output ports from a flat netlist
# ============================================================================
"""Write a copy of a flat Verilog netlist with the named output ports turned
into plain wires, for an equivalence check against RTL that has no such
outputs (scan chain outputs)."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: strip_ports.py IN.v OUT.v PORT [PORT ...]")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    # Port list of the module header
    header_end = text.index(");")
    header = text[:header_end]
    for port in ports:
        header, count = re.subn(r",\s*\b%s\b" % re.escape(port), "", header)
        if count != 1:
            sys.exit("strip_ports: port %s not found in the header" % port)
    text = header + text[header_end:]

    # Declarations become wires
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)\b%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, text, count=1, flags=re.M)
        if count != 1:
            sys.exit("strip_ports: declaration of %s not found" % port)

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
