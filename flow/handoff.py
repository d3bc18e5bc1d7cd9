#!/usr/bin/env python3
"""Checks and manifest of the hand-off views of a routed level."""

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

import klayout.db

# Corner: nominal voltage, temperature and the capacitance scale of its RC corner
CORNERS = {
    "slow_1p08V_125C": (1.08, 125.0, 1.12),
    "typ_1p20V_25C": (1.20, 25.0, 1.0),
    "fast_1p32V_m40C": (1.32, -40.0, 0.88),
}
MODES = ["func", "scan_shift"]
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap)\w*|\w*tap\w*")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
GDS_LAYERS = {"TopMetal1": (126, 0), "TopMetal2": (134, 0)}
EPSILON = 1e-4
# Ports of the delivered SDC check: slacks of the delivered and the project's SDC agree within 5 ps.
SLACK_TOLERANCE = 0.005


def reaches_edge(rect, die):
    x0, y0, x1, y1 = rect
    return min(abs(x0), abs(y0), abs(x1 - die[0]), abs(y1 - die[1])) < EPSILON


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.rstrip()


# Stage stamps hold the checksums of each stage's inputs. Where all of them still match, the
# databases were made from the sources of this checkout.
# Revision A is the layout flow's, revision B the metal-only ECO on it (eco/)
LAYOUT = "build"
REVISION = "A"
FINISH_LOG = {"A": "{layout}/{level}/11_finish.log", "B": "{layout}/{level}/3_finish.log",
              "g140": "{layout}/{level}/final.log", "lp": "{layout}/{level}/final.log",
              "compact": "{layout}/{level}/final.log"}
LAYOUTS = {"A": "build", "B": "build/eco", "g140": "build/g140", "lp": "build/lp", "compact": "build/compact"}
REVISION_TEXT = {
    "A": "A: the release 1.1 layout. ID reads 0x5044_4303.",
    "B": "B: the metal-only ECO on revision A (ageing in the channel choice, revision field in ID). "
         "ID reads 0x5044_4313.",
    "g140": "B, as the 140 MHz grade g140: revision B's function laid out again on all layers for "
            "core_clk at 7.143 ns (flow/g140). ID reads 0x5044_4313, as revision B's; the chip's own "
            "part ID tells the grades apart.",
    "lp": "B, as the low-power implementation lp: revision B's function with exact clock enables "
          "(eco/lp.patch), laid out again on all layers at 115 MHz (flow/lp). The top's pins stand "
          "where revision B's stand, and its port budgets are revision B's. ID reads 0x5044_4313, "
          "as revision B's.",
    "compact": "B, as the low-power implementation lp in its compact outline: lp's RTL laid out again "
               "on all layers at 115 MHz in an outline at least 20% smaller at each level (flow/compact). "
               "Every pin stands on lp's edge in lp's order along it, at a place that moves with the "
               "outline, so it is not pin-compatible with revision B or lp; its port budgets are "
               "revision B's. ID reads 0x5044_4313, as revision B's.",
}


def stale_inputs(level):
    folder = f"{LAYOUT}/{level}/stamps"
    if not os.path.isdir(folder):
        return None, [f"{folder} is missing"]
    checked = 0
    changed = []
    for stamp in sorted(os.listdir(folder)):
        if not stamp.endswith(".sum"):
            continue
        with open(os.path.join(folder, stamp)) as file:
            for line in file:
                recorded, path = line.split(None, 1)
                path = path.strip()
                checked += 1
                if not os.path.exists(path):
                    changed.append(f"{path} (in {stamp}) is missing")
                elif sha256(path) != recorded:
                    changed.append(f"{path} (in {stamp}) has changed")
    return checked, changed


# Netlist

def netlist_ports(path, module):
    text = open(path).read()
    body = re.search(rf"^module {module}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise SystemExit(f"FAIL: {path} has no module {module}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              body.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def netlist_instances(path, module):
    text = open(path).read()
    body = re.search(rf"^module {module}\b.*?\);(.*?)^endmodule", text, re.S | re.M).group(1)
    instances = []
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\(", statement)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
            instances.append((match.group(1), match.group(2), statement))
    return instances


def def_components(path):
    counts = {}
    die = None
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0]) / unit, (numbers[3] - numbers[1]) / unit
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                master = line.split()[2]
                counts[master] = counts.get(master, 0) + 1
    return counts, die


# LEF abstract

