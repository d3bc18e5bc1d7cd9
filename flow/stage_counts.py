#!/usr/bin/env python3
"""Instances of one level at each stage of the flow, by the step that added them.

Usage: stage_counts.py LEVEL [BUILD]

Reads BUILD/LEVEL/STAGE.def for every stage that exists (BUILD defaults to build) and prints one
row a stage. Fillers are left out, and macros are a kind of their own. Cells are told apart by the
names that each step gives them, and all other names are the synthesized netlist's. Exits 1 if no
stage DEF is found or a DEF has no components.
"""

import os
import re
import sys

STAGES = ["2_floorplan", "3_scan_swap", "4_power_grid", "5_global_place", "6_scan_stitch", "6_spare_cells",
          "7_detail_place", "8_cts", "8_scan_clock", "8_shift_hold", "9_global_route", "10_detail_route",
          "11_eco_func", "11_eco_shift", "11_eco_scan_clock", "final"]

# Kind, and the instance names or masters that give it, in order of precedence
KINDS = [
    ("macro", None, re.compile(r"^(RM_IHPSG13_\w+|pdc_quad)$")),
    ("spare", re.compile(r"^spare_"), None),
    ("tie", None, re.compile(r"^sg13g2_tie")),
    ("port buffer", re.compile(r"^(input|output)\d+$"), None),
    ("antenna", None, re.compile(r"^sg13g2_antenna")),
    ("placement repair", re.compile(r"^(rebuffer|split|remap|clone|gate_clone)\d+"), None),
    ("fanout and slew", re.compile(r"^(fanout|load_slew|max_cap|max_length|wire)\d+"), None),
    ("clock tree", re.compile(r"^(clkbuf|clkload|cts)"), None),
    ("hold", re.compile(r"^hold\d+"), None),
    ("scan buffer", re.compile(r"^scan_"), None),
    ("synthesized", None, None),
]
FILLER = re.compile(r"^sg13g2_(fill|decap)_")


def count(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"stage_counts.py: {path} has no COMPONENTS section")
    counts = {kind: 0 for kind, _, _ in KINDS}
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M):
        if FILLER.match(master):
            continue
        name = name.replace("\\", "")
        for kind, by_name, by_master in KINDS:
            if (by_name is None or by_name.match(name)) and (by_master is None or by_master.match(master)):
                counts[kind] += 1
                break
    return counts


def main(argv):
    if len(argv) not in (2, 3):
        sys.exit(__doc__)
    level = argv[1]
    build = argv[2] if len(argv) == 3 else "build"
    rows = [(stage, count(os.path.join(build, level, f"{stage}.def")))
            for stage in STAGES if os.path.isfile(os.path.join(build, level, f"{stage}.def"))]
    if not rows:
        sys.exit(f"stage_counts.py: no stage DEF of {level} in {build}")
    kinds = [kind for kind, _, _ in KINDS]
    width = max(len(kind) for kind in kinds)
    print(f"{level}: instances by stage, fillers aside")
    print(f"{'stage':18}" + "".join(f"{kind:>{max(len(kind), 7) + 2}}" for kind in kinds) + f"{'total':>9}{'added':>8}")
    previous = None
    for stage, counts in rows:
        total = sum(counts.values())
        added = "" if previous is None else f"{total - previous:+d}"
        print(f"{stage:18}" + "".join(f"{counts[kind]:>{max(len(kind), 7) + 2}}" for kind in kinds)
              + f"{total:>9}{added:>8}")
        previous = total
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
