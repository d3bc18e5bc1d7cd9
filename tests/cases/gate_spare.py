#!/usr/bin/env python3
"""Deliberate test fault: a copy of a placed DEF with one spare flop clocked behind a clock gate.

Usage: gate_spare.py PLACED.def COPY.def

The clock pin of the first spare flop leaves its net and joins the net that the first clock gate
(sg13g2_slgcp_1) drives. The floorplan and scan check with SPARE_UNGATED=1 must fail on the copy.
Exits 1 if the DEF has no spare flop or no clock gate.
"""

import re
import sys


def main(argv):
    if len(argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    source, copy = argv[1:]
    text = open(source).read()
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        print(f"gate_spare.py: {source} has no COMPONENTS or NETS section", file=sys.stderr)
        return 1
    flop = re.search(r"^\s*- (spare_\S+) sg13g2_s?dfrbp", components.group(1), re.M)
    gate = re.search(r"^\s*- (\S+) sg13g2_slgcp_1", components.group(1), re.M)
    if not flop or not gate:
        print(f"gate_spare.py: {source} has no spare flop or no clock gate", file=sys.stderr)
        return 1
    flop_pin = f"( {flop.group(1)} CLK )"
    gate_pin = f"( {gate.group(1)} GCLK )"
    body = nets.group(1)
    items = re.findall(r"^\s*- .*?;\n", body, re.S | re.M)
    changed = []
    moved = taken = False
    for item in items:
        if flop_pin in item:
            item = item.replace(" " + flop_pin, "", 1)
            moved = True
        if gate_pin in item:
            item = item.replace(gate_pin, gate_pin + " " + flop_pin, 1)
            taken = True
        changed.append(item)
    if not moved or not taken:
        print(f"gate_spare.py: the nets of {flop_pin} or {gate_pin} were not found", file=sys.stderr)
        return 1
    start, end = nets.span(1)
    with open(copy, "w") as file:
        file.write(text[:start] + "".join(changed) + text[end:])
    print(f"gate_spare.py: {flop.group(1)} clocked behind {gate.group(1)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