def read_lef(path):
    macro = {"pins": {}, "obstructions": set()}
    pin = None
    section = None
    layer = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(words[1], {"layers": set(), "shapes": 0})
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and len(words) > 1 and pin is not None and section == "pin":
                if words[1] != "PORT":
                    section = None
            elif words[0] == "DIRECTION" and section == "pin":
                pin["direction"] = words[1].lower()
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "LAYER" and section == "pin":
                pin["layers"].add(words[1])
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and section == "pin":
                pin["shapes"] += 1
                if words[0] == "RECT":
                    pin.setdefault("rects", []).append((layer, *map(float, words[1:5])))
            elif words[0] == "LAYER" and section == "obs":
                macro["obstructions"].add(words[1])
    return macro


# Liberty timing view

def read_liberty(path):
    text = open(path).read()
    view = {
        "library": re.search(r"^library\s*\(\s*\"?([\w.]+)", text, re.M).group(1),
        "cell": re.search(r"^\s*cell\s*\(\s*\"?(\w+)", text, re.M).group(1),
        "voltage": float(re.search(r"nom_voltage\s*:\s*([-\d.]+)", text).group(1)),
        "temperature": float(re.search(r"nom_temperature\s*:\s*([-\d.]+)", text).group(1)),
        "supplies": set(re.findall(r"pg_pin\s*\(\s*\"?(\w+)", text)),
        "pins": {},
    }
    braces = re.compile(r"[{}]")
    for match in re.finditer(r"^\s*pin\s*\(\s*\"([^\"]+)\"\s*\)\s*\{", text, re.M):
        depth = 1
        at = match.end()
        while depth:
            brace = braces.search(text, at)
            depth += 1 if brace.group() == "{" else -1
            at = brace.end()
        block = text[match.end():at]
        view["pins"][match.group(1)] = {
            "direction": re.search(r"direction\s*:\s*(\w+)", block).group(1),
            "arcs": re.findall(r"timing_type\s*:\s*(\w+)", block),
        }
    return view


# SPEF

def read_spef(path):
    header = {}
    nets = 0
    with open(path) as file:
        for line in file:
            if line.startswith("*D_NET"):
                nets += 1
            elif not nets and line.startswith(("*DESIGN ", "*C_UNIT ")):
                key, value = line.split(None, 1)
                header[key] = value.strip().strip('"')
    return header, nets


def compact(names):
    """Bits of a bus in a row as one range, for example apb_pwdata[16:31]."""
    buses = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        key, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(key, []).append(bit)
    parts = []
    for key in sorted(buses):
        bits = sorted(bit for bit in buses[key] if bit is not None)
        if not bits:
            parts.append(key)
            continue
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            parts.append(f"{key}[{start}]" if start == previous else f"{key}[{start}:{previous}]")
            if bit is not None:
                start = previous = bit
    return ", ".join(parts)


class Checks:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def judge(self, good, what, text):
        self.lines.append(f"{'PASS' if good else 'FAIL'} {what}: {text}")
        if not good:
            self.failed += 1


