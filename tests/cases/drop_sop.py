#!/usr/bin/env python3
"""Deliberate test fault: a copy of quad_packer.sv that never raises pkt_sop.

Usage: drop_sop.py RTL COPY

The partition port check of the testbench must fail on a design built with the copy, since every
packet header then leaves the partition without pkt_sop. The chip's ports do not show it, because
the top counts packet words itself. Exits 1 unless the pkt_sop assignment is found exactly once.
"""

import sys

SOP = "pkt_sop <= header_send;"
STUCK = "pkt_sop <= 1'b0;"


def main(argv):
    if len(argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    source, copy = argv[1:]
    text = open(source).read()
    if text.count(SOP) != 1:
        print(f"drop_sop.py: {text.count(SOP)} pkt_sop assignments in {source}, not one", file=sys.stderr)
        return 1
    with open(copy, "w") as file:
        file.write(text.replace(SOP, STUCK))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
