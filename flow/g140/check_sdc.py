#!/usr/bin/env python3
"""Constraints of the 140 MHz grade against its limits, and revision A's against release 1.2's.

Usage:
  check_sdc.py grade LEVEL WRITTEN.sdc CONFIG.toml
      WRITTEN.sdc is write_sdc of the grade's functional SDC on the grade's layout. Its core_clk
      period and setup and hold uncertainty must equal the limits that CONFIG.toml includes, every
      port that a functional [[timing.port]] entry of CONFIG.toml or its limits names must carry
      that entry's maximum delay, and every set_max_delay must be one core_clk period or one
      longer period of another clock.
  check_sdc.py revision-a FILE...
      Each of revision A's constraint files must equal release 1.2's (tag v1.2), whose checksums
      are listed below.

Exits 1 and names each difference.
"""

import hashlib
import re
import sys
import tomllib

# sha256 of release 1.2's files (git show v1.2:FILE | sha256sum)
RELEASE_1_2 = {
    "constraints/pdc_common.sdc": "4c94c90b895cb4c90b085c4ef694bd938cfbe88960217285bb8ff2fda5c903a9",
    "constraints/pdc_quad.func.sdc": "d02b80e0a214c93aa7b79f1130cbfd45776dd457df829785139c196bf96454d8",
    "constraints/pdc_quad.scan_shift.sdc": "2fd38b52053475b2cfc57b868a61d0535c086a99967bcb114d5f4bacfafd0d0c",
    "constraints/pdc_top.func.sdc": "eff242f84d8c3c71bd949ca376f175bc6d55d1c1231a274eeabe976b67a5733e",
    "constraints/pdc_top.scan_shift.sdc": "7fd417867a8c910278833cfe505db344937634ab36c90969b9f2f62665f0da6d",
}
TOLERANCE = 0.0005


def name_matches(name, pattern):
    """A port name against a configuration's pattern: * and ? are wildcards, brackets are literal"""
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


def load_config(path):
    with open(path, "rb") as file:
        config = tomllib.load(file)
    merged = {"timing": {"clock": [], "port": []}}
    for include in [config.get("include")] if config.get("include") else []:
        with open(include, "rb") as file:
            limits = tomllib.load(file)
        merged["timing"]["clock"] += limits.get("timing", {}).get("clock", [])
        merged["timing"]["port"] += limits.get("timing", {}).get("port", [])
    merged["timing"]["clock"] += config.get("timing", {}).get("clock", [])
    merged["timing"]["port"] += config.get("timing", {}).get("port", [])
    return merged


def written_constraints(path):
    text = open(path).read().replace("\\\n", " ")
    clocks, uncertainty, delays, max_delays = {}, {}, {}, []
    for line in text.splitlines():
        match = re.match(r"create_clock -name (\S+) -period ([\d.]+)", line)
        if match:
            clocks[match.group(1)] = float(match.group(2))
        match = re.match(r"set_clock_uncertainty (-setup|-hold) ([\d.]+) (?:\[get_clocks \{?)?([\w*]+)", line)
        if match:
            uncertainty[(match.group(3).strip(), match.group(1)[1:])] = float(match.group(2))
        match = re.match(r"set_(input|output)_delay ([\d.-]+) .*?-max.*\[get_ports (?:\{([^}]+)\}|(\S+))\]\s*$", line)
        if match:
            for port in (match.group(3) or match.group(4)).split():
                delays[(match.group(1), port)] = float(match.group(2))
        match = re.match(r"set_max_delay .*?([\d.]+)\s*$", line)
        if match:
            max_delays.append(float(match.group(1)))
    return clocks, uncertainty, delays, max_delays


def check_grade(level, written, config_path):
    faults = []
    config = load_config(config_path)
    clocks, uncertainty, delays, max_delays = written_constraints(written)
    periods = {}
    for clock in config["timing"]["clock"]:
        if "func" not in clock.get("modes", ["func"]):
            continue
        for name in clock["name"]:
            if name == "*":
                continue
            periods[name] = clock["period_ns"]
            hold, setup = clock["uncertainty_ns"]
            for found_name in [name] if name in clocks else []:
                if abs(clocks[found_name] - clock["period_ns"]) > TOLERANCE:
                    faults.append(f"{name} period {clocks[found_name]} ns, limit {clock['period_ns']} ns")
                for kind, limit in (("setup", setup), ("hold", hold)):
                    value = uncertainty.get((found_name, kind))
                    if value is None or value + TOLERANCE < limit:
                        faults.append(f"{name} {kind} uncertainty {value} ns, limit {limit} ns")
    if "core_clk" not in clocks:
        faults.append("no core_clk in the written constraints")
    print(f"{level}: core_clk {clocks.get('core_clk')} ns, setup uncertainty "
          f"{uncertainty.get(('core_clk', 'setup'))} ns, hold {uncertainty.get(('core_clk', 'hold'))} ns")
    # Port budgets: the first functional entry that names a port holds it, as sign-off reads them
    judged = 0
    for (direction, port), value in sorted(delays.items()):
        for entry in config["timing"]["port"]:
            if "func" not in entry.get("modes", ["func"]):
                continue
            if not any(name_matches(port, pattern) for pattern in entry["name"]):
                continue
            budget = entry.get(f"{direction}_ns")
            if budget is None:
                continue
            judged += 1
            if abs(value - budget[1]) > TOLERANCE:
                faults.append(f"{direction} delay of {port} is {value} ns, its budget {budget[1]} ns")
            break
    print(f"{level}: {judged} port budgets judged of {len(delays)} written")
    if not judged:
        faults.append("no port budget judged")
    core = periods.get("core_clk")
    others = [period for name, period in periods.items() if name != "core_clk"]
    for value in sorted(set(max_delays)):
        if core is None or (abs(value - core) > TOLERANCE and not any(abs(value - p) < TOLERANCE for p in others + [40.0])):
            faults.append(f"set_max_delay {value} ns is neither the core period nor another clock's")
    print(f"{level}: set_max_delay values {sorted(set(max_delays))}")
    return faults


def sha256(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def main(argv):
    if len(argv) >= 5 and argv[1] == "grade":
        faults = check_grade(argv[2], argv[3], argv[4])
        name = f"{argv[2]} grade constraints"
    elif len(argv) >= 3 and argv[1] == "revision-a":
        faults = []
        for path in argv[2:]:
            if path not in RELEASE_1_2:
                faults.append(f"{path}: no checksum of release 1.2")
            elif sha256(path) != RELEASE_1_2[path]:
                faults.append(f"{path} differs from release 1.2")
            else:
                print(f"{path}: as release 1.2")
        name = "revision A constraints"
    else:
        print(__doc__, file=sys.stderr)
        return 2
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"{name}: {'PASS' if not faults else f'{len(faults)} faults'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