def check_level(level, folder, spef_sources, sdc_check):
    checks = Checks()
    notes = []
    netlist = f"{folder}/{level}.v"
    ports = netlist_ports(netlist, level)
    signals = {name: direction for name, direction in ports.items() if name not in SUPPLIES}
    components, die = def_components(f"{LAYOUT}/{level}/final.def")

    # Netlists
    integration = netlist_instances(netlist, level)
    lvs = netlist_instances(f"{folder}/{level}.lvs.v", level)
    lvs_ports = netlist_ports(f"{folder}/{level}.lvs.v", level)
    physical = sum(count for master, count in components.items() if PHYSICAL_ONLY.fullmatch(master))
    leaked = sum(1 for cell, _, _ in integration if PHYSICAL_ONLY.fullmatch(cell))
    supply_ports = sorted(set(SUPPLIES) & set(ports))
    checks.judge(leaked == 0 and not supply_ports, f"{level}.v",
                 f"{len(integration)} instances, {leaked} physical-only, {len(signals)} ports, "
                 f"supply ports {', '.join(supply_ports) or 'none'}")
    lvs_physical = sum(1 for cell, _, _ in lvs if PHYSICAL_ONLY.fullmatch(cell))
    unsupplied = [name for _, name, text in lvs if not ("VDD" in text and "VSS" in text)]
    checks.judge(len(lvs) == sum(components.values()) and lvs_physical == physical
                 and len(lvs) - len(integration) == physical and not unsupplied
                 and set(SUPPLIES) <= set(lvs_ports),
                 f"{level}.lvs.v",
                 f"{len(lvs)} instances as the DEF's {sum(components.values())} components, of which "
                 f"{lvs_physical} physical-only (DEF {physical}), {len(lvs) - len(integration)} more than "
                 f"{level}.v, {len(unsupplied)} without VDD and VSS, ports VDD and VSS")

    # Abstract
    lef = read_lef(f"{folder}/{level}.lef")
    lef_signals = {name: pin for name, pin in lef["pins"].items() if pin.get("use") == "SIGNAL"}
    missing = sorted(set(signals) - set(lef_signals))
    extra = sorted(set(lef_signals) - set(signals))
    turned = sorted(name for name in set(signals) & set(lef_signals)
                    if lef_signals[name].get("direction") != signals[name])
    bare = sorted(name for name, pin in lef["pins"].items() if not pin["shapes"])
    layers = sorted({layer for pin in lef_signals.values() for layer in pin["layers"]})
    checks.judge(not (missing or extra or turned or bare), f"{level}.lef pins",
                 f"{len(lef_signals)} signal pins on {', '.join(layers)}, against {len(signals)} netlist ports"
                 + "".join(f"; {label} {', '.join(names[:5])}" for label, names in
                           (("missing", missing), ("extra", extra), ("direction differs", turned),
                            ("without shapes", bare)) if names))
    for supply, use in SUPPLIES.items():
        pin = lef["pins"].get(supply, {})
        checks.judge(pin.get("use") == use and pin.get("shapes", 0) > 0, f"{level}.lef {supply}",
                     f"USE {pin.get('use', 'none')}, {pin.get('shapes', 0)} shapes on "
                     f"{', '.join(sorted(pin.get('layers', []))) or 'no layer'}")
    checks.judge(lef.get("name") == level and lef.get("size") == die and lef["obstructions"],
                 f"{level}.lef outline",
                 f"MACRO {lef.get('name')}, SIZE {lef.get('size')[0]:g} by {lef.get('size')[1]:g} um "
                 f"(DEF die {die[0]:g} by {die[1]:g}), obstructions on {', '.join(sorted(lef['obstructions']))}")

    # The top was built and signed off with the partition's abstract of the flow, so the hand-off
    # must carry the same one.
    flow_lef = f"{LAYOUT}/{level}/views/{level}.lef"
    if os.path.exists(flow_lef):
        same = [line for line in open(flow_lef) if not line.startswith("#")] == \
               [line for line in open(f"{folder}/{level}.lef") if not line.startswith("#")]
        checks.judge(same, f"{level}.lef source", f"{'the same as' if same else 'differs from'} {flow_lef}")

    # Timing views
    unconstrained = {}
    for mode in MODES:
        for corner, (voltage, temperature, _) in CORNERS.items():
            name = f"{level}_{corner}" if mode == "func" else f"{level}_shift_{corner}"
            view = read_liberty(f"{folder}/{name}.lib")
            arcs = {}
            for pin in view["pins"].values():
                for arc in pin["arcs"]:
                    arcs[arc] = arcs.get(arc, 0) + 1
            missing = sorted(set(signals) - set(view["pins"]))
            extra = sorted(set(view["pins"]) - set(signals))
            turned = sorted(name for name in set(signals) & set(view["pins"])
                            if view["pins"][name]["direction"] != signals[name])
            without = sorted(name for name, pin in view["pins"].items() if not pin["arcs"])
            good = (view["library"] == name and view["cell"] == level and view["supplies"] == set(SUPPLIES)
                    and abs(view["voltage"] - voltage) < 1e-6 and abs(view["temperature"] - temperature) < 1e-6
                    and not (missing or extra or turned)
                    and arcs.get("setup_rising", 0) and arcs.get("hold_rising", 0) and arcs.get("rising_edge", 0))
            counts = ", ".join(f"{count} {arc}" for arc, count in sorted(arcs.items()))
            checks.judge(good, f"{name}.lib",
                         f"cell {view['cell']} at {view['voltage']:g} V and {view['temperature']:g} C, "
                         f"{len(view['pins'])} pins as the netlist's ports, supplies {', '.join(sorted(view['supplies']))}; "
                         f"arcs {counts}; {len(without)} pins without arcs"
                         + "".join(f"; {label} {', '.join(names[:5])}" for label, names in
                                   (("missing", missing), ("extra", extra), ("direction differs", turned)) if names))
            if without:
                unconstrained.setdefault((mode, compact(without)), []).append(corner)

    for (mode, names), corners in unconstrained.items():
        notes.append(f"Pins without arcs in the {mode} views ({', '.join(corners)}): {names}")

    # Parasitics
    _, nominal_nets = read_spef(f"{LAYOUT}/{level}/final.spef")
    for corner, (_, _, scale) in CORNERS.items():
        header, nets = read_spef(f"{folder}/{level}_{corner}.spef")
        unit = header.get("*C_UNIT", "")
        words = unit.split()
        scaled = len(words) == 2 and words[1] == "PF" and re.fullmatch(r"\d+(\.\d*)?", words[0]) and float(words[0]) == scale
        good = header.get("*DESIGN") == level and scaled and nets == nominal_nets
        checks.judge(good, f"{level}_{corner}.spef",
                     f"DESIGN {header.get('*DESIGN')}, C_UNIT {unit}, {nets} nets (final.spef {nominal_nets}), "
                     f"from {spef_sources[corner]}")
    if any(not source.startswith(f"{LAYOUT}/{level}/") for source in spef_sources.values()):
        notes.append(f"The SPEF files were taken from {os.path.dirname(spef_sources[corner])}, "
                     f"not from the finish stage in {LAYOUT}/{level}.")

    # Layout
    layout = klayout.db.Layout()
    layout.read(f"{folder}/{level}.gds")
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cell().dbbox()
    size = lef.get("size", (0.0, 0.0))
    inside = box.left >= -EPSILON and box.bottom >= -EPSILON and box.right <= die[0] + EPSILON and box.top <= die[1] + EPSILON
    checks.judge(tops == [level] and inside and size == die, f"{level}.gds",
                 f"top cell {', '.join(tops)}, extent ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um, "
                 f"{'inside' if inside else 'beyond'} the die of {die[0]:g} by {die[1]:g} um "
                 f"(LEF SIZE {size[0]:g} by {size[1]:g})")

    # Supply pins: each shape reaches a die edge, and the GDS holds it on its layer
    for supply in SUPPLIES:
        rects = lef["pins"].get(supply, {}).get("rects", [])
        short = [rect for rect in rects if not reaches_edge(rect[1:], die)]
        missing = []
        for layer_name, *corners in rects:
            number, datatype = GDS_LAYERS[layer_name]
            drawn = klayout.db.Region(layout.top_cell().begin_shapes_rec(layout.layer(number, datatype)))
            want = klayout.db.Region(klayout.db.Box(*(round(value / layout.dbu) for value in corners)))
            if not (want - drawn).is_empty():
                missing.append((layer_name, *corners))
        layers = sorted({rect[0] for rect in rects})
        checks.judge(rects and not short and not missing, f"{level} {supply} pins",
                     f"{len(rects)} shapes on {', '.join(layers) or 'no layer'}, {len(short)} reach no die edge, "
                     f"{len(missing)} not drawn in the GDS"
                     + "".join(f"; {label} {', '.join(f'{r[0]} ({r[1]:g}, {r[2]:g}) to ({r[3]:g}, {r[4]:g})' for r in found[:3])}"
                               for label, found in (("short", short), ("not drawn", missing)) if found))

    # Constraints
    for sourced in ["pdc_common.sdc"] + (["g140_budgets.sdc"] if REVISION == "g140" else []):
        common = f"{folder}/constraints/{sourced}"
        same = os.path.exists(common) and sha256(common) == sha256(f"constraints/{sourced}")
        checks.judge(same, f"constraints/{sourced}", f"{'as' if same else 'differs from'} constraints/{sourced}")
    for mode in MODES:
        for corner in CORNERS:
            name = f"{level}.{mode}.{corner}"
            good, text = judge_sdc(f"{folder}/constraints/{name}.sdc", f"{sdc_check}/{name}.project.tsv",
                                   f"{sdc_check}/{name}.delivered.tsv")
            checks.judge(good, f"constraints/{name}.sdc", text)
        pins = [reference_pins(f"{folder}/constraints/{level}.{mode}.{corner}.sdc") for corner in CORNERS]
        if all(pin == pins[0] for pin in pins):
            notes.append(f"The {mode} constraints of the three corners name the same register clock pins.")
    return checks, notes


