#!/usr/bin/env python3
"""Deliberate test fault: a copy of an RTL file in which one register has lost its reset.

Usage: drop_reset.py RTL COPY REGISTER

The assignment to REGISTER inside the reset branch (`if (!rst_n) begin ... end else`) is taken
out of the copy, so the register holds X until its first load. The four-state reset check must
fail on a design built with the copy. Exits 1 unless exactly one such assignment is found.
"""

import re
import sys


def main(argv):
    if len(argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    source, copy, register = argv[1:]
    text = open(source).read()
    found = []
    for branch in re.finditer(r"if\s*\(\s*!\s*\w*rst_n\s*\)\s*begin(.*?)end\s+else", text, re.S):
        for assignment in re.finditer(rf"^[ \t]*{re.escape(register)}\s*<=[^;]*;[ \t]*\n", branch.group(1), re.M):
            found.append((branch.start(1) + assignment.start(), branch.start(1) + assignment.end()))
    if len(found) != 1:
        print(f"drop_reset.py: {len(found)} reset assignments to {register} in {source}, not one", file=sys.stderr)
        return 1
    start, end = found[0]
    with open(copy, "w") as file:
        file.write(text[:start] + text[end:])
    print(f"dropped: '{text[start:end].strip()}' from the reset branch of {source}, in {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
