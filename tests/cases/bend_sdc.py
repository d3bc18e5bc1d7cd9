#!/usr/bin/env python3
"""Deliberate test faults: copies of a delivered SDC that the hand-off's constraint check must fail.

Usage: bend_sdc.py outside SDC COPY
       bend_sdc.py budget SDC COPY

outside: the copy sources the sign-off installation's sdc.tcl, a file outside its own folder.
budget: the first -max input delay of the copy is 0.5 ns shorter. Each copy is written beside the
original's pdc_common.sdc, which is copied along. Exits 1 if the line to change is not found.
"""

import os
import re
import shutil
import sys


def main(argv):
    if len(argv) != 4 or argv[1] not in ("outside", "budget"):
        print(__doc__, file=sys.stderr)
        return 2
    kind, source, copy = argv[1:]
    text = open(source).read()
    if kind == "outside":
        lines = text.split("\n")
        lines.insert(1, "source /opt/signoff/sdc.tcl")
        text = "\n".join(lines)
    else:
        match = re.search(r"^(set_input_delay .*-max )([\d.]+)( .*)$", text, re.M)
        if not match:
            print(f"bend_sdc.py: no -max input delay in {source}", file=sys.stderr)
            return 1
        shorter = f"{float(match.group(2)) - 0.5:g}"
        text = text[:match.start(2)] + shorter + text[match.end(2):]
        print(f"budget: {match.group(0).strip()} now -max {shorter}")
    os.makedirs(os.path.dirname(os.path.abspath(copy)), exist_ok=True)
    with open(copy, "w") as file:
        file.write(text)
    shutil.copy(os.path.join(os.path.dirname(source), "pdc_common.sdc"), os.path.dirname(os.path.abspath(copy)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