def sdc_sources(path):
    """Each file that an SDC sources, and whether it lies in the SDC's own folder"""
    folder = os.path.dirname(os.path.abspath(path))
    found = []
    for source in re.findall(r"^\s*source\s+(.*?)\s*$", open(path).read(), re.M):
        beside = re.fullmatch(r"\[file join \[file dirname \[info script\]\] (\S+)\]", source)
        target = os.path.join(folder, beside.group(1)) if beside else source
        own = bool(beside) and os.path.dirname(os.path.abspath(target)) == folder and os.path.isfile(target)
        found.append((beside.group(1) if beside else source, own))
    return found


def reference_pins(path):
    return re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", open(path).read()) if os.path.exists(path) else []


def read_slacks(path):
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            raise ValueError(f"{path}: unreadable line {line.strip()!r}")
        slacks[fields[0]] = tuple(fields[1:])
    if not slacks:
        raise ValueError(f"{path} lists no port")
    return slacks


def slack_gap(project, delivered):
    """The larger gap of setup and hold slack in ns, or None where only one of the two is timed"""
    gap = 0.0
    for mine, theirs in zip(project, delivered):
        try:
            gap = max(gap, abs(float(mine) - float(theirs)))
        except ValueError:
            if mine != theirs:
                return None
    return gap


