#!/usr/bin/env python3
"""Worst paths of a sign-off run, read from its timing reports.

Usage: signoff_paths.py SIGNOFF_FOLDER [COUNT]

Reads timing/MODE/CORNER/setup.rpt and hold.rpt under SIGNOFF_FOLDER (build/signoff/LEVEL) and
prints, per mode, the COUNT (default 5) worst setup and hold paths over all corners, then the
worst recovery and removal slack per capture clock and corner, with the data arrival time of
that path from the launching edge (clock latency included), as reStructuredText tables.
Logic depth counts the cells between the launching register (or input port) and the endpoint,
and in brackets those that are not buffers, inverters or delay cells. Exits 1 if a folder, a
report or a path cannot be read.
"""

import os
import re
import sys

REPEATERS = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyg|antenna)")
CELL = re.compile(r"\s[\^v]\s(\S+)\s\((\S+)\)\s*$")


def fail(message):
    print(f"signoff_paths.py: {message}", file=sys.stderr)
    sys.exit(1)


def parse_path(text, where):
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    kind = re.search(r"^\s+\((.*?)\)\s*$", text[end.end():] if end else "", re.M)
    group = re.search(r"^Path Group: (.*)$", text, re.M)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not (start and end and kind and group and slack):
        fail(f"{where}: a path without startpoint, endpoint, group or slack")
    arrival = text[: text.index("data arrival time")]
    lines = arrival.splitlines()
    first = None
    for index, line in enumerate(lines):
        if re.search(r"\s[\^v]\s" + re.escape(start.group(1)) + r"(/\S+)?\s", line + " "):
            first = index
    if first is None:
        fail(f"{where}: startpoint {start.group(1)} not found in the data path")
    cells = [CELL.search(line) for line in lines[first + 1:]]
    cells = [match.group(2) for match in cells if match][:-1]
    capture = re.search(r"clock (\S+)", kind.group(1))
    arrival_time = re.search(r"^\s*(-?\d+\.\d+)\s+data arrival time", text, re.M)
    if not arrival_time:
        fail(f"{where}: a path without data arrival time")
    return {
        "start": start.group(1),
        "end": end.group(1),
        "check": kind.group(1),
        "capture": capture.group(1) if capture else "-",
        "group": group.group(1),
        "slack": float(slack.group(1)),
        "depth": len(cells),
        "logic": sum(1 for cell in cells if not REPEATERS.match(cell)),
        "arrival": float(arrival_time.group(1)),
    }


def read_report(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    text = open(path).read()
    parts = re.split(r"(?=^Startpoint: )", text, flags=re.M)[1:]
    if not parts:
        fail(f"{path} holds no paths")
    return [parse_path(part, path) for part in parts]


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(line.rstrip() for line in lines)


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__, file=sys.stderr)
        return 2
    folder = argv[1]
    count = int(argv[2]) if len(argv) == 3 else 5
    timing = os.path.join(folder, "timing")
    if not os.path.isdir(timing):
        fail(f"{timing} is missing")
    modes = sorted(os.listdir(timing))
    if not modes:
        fail(f"{timing} holds no modes")
    for mode in modes:
        corners = sorted(os.listdir(os.path.join(timing, mode)))
        paths = {"setup": [], "hold": []}
        for corner in corners:
            for side in paths:
                for path in read_report(os.path.join(timing, mode, corner, f"{side}.rpt")):
                    path["corner"] = corner
                    paths[side].append(path)
        print(f"{os.path.basename(folder.rstrip('/'))}, mode {mode}")
        print()
        for side, word in (("setup", "recovery"), ("hold", "removal")):
            timed = sorted((path for path in paths[side] if word not in path["check"]), key=lambda path: path["slack"])
            rows = [(f"{path['slack']:.3f}", path["corner"], f"{path['depth']} ({path['logic']})", path["start"], path["end"])
                    for path in timed[:count]]
            print(f"Worst {side} paths")
            print()
            print(table(("Slack", "Corner", "Depth", "Start", "End"), rows))
            print()
            worst = {}
            for path in paths[side]:
                if word in path["check"]:
                    key = (path["capture"], path["corner"])
                    if key not in worst or path["slack"] < worst[key]["slack"]:
                        worst[key] = path
            if worst:
                rows = [(capture, corner, f"{path['slack']:.3f}", f"{path['arrival']:.3f}", f"{path['depth']} ({path['logic']})",
                         path["start"], path["end"]) for (capture, corner), path in sorted(worst.items())]
                print(f"Worst {word} per clock and corner")
                print()
                print(table(("Clock", "Corner", "Slack", "Arrival", "Depth", "Start", "End"), rows))
                print()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
