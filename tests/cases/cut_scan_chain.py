#!/usr/bin/env python3
"""Deliberate test fault: a copy of a layout netlist with one scan chain cut.

Usage: cut_scan_chain.py NETLIST COPY [INSTANCE]

The scan data input (SCD) of one scan flop, by default the middle one in the file, is tied to
1'b0 in the copy, so the chain through it shifts zeros from there on. The scan shift check must
fail on the copy. Exits 1 if the netlist has no scan flop to cut.
"""

import re
import sys

FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\S+)\s*\(", re.M)


def main(argv):
    if len(argv) not in (3, 4):
        print(__doc__, file=sys.stderr)
        return 2
    text = open(argv[1]).read()
    flops = [match for match in FLOP.finditer(text)]
    if argv[3:]:
        flops = [match for match in flops if match.group(2) == argv[3]]
    if not flops:
        print(f"cut_scan_chain.py: no scan flop {' '.join(argv[3:])} in {argv[1]}", file=sys.stderr)
        return 1
    flop = flops[len(flops) // 2]
    end = text.index(";", flop.end())
    cell = text[flop.start():end]
    cut, count = re.subn(r"\.SCD\((?:[^()]|\\\S+ )*\)", ".SCD(1'b0)", cell)
    if count != 1 or cut == cell:
        print(f"cut_scan_chain.py: {flop.group(2)} has no SCD connection to cut", file=sys.stderr)
        return 1
    with open(argv[2], "w") as file:
        file.write(text[:flop.start()] + cut + text[end:])
    print(f"cut: {flop.group(1)} {flop.group(2)} has SCD tied to 1'b0 in {argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
