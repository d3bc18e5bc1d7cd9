#!/usr/bin/env python3
"""Deliberate test fault: a copy of quad_reset.sv whose core release flops load 1 at once.

Usage: early_release.py RTL COPY

The copy behaves as if the core synchronizer's second stage were stuck at 1, so the partition's
core domain leaves reset after edge 1 of its release instead of edge 3. The testbench's reset
tree check must fail on a design built with the copy. Exits 1 unless the release assignment is
found exactly once.
"""

import sys

RELEASE = "core_release <= {CORE_TREES{core_sync_n}};"
EARLY = "core_release <= {CORE_TREES{1'b1}};"


def main(argv):
    if len(argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    source, copy = argv[1:]
    text = open(source).read()
    if text.count(RELEASE) != 1:
        print(f"early_release.py: {text.count(RELEASE)} release assignments in {source}, not one", file=sys.stderr)
        return 1
    with open(copy, "w") as file:
        file.write(text.replace(RELEASE, EARLY))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