def judge_sdc(sdc, project_path, delivered_path):
    """A delivered SDC sources nothing outside its folder, and every port's slacks equal the project's"""
    for path in (sdc, project_path, delivered_path):
        if not os.path.isfile(path):
            return False, f"{path} is missing"
    text = open(sdc).read()
    sources = sdc_sources(sdc)
    outside = [name for name, own in sources if not own]
    measured = [word for word in ("at_mean_arrival", "mean_clock_arrival", "clock_tree_built") if word in text]
    try:
        project, delivered = read_slacks(project_path), read_slacks(delivered_path)
    except ValueError as error:
        return False, str(error)
    missing = sorted(set(project) ^ set(delivered))
    gaps = {port: slack_gap(project[port], delivered[port]) for port in set(project) & set(delivered)}
    untimed = sorted(port for port, gap in gaps.items() if gap is None)
    far = sorted((port for port, gap in gaps.items() if gap is not None and gap > SLACK_TOLERANCE),
                 key=lambda port: -gaps[port])
    worst = max((gap for gap in gaps.values() if gap is not None), default=0.0)
    good = not (outside or measured or missing or untimed or far)
    text = (f"sources {', '.join(f'{name} beside it' if own else name for name, own in sources) or 'nothing'}; "
            f"{len(reference_pins(sdc))} reference pins; {len(gaps)} ports, slacks within "
            f"{1000 * worst:.1f} ps of the project's SDC (limit {1000 * SLACK_TOLERANCE:g} ps)")
    for label, names in (("sources outside its folder", outside), ("holds", measured), ("ports in one list only", missing),
                         ("timed under one SDC only", untimed),
                         ("over the limit", [f"{port} {1000 * gaps[port]:.1f} ps" for port in far])):
        if names:
            text += f"; {label} {', '.join(names[:5])}"
    return good, text
    return checks, notes


CORNER_NAMES = "|".join(CORNERS)
DESCRIPTIONS = [
    (r"\.gds$", "layout"),
    (r"\.lef$", "abstract: pins, obstructions, supply pins"),
    (r"\.lvs\.v$", "netlist for LVS, with fillers and supplies"),
    (r"\.v$", "netlist for integration and timing, without fillers"),
    (rf"_shift_({CORNER_NAMES})\.lib$", "timing view, shift mode, {0}"),
    (rf"_({CORNER_NAMES})\.lib$", "timing view, functional mode, {0}"),
    (rf"_({CORNER_NAMES})\.spef$", "parasitics, RC corner of {0}"),
    (r"pdc_common\.sdc$", "constraints common to both modes, sourced by the others"),
    (r"g140_budgets\.sdc$", "the grade's core_clk budgets from its period, sourced by the functional ones"),
    (r"\.(\w+)\.sdc$", "constraints of mode {0}"),
]


def describe(name):
    for pattern, text in DESCRIPTIONS:
        match = re.search(pattern, name)
        if match:
            return text.format(*match.groups())
    return ""


