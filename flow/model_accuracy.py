#!/usr/bin/env python3
"""Slack across the partition boundary with the partition's timing views, against flat timing."""

import argparse
import csv
import os
import re
import sys

KINDS = ["register", "port", "reset"]


def read_paths(path):
    if not os.path.exists(path):
        return None
    with open(path) as file:
        return {(row["check"], row["pin"]): row for row in csv.DictReader(file, delimiter="\t")}


def kind(row):
    if re.fullmatch(r"u_quad\d+/rst_n", row["pin"]):
        return "reset"
    return row["top_kind"]


def run_time(base):
    try:
        text = open(base + ".time").read()
    except OSError:
        return None
    match = re.search(r"elapsed ([\d.]+) s, peak (\d+) kB", text)
    return (float(match.group(1)), int(match.group(2))) if match else None


def grid(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()

    faults = []
    summary = []
    details = []
    pairs = []
    times = []
    for corner in args.corners:
        for mode in args.modes:
            tables = {}
            for view in ("model", "flat"):
                name = f"{args.folder}/{view}_{mode}_{corner}.tsv"
                tables[view] = read_paths(name)
                times.append((view, mode, corner, run_time(name[:-4])))
                if not tables[view]:
                    faults.append(f"{name} is missing or holds no path")
            if not all(tables.values()):
                continue
            model, flat = tables["model"], tables["flat"]
            for check in ("setup", "hold"):
                keys = sorted(key for key in model if key[0] == check and key in flat
                              and model[key]["top_side"] == flat[key]["top_side"])
                alone = sorted(key for key in (set(model) | set(flat)) - set(keys) if key[0] == check)
                if not keys:
                    faults.append(f"{corner} {mode} {check}: no boundary path is timed in both readings")
                for key in alone:
                    for side, table in (("model", model), ("flat", flat)):
                        if key in table:
                            row = table[key]
                            details.append(f"{corner} {mode} {check}: {key[1]}, {side} reading: {row['startpoint']} -> "
                                           f"{row['endpoint']}, slack {float(row['slack']):.3f}")
                for group in KINDS:
                    differences = []
                    for key in keys:
                        if kind(flat[key]) != group:
                            continue
                        ours, theirs = model[key], flat[key]
                        difference = float(ours["slack"]) - float(theirs["slack"])
                        # A port's delay is set against the mean clock arrival, which counts the
                        # partition's registers only in the flat reading. Taking out the difference
                        # of the launch (input) or capture (output) times leaves the partition's part.
                        sign = 1 if check == "setup" else -1
                        if ours["direction"] == "in":
                            shift = float(ours["start_arrival"]) - float(theirs["start_arrival"])
                            reduced = difference + sign * shift
                        else:
                            shift = float(ours["required"]) - float(theirs["required"])
                            reduced = difference - sign * shift
                        differences.append((difference, reduced, key))
                        pairs.append([corner, mode, check, group, key[1], ours["slack"], theirs["slack"],
                                      f"{difference:.4f}", f"{reduced:.4f}", theirs["startpoint"], theirs["endpoint"]])
                    if not differences:
                        continue
                    largest, _, key = max(differences, key=lambda item: abs(item[0]))
                    reduced = ""
                    if group == "port":
                        low = min(item[1] for item in differences)
                        high = max(item[1] for item in differences)
                        reduced = f"{low:+.3f} to {high:+.3f}"
                    summary.append([corner, mode, check, group, len(differences),
                                    f"{min(differences)[0]:+.3f} to {max(differences)[0]:+.3f}", f"{largest:+.3f}",
                                    key[1], flat[key]["top_side"], reduced])
                if alone:
                    summary.append([corner, mode, check, "alone", len(alone), "", "", "", "", ""])

    lines = ["Partition timing views against flat timing", "=" * 43, ""]
    lines.append("Slack of the worst path through each partition pin, read with the partition's views minus")
    lines.append("read flat (ns). Register paths run between a partition register and a top register, port")
    lines.append("paths between a partition register and a chip port, reset paths through rst_n. For port")
    lines.append("paths the last column takes out the shift of the port's clock reference. A row 'alone'")
    lines.append("counts pins whose path is found in one reading only, or ends at another register of the")
    lines.append("top in the other; they are listed below the table, and every pair is in pairs.tsv.")
    lines.append("")
    lines += grid(["Corner", "Mode", "Check", "Kind", "Paths", "Model - flat", "Largest", "Pin", "Top end",
                   "Less port reference"], summary)
    if details:
        lines += ["", "Unmatched paths", ""]
        lines += [f"- {line}" for line in details]
    lines += ["", "Run times", ""]
    lines += grid(["Reading", "Mode", "Corner", "Wall (s)", "Peak (MB)"],
                  [[view, mode, corner, f"{time[0]:.1f}" if time else "-", f"{time[1] / 1024:.0f}" if time else "-"]
                   for view, mode, corner, time in times])
    if faults:
        lines += ["", "Failures", ""] + [f"- {fault}" for fault in faults]
    report = f"{args.folder}/accuracy.rst"
    with open(report, "w") as file:
        file.write("\n".join(lines) + "\n")
    with open(f"{args.folder}/pairs.tsv", "w") as file:
        writer = csv.writer(file, delimiter="\t")
        writer.writerow(["corner", "mode", "check", "kind", "pin", "model", "flat", "difference", "reduced",
                         "startpoint", "endpoint"])
        writer.writerows(pairs)
    print("\n".join(lines))
    for fault in faults:
        print(f"FAIL: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
