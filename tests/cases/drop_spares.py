#!/usr/bin/env python3
"""Deliberate test fault: a copy of a placed DEF without its spare cells.

Usage: drop_spares.py PLACED.def COPY.def

Every component whose name starts with spare_ is left out of the copy, and the COMPONENTS count
follows. The floorplan and scan check must fail on the copy. Exits 1 if the DEF has no spare cell.
"""

import re
import sys


def main(argv):
    if len(argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    source, copy = argv[1:]
    text = open(source).read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        print(f"drop_spares.py: {source} has no COMPONENTS section", file=sys.stderr)
        return 1
    items = re.findall(r"^\s*- .*?;\n", section.group(2), re.S | re.M)
    kept = [item for item in items if not re.match(r"\s*- spare_", item)]
    if len(kept) == len(items):
        print(f"drop_spares.py: {source} has no spare cell", file=sys.stderr)
        return 1
    body = f"COMPONENTS {len(kept)} ;\n" + "".join(kept)
    with open(copy, "w") as file:
        file.write(text[:section.start()] + body + text[section.start(2) + len(section.group(2)):])
    print(f"dropped {len(items) - len(kept)} spare cells from {source}, in {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
