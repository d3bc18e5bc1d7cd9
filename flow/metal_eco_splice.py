#!/usr/bin/env python3
"""Splice the routed nets of the ECO's scratch DEF into the patched DEF."""

import argparse
import re
import sys


def net_entries(text):
    """The NETS section's entries by net name, with the section's bounds."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    # The last entry's semicolon ends the section's last line, so the newline after it is kept.
    body = text[start:end + 1]
    entries = {}
    order = []
    for match in re.finditer(r"\n\s*- (\S+) .*?;(?=\s*\n)", body, re.S):
        name = match.group(1)
        if name in entries:
            sys.exit(f"metal_eco_splice: net {name} appears twice")
        entries[name] = match.group(0)
        order.append(name)
    return start, end, entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read()
    routed = open(args.routed).read()
    names = [line.split()[0] for line in open(args.nets) if line.strip()]

    start, end, entries, order = net_entries(patched)
    if len(order) != int(re.search(r"\nNETS (\d+) ;", patched).group(1)):
        sys.exit("metal_eco_splice: the NETS section's count differs from the entries read")
    _, _, routed_entries, _ = net_entries(routed)
    missing = [name for name in names if name not in entries or name not in routed_entries]
    if missing:
        sys.exit(f"metal_eco_splice: {len(missing)} nets missing, first {missing[:5]}")

    # Same pins on both sides, new wiring from the scratch DEF
    def pins(entry):
        return sorted(re.findall(r"\( (\S+ \S+) \)", entry.split("+")[0]))

    wired = 0
    for name in names:
        if pins(entries[name]) != pins(routed_entries[name]):
            sys.exit(f"metal_eco_splice: net {name} has other pins in the scratch DEF")
        entries[name] = routed_entries[name]
        wired += "ROUTED" in routed_entries[name]

    body = "".join(entries[name] for name in order)
    header = patched[start:].split("\n", 2)
    out = patched[:start] + "\n" + header[1] + body + patched[end:]
    open(args.out, "w").write(out)
    print(f"metal_eco_splice: {len(names)} nets taken from the scratch DEF, {wired} of them wired")


if __name__ == "__main__":
    main()
