#!/usr/bin/env python3
"""Four-state reset check: the simulation's file list, and the verdict on its log.

Usage:
    xcheck.py files DESIGN.json OUT.f [--replace RTL=COPY ...] [--before FILE ...] [--after FILE ...]
    xcheck.py judge LEVEL DESIGN.json OUT [--expect-x PORT]

files writes the argument file of the simulation: the files before (models), the design's RTL
files in the order of its "files" list, each RTL file that --replace names swapped for its copy,
and the files after (the harness). A missing file ends it with exit 2.

judge reads OUT/sim.log and OUT/sim.rc. Every output port of LEVEL, as its RTL declares it,
must have a result line, and the run must have reached its end; each port with any X or Z in
its checked samples fails. It prints one line per output and the count of passes and fails, and
exits 1 on any fail. With --expect-x PORT it exits 0 only if the run ended and PORT was seen
unknown (the check of a deliberately broken RTL copy).
"""

import json
import os
import re
import sys

RESULT = re.compile(r"XCHECK_OUTPUT name=(\w+) width=(\d+) when=(\w+) samples=(\d+) unknown=(\d+) "
                    r"unknown_idle=(\d+) first=(-?\d+) last=(-?\d+) result=(PASS|FAIL)")
ACTIVITY = re.compile(r"XCHECK_ACTIVITY (.*)")
IDLE_WORDS = {"apb_prdata": "no transfer completing", "apb_pready": "apb_psel low",
              "apb_pslverr": "no transfer completing",
              "link_vc": "link_valid low", "link_sof": "link_valid low", "link_eof": "link_valid low",
              "pkt_sop": "pkt_valid low", "pkt_eop": "pkt_valid low"}


class CheckError(Exception):
    pass


def design_files(design_path):
    with open(design_path) as file:
        design = json.load(file)
    if not design.get("files"):
        raise CheckError(f"{design_path}: no \"files\" list")
    return design["top"], design["files"]


def command_files(arguments):
    design_path, out = arguments[:2]
    replace, before, after = {}, [], []
    options, target = arguments[2:], None
    for option in options:
        if option in ("--replace", "--before", "--after"):
            target = option
        elif target == "--replace":
            original, copy = option.split("=", 1)
            replace[original] = copy
        elif target == "--before":
            before += option.split()
        elif target == "--after":
            after += option.split()
        else:
            raise CheckError(f"unknown argument {option}")
    _, files = design_files(design_path)
    unused = set(replace) - set(files)
    if unused:
        raise CheckError(f"--replace names files that {design_path} does not list: {', '.join(sorted(unused))}")
    listed = before + [replace.get(path, path) for path in files] + after
    missing = [path for path in listed if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing files: {', '.join(missing)}")
    with open(out, "w") as file:
        file.write("\n".join(listed) + "\n")
    return 0


def output_ports(level, files):
    """The output ports of module `level`, as its RTL header declares them"""
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        match = re.search(rf"\bmodule\s+{level}\b.*?\((.*?)\);", text, re.S)
        if match:
            header = match.group(1)
            return re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", header)
    raise CheckError(f"no module {level} in the design's files")


def command_judge(arguments):
    level, design_path, out = arguments[:3]
    expect_x = None
    if "--expect-x" in arguments:
        expect_x = arguments[arguments.index("--expect-x") + 1]
    _, files = design_files(design_path)
    ports = output_ports(level, files)
    log_path, rc_path = os.path.join(out, "sim.log"), os.path.join(out, "sim.rc")
    log = open(log_path, errors="replace").read() if os.path.isfile(log_path) else ""
    rc = open(rc_path).read().strip() if os.path.isfile(rc_path) else "missing"
    results = {match.group(1): match for match in RESULT.finditer(log)}
    problems = []
    if not log:
        problems.append(f"no simulation log {log_path}")
    elif not re.search(rf"XCHECK_END level={level} ", log):
        problems.append("the simulation did not reach its end (crash, time-out or compile error); last lines:\n    "
                        + "\n    ".join(log.strip().splitlines()[-8:]))
    if rc not in ("0", "1"):
        problems.append(f"simulation exit code {rc}")
    problems += [line.split(" ", 1)[1] for line in log.splitlines() if line.startswith("XCHECK_ERROR")]
    extra = sorted(set(results) - set(ports))
    if extra:
        problems.append(f"results for ports that {level} does not have: {', '.join(extra)}")
    passed = failed = 0
    unknown_ports = []
    for port in ports:
        match = results.get(port)
        if match is None:
            print(f"{level:<8} {port:<12} FAIL  (not checked by the bench)")
            failed += 1
            continue
        _, width, when, samples, unknown, unknown_idle, first, last, verdict = match.groups()
        samples, unknown, unknown_idle = int(samples), int(unknown), int(unknown_idle)
        ok = verdict == "PASS" and unknown == 0 and samples > 0
        detail = f"{samples} samples{'' if when == 'always' else ' while ' + when + ' is 1'}"
        if unknown:
            unknown_ports.append(port)
            detail += (f", X or Z in {unknown}, core cycles {first} to {last} from the release of rst_n"
                       + (f", {unknown_idle} of them with {IDLE_WORDS[port]}" if port in IDLE_WORDS and unknown_idle else ""))
        else:
            detail += ", never X or Z"
        if samples == 0:
            detail += ", never sampled"
        print(f"{level:<8} {port:<12} {'PASS' if ok else 'FAIL'}  ({detail})")
        passed += ok
        failed += not ok
    activity = ACTIVITY.search(log)
    if activity:
        print(f"{level:<8} activity: {activity.group(1)}")
    for problem in problems:
        print(f"{level:<8} FAIL: {problem}")
    failed += len(problems)
    print(f"xcheck {level}: {passed} passed, {failed} failed")
    if expect_x:
        if expect_x in unknown_ports and not [p for p in problems if "did not reach" in p or "exit code" in p]:
            print(f"expected failure seen: {expect_x} is unknown after reset")
            return 0
        print(f"expected failure NOT seen: {expect_x} was never unknown, or the run did not end")
        return 1
    return 1 if failed else 0


def main(argv):
    if len(argv) < 2 or argv[1] not in ("files", "judge"):
        print(__doc__, file=sys.stderr)
        return 2
    try:
        if argv[1] == "files":
            return command_files(argv[2:])
        return command_judge(argv[2:])
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"xcheck.py {argv[1]}: FAIL: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