def manifest(level, folder, spef_sources, sdc_check, run=""):
    checks, notes = check_level(level, folder, spef_sources, sdc_check)
    head = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines()]
    checked, stale = stale_inputs(level)
    database = f"{LAYOUT}/{level}/final.odb"
    title = (f"{level} hand-off, grade g140 (140 MHz), revision B" if REVISION == "g140"
             else f"{level} hand-off, revision B, low-power implementation lp" if REVISION == "lp"
             else f"{level} hand-off, revision B, low-power implementation lp, compact outline" if REVISION == "compact"
             else f"{level} hand-off, revision {REVISION}")
    lines = [title, "=" * len(title), ""]
    lines.append(f"Commit {head}" + (f", with uncommitted changes in {', '.join(changed)}" if changed
                                    else ", clean working tree"))
    lines.append(f"Written {utc(datetime.datetime.now().timestamp())} by make handoff.")
    lines.append("")
    lines.append("Layout run" + (f" ({run})" if run else ""))
    lines.append(f"    {database} of {utc(os.path.getmtime(database))}, from the finish stage "
                 f"({FINISH_LOG[REVISION].format(layout=LAYOUT, level=level)})")
    if stale:
        lines.extend(f"    FAIL {item}" for item in stale)
    else:
        lines.append(f"    All {checked} inputs recorded in {LAYOUT}/{level}/stamps match this checkout.")
    lines.append("")
    lines.append("Revision")
    lines.append(f"    {REVISION_TEXT[REVISION]}")
    lines.append("")
    lines.append("Files")
    files = []
    for root, _, names in os.walk(folder):
        for name in names:
            if name != "MANIFEST.txt":
                files.append(os.path.relpath(os.path.join(root, name), folder))
    width = max(len(name) for name in files)
    for name in sorted(files):
        path = os.path.join(folder, name)
        lines.append(f"    {name:<{width}}  {os.path.getsize(path):>10}  {sha256(path)}  {describe(name)}")
    lines.append("")
    lines.append("Checks")
    lines.extend(f"    {line}" for line in checks.lines)
    if notes:
        lines.append("")
        lines.append("Notes")
        lines.extend(f"    {note}" for note in notes)
    lines.append("")
    lines.append("Constraints")
    lines.append(f"    Read constraints/{level}.MODE.CORNER.sdc with the netlist, Liberty and SPEF of that corner.")
    lines.append("    It sources only pdc_common.sdc beside it" + (", and in functional mode g140_budgets.sdc, which"
                 " derives every core_clk budget from the grade's period" if REVISION == "g140" else "")
                 + ". Each port budget counts from the named register")
    lines.append("    clock pin, the one nearest the mean clock arrival of this layout at that corner.")
    with open(f"{folder}/MANIFEST.txt", "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(checks.lines))
    failed = checks.failed + len(stale)
    print(f"{level}: {len(checks.lines) - checks.failed} passed, {failed} failed; {folder}/MANIFEST.txt")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    current = commands.add_parser("current", help="fail unless the databases come from this checkout")
    current.add_argument("levels", nargs="+")
    parser.add_argument("--revision", choices=("A", "B", "g140", "lp", "compact"), default="A",
                        help="revision A or B, g140 for the 140 MHz grade of revision B, or lp for its "
                             "low-power implementation")
    written = commands.add_parser("manifest", help="check a level's views and write its manifest")
    written.add_argument("level")
    written.add_argument("folder")
    written.add_argument("--spef-root", default="build")
    written.add_argument("--run", default="", help="name of the run record, as in runs/index.rst")
    written.add_argument("--sdc-check", required=True, help="folder of the port slack tables")
    one = commands.add_parser("sdc", help="judge one delivered SDC against the project's port slacks")
    one.add_argument("sdc")
    one.add_argument("project")
    one.add_argument("delivered")
    args = parser.parse_args()
    global LAYOUT, REVISION
    REVISION = args.revision
    LAYOUT = LAYOUTS[REVISION]

    if args.command == "sdc":
        good, text = judge_sdc(args.sdc, args.project, args.delivered)
        print(f"{'PASS' if good else 'FAIL'} {args.sdc}: {text}")
        return 0 if good else 1

    if args.command == "current":
        status = 0
        for level in args.levels:
            checked, stale = stale_inputs(level)
            for item in stale:
                print(f"FAIL: {level}: {item}; rerun the layout flow (make gds, and make eco for revision B) first")
            if stale:
                status = 1
            else:
                print(f"{level}: all {checked} stage inputs match this checkout")
        return status

    sources = {corner: f"{args.spef_root}/{args.level}/final_{corner}.spef" for corner in CORNERS}
    return manifest(args.level, args.folder, sources, args.sdc_check, args.run)


if __name__ == "__main__":
    sys.exit(main())
