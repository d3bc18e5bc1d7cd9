#!/usr/bin/env python3
"""Deliberate test fault: a copy of a DEF whose die area is scaled in x and y.

Usage: grow_outline.py DEF COPY FACTOR

With a factor of 1.05 the area grows by about 10%, so a starting utilization of 52% falls to
about 47% and the floorplan check must fail. Exits 1 unless exactly one DIEAREA is found.
"""

import re
import sys

DIEAREA = re.compile(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")


def main(argv):
    if len(argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    source, copy, factor = argv[1], argv[2], float(argv[3])
    text = open(source).read()
    found = DIEAREA.findall(text)
    if len(found) != 1:
        print(f"grow_outline.py: {len(found)} DIEAREA statements in {source}, not one", file=sys.stderr)
        return 1
    x0, y0, x1, y1 = (int(value) for value in found[0])
    grown = f"DIEAREA ( {x0} {y0} ) ( {x0 + round((x1 - x0) * factor)} {y0 + round((y1 - y0) * factor)} ) ;"
    with open(copy, "w") as file:
        file.write(DIEAREA.sub(grown, text))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
