#!/usr/bin/env python3
"""Instances as placed in the routed levels, fillers aside, against the specification's estimate.

Usage: count_instances.py [BUILD]

Reads BUILD/pdc_quad/final.def and BUILD/pdc_top/final.def (BUILD defaults to build) and prints
the instances of each level by kind, with the spare cells and their tie cells apart, and the whole
block with the partition counted four times. The kit has no tap cells. Exits 1 if a DEF is missing or holds no components.
"""

import os
import re
import sys

KINDS = [
    ("spare", None),
    ("filler", re.compile(r"^sg13g2_(fill|decap)_")),
    ("antenna", re.compile(r"^sg13g2_antenna")),
    ("SRAM", re.compile(r"^RM_IHPSG13_")),
    ("partition", re.compile(r"^pdc_quad$")),
    ("logic", re.compile(r".")),
]
ESTIMATE = 78000
ESTIMATE_SRAMS = 12


def count(path):
    if not os.path.isfile(path):
        sys.exit(f"count_instances.py: {path} is missing")
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"count_instances.py: {path} has no COMPONENTS section")
    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        sys.exit(f"count_instances.py: {path} declares {section.group(1)} components, {len(components)} read")
    counts = {name: 0 for name, _ in KINDS}
    for instance, master in components:
        if instance.startswith("spare_"):
            counts["spare"] += 1
        else:
            counts[next(name for name, pattern in KINDS if pattern and pattern.match(master))] += 1
    return counts


def main(argv):
    build = argv[1] if len(argv) > 1 else "build"
    quad = count(os.path.join(build, "pdc_quad", "final.def"))
    top = count(os.path.join(build, "pdc_top", "final.def"))
    placed = lambda counts: counts["logic"] + counts["spare"] + counts["antenna"] + counts["SRAM"] + counts["partition"]
    print(f"{'':24} {'pdc_quad':>10} {'pdc_top':>10} {'block':>10}")
    for name in ("logic", "spare", "antenna", "SRAM", "filler"):
        print(f"{name:24} {quad[name]:>10,} {top[name]:>10,} {4 * quad[name] + top[name]:>10,}")
    block = 4 * (placed(quad)) + placed(top) - top["partition"]
    print(f"{'placed, fillers aside':24} {placed(quad):>10,} {placed(top) - top['partition']:>10,} {block:>10,}")
    print(f"Block: {block:,} instances with {4 * quad['SRAM'] + top['SRAM']} SRAMs, against an estimate of about "
          f"{ESTIMATE:,} with {ESTIMATE_SRAMS} ({100 * (block - ESTIMATE) / ESTIMATE:+.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
