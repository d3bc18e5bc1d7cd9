#!/usr/bin/env python3
"""Deliberate test fault: a copy of a placed top DEF without the spare cells in its band.

Usage: drop_band_spares.py PLACED.def PARTITION.lef COPY.def

The band lies between the partitions' north edge (their placement and the partition LEF's SIZE)
and the VC SRAMs' south edge. Every component whose name starts with spare_ and whose placement
lies in the band is left out of the copy, as on a grid with no row in the band, and the
COMPONENTS count follows. The compact top's floorplan check must fail on the copy. Exits 1 if
the DEF has no partition, no SRAM or no spare cell in the band.
"""

import re
import sys

SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"


def main(argv):
    if len(argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    source, lef, copy = argv[1:]
    text = open(source).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(lef).read(), re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section or not size:
        print(f"drop_band_spares.py: no COMPONENTS in {source} or no SIZE in {lef}", file=sys.stderr)
        return 1
    items = re.findall(r"^\s*- .*?;\n", section.group(2), re.S | re.M)
    placed = []
    for item in items:
        match = re.match(r"\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item, re.S)
        placed.append((item, match.group(1), match.group(2), int(match.group(4)) / units) if match else (item, None, None, None))
    partitions = [y for _, _, master, y in placed if master == "pdc_quad"]
    srams = [y for _, _, master, y in placed if master == SRAM]
    if not partitions or not srams:
        print(f"drop_band_spares.py: {source} has no partition or no SRAM", file=sys.stderr)
        return 1
    bottom = max(partitions) + float(size.group(2))
    top = min(srams)
    kept = [item for item, name, _, y in placed
            if not (name and name.startswith("spare_") and y is not None and bottom <= y < top)]
    if len(kept) == len(items):
        print(f"drop_band_spares.py: {source} has no spare cell in the band {bottom:.2f}-{top:.2f} um", file=sys.stderr)
        return 1
    body = f"COMPONENTS {len(kept)} ;\n" + "".join(kept)
    with open(copy, "w") as file:
        file.write(text[:section.start()] + body + text[section.start(2) + len(section.group(2)):])
    print(f"dropped {len(items) - len(kept)} spare cells in the band {bottom:.2f}-{top:.2f} um from {source}, in {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
