#!/usr/bin/env python3
"""Placement results of both levels, from the stage reports and run times."""

import glob
import os
import re

STAGES = [("5_global_place", "global placement"), ("7_detail_place", "detailed placement")]


def figure(text, pattern, default="-"):
    match = re.search(pattern, text, re.M)
    return match.group(1) if match else default


def main():
    lines = []
    for level in ("pdc_quad", "pdc_top"):
        lines.append(f"{level}")
        lines.append("=" * len(level))
        for stage, title in STAGES:
            path = os.path.join("build", level, "reports", f"{stage}.rpt")
            if not os.path.exists(path):
                continue
            text = open(path).read()
            area = figure(text, r"^Design area (\S+) um")
            utilization = figure(text, r"(\d+)% utilization")
            cells = figure(text, r"^\s+Total\s+(\d+)")
            wns = figure(text, r"^wns max (\S+)")
            tns = figure(text, r"^tns max (\S+)")
            setup = figure(text, r"^worst slack max (\S+)")
            hold = figure(text, r"^worst slack min (\S+)")
            lines.append(f"After {title}:")
            lines.append(f"  area {area} um2, utilization {utilization}%, cells {cells}")
            lines.append(f"  setup WNS {wns} ns, TNS {tns} ns, worst slack {setup} ns "
                         f"(hold before the tree {hold} ns)")
            table = re.search(r"^slack\s+depth.*?\n((?:-?\d.*\n)+)", text, re.M)
            if table:
                lines.append("  worst paths (slack ns, logic depth, start, end):")
                lines.extend("    " + row for row in table.group(1).splitlines())
        times = []
        for path in sorted(glob.glob(os.path.join("build", level, "*.time"))):
            elapsed = figure(open(path).read(), r"elapsed (\S+) s")
            times.append(f"{os.path.basename(path)[:-5]} {elapsed} s")
        if times:
            lines.append("Run times: " + ", ".join(times))
        lines.append("")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
