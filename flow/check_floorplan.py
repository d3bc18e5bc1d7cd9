#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets.

Usage: check_floorplan.py LEVEL PLACED.def [START.def]
START.def is the netlist that enters global placement (the partition needs it). Exits 1 and names
every rule that fails. SETTINGS names another settings file than flow/LEVEL.settings.tcl,
PARTITION_LEF another partition abstract, and SPARE_CLOCKS (comma-separated clock ports) the
clocks that must each have a spare flop; SPARE_UNGATED=1 fails a spare flop behind a clock gate.
A settings file with start_utilization_window and placed_utilization_window (the compact
derivative's) gives the utilization windows in place of the 52% rule's, one with outline_rows the
die's height in whole rows, and one with spare_band_row 1 asks for spare cells in the top's band
between the partitions and the VC SRAMs.
"""

import fnmatch
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [
    os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
]
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
PARTITION = "pdc_quad"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TARGET_UTILIZATION = 0.52
STARTING_UTILIZATION = (0.51, 0.535)
MAX_CHANNEL = 30.0
MAX_LINK_DISTANCE = 100.0
SPARE = "spare_"
SPARE_SHARE = (0.005, 0.02)


def read_settings(level):
    settings = {}
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), f"{level}.settings.tcl")
    path = os.environ.get("SETTINGS", path)
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*set\s+(\w+)\s+(\{.*\}|\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef(path, masters):
    name = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "outputs": set()}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+) (\d+) ;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [item.strip() for item in match.group(3).split(";") if item.strip()]
    return found


def read_def(path):
    with open(path) as file:
        text = file.read()
    design = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    unit = design["units"]
    die = [float(value) / unit for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = float(match.group(2)) / unit, float(match.group(3)) / unit
        count = int(match.group(4))
        step = float(match.group(6)) / unit
        design["rows"].append((x, y, x + count * step))
    parts = sections(text)
    design["components"] = {}
    for item in parts.get("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, float(x) / unit, float(y) / unit, orient)
        elif re.match(r"- \S+ \S+\s*$", item):
            name, master = item.split()[1:3]
            design["components"][name] = (master, None, None, None)
    design["pins"] = {}
    for item in parts.get("PINS", []):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", item)
        net = re.search(r"\+ NET (\S+)", item).group(1)
        use = re.search(r"\+ USE (\S+)", item)
        design["pins"][name] = {
            "net": net,
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(1)) / unit, float(place.group(2)) / unit) if place else None,
            "supply": bool(use and use.group(1) in ("POWER", "GROUND")),
        }
    design["nets"] = {}
    design["wire_layers"] = set()
    for item in parts.get("NETS", []):
        name = item.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", item))
    return design


class Check:
    def __init__(self):
        self.faults = []

    def expect(self, condition, rule):
        if not condition:
            self.faults.append(rule)
        return condition


def area_of(design, masters, include):
    total = 0.0
    for master, _, _, _ in design["components"].values():
        if master in masters and include(master):
            width, height = masters[master]["size"]
            total += width * height
    return total


def box_of(design, masters, name):
    master, x, y, orient = design["components"][name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def connectivity(design, masters):
    loads, drivers = {}, {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = design["components"].get(inst, ("",))[0]
            if pin in masters.get(master, {"outputs": set()})["outputs"]:
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    pin_nets = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin_nets[(inst, pin)] = net
    return loads, drivers, pin_nets


def clock_root(design, drivers, pin_nets, net, gates=None):
    """The clock port behind a net; with a list as gates, the clock gates passed are added to it"""
    ports = {pin["net"]: name for name, pin in design["pins"].items()}
    for _ in range(64):
        if net in ports:
            return ports[net]
        if net not in drivers:
            return None
        inst, _ = drivers[net]
        master = design["components"][inst][0]
        through = {"sg13g2_slgcp": "CLK", "sg13g2_lgcp": "CLK", "sg13g2_mux2": "A0"}
        pin = next((pin for prefix, pin in through.items() if master.startswith(prefix)), "A")
        if gates is not None and "gcp" in master:
            gates.append(inst)
        net = pin_nets.get((inst, pin))
    return None


def reach(design, loads, pin_nets, net, end):
    """The next scan flop, or the scan output, behind buffers and pairs of inverters on a net"""
    waiting, seen = [(net, 0)], set()
    while waiting:
        net, inverted = waiting.pop()
        if net == end and not inverted:
            return end
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for inst, pin in loads.get(net, []):
            master = design["components"][inst][0]
            if pin == "SCD" and not inverted:
                return inst
            if pin == "A" and master.startswith("sg13g2_buf"):
                waiting.append((pin_nets.get((inst, "X")), inverted))
            elif pin == "A" and master.startswith("sg13g2_inv"):
                waiting.append((pin_nets.get((inst, "Y")), 1 - inverted))
    return None


def check_chains(check, design, masters, chains):
    loads, drivers, pin_nets = connectivity(design, masters)
    ports = {name: pin["net"] for name, pin in design["pins"].items()}
    scan_flops = {name for name, (master, *_) in design["components"].items() if master.startswith("sg13g2_sdfrbp")}
    domain = {flop: clock_root(design, drivers, pin_nets, pin_nets.get((flop, "CLK"))) for flop in scan_flops}
    stitched = set()
    for clock, numbers in chains.items():
        for number in numbers:
            net = ports.get(f"scan_in[{number}]")
            if not check.expect(net is not None, f"chain {number}: no scan_in port"):
                continue
            members, end = [], ports.get(f"scan_out[{number}]")
            while net is not None and net != end:
                found = reach(design, loads, pin_nets, net, end)
                if found is None:
                    break
                if found == end:
                    net = end
                    break
                members.append(found)
                net = pin_nets.get((found, "Q"))
            check.expect(net == end, f"chain {number}: scan_in[{number}] does not reach scan_out[{number}]")
            check.expect(len(members) > 0, f"chain {number}: no flops")
            wrong = [flop for flop in members if domain.get(flop) != clock]
            check.expect(not wrong, f"chain {number}: {len(wrong)} flops outside {clock}, such as {wrong[:1]}")
            stitched.update(members)
    missing = {flop for flop in scan_flops - stitched if not flop.startswith(SPARE)}
    check.expect(not missing, f"{len(missing)} scan flops in no chain, such as {sorted(missing)[:1]}")


def check_common(check, level, design, masters, settings):
    llx, lly, urx, ury = design["die"]
    core_rows = design["rows"]
    core_area = sum((end - x) for x, _, end in core_rows) * 3.78
    placed = area_of(design, masters, lambda master: not master.startswith(("sg13g2_fill", "sg13g2_decap")))
    print(f"{level}: die {urx - llx:.2f} x {ury - lly:.2f} um, {len(design['components'])} instances")
    if "outline_rows" in settings:
        rows = int(settings["outline_rows"])
        print(f"  outline: {(urx - llx) * (ury - lly):.0f} um2, {(ury - lly) / 3.78:.2f} rows of 3.78 um high, "
              f"{rows} in the settings")
        check.expect(abs((ury - lly) - rows * 3.78) < 0.005, f"die height {ury - lly:.2f} um is not {rows} rows of 3.78 um")
    top_layer = settings["routing_layers"].split("-")[1]
    allowed = LAYERS[: LAYERS.index(top_layer) + 1]
    signal_layers = {pin["layer"] for pin in design["pins"].values() if not pin["supply"]}
    check.expect(signal_layers <= set(allowed), f"signal pins on {sorted(signal_layers - set(allowed))}")
    check.expect(design["wire_layers"] <= set(allowed), f"signal wires on {sorted(design['wire_layers'] - set(allowed))}")
    _, drivers, pin_nets = connectivity(design, masters)
    for name, (master, *_) in design["components"].items():
        if master != SRAM:
            continue
        for pin in ("A_DLY", "B_DLY"):
            driver = drivers.get(pin_nets.get((name, pin)))
            tied = driver and design["components"][driver[0]][0].startswith("sg13g2_tiehi")
            check.expect(tied, f"{name}/{pin} is not tied high")
    return placed, core_area


def check_spares(check, design, masters):
    """Spare gates and flops: about 1% of the level's cells. A free one has its inputs tied and
    its outputs open; one that a metal fix put to use has none of its inputs tied."""
    loads, drivers, pin_nets = connectivity(design, masters)
    kinds, used_kinds, cells, used, logic = {}, {}, 0, 0, 0
    pins_of = {}
    for (inst, pin), net in pin_nets.items():
        pins_of.setdefault(inst, []).append((pin, net))
    for name, (master, *_) in design["components"].items():
        if master in (SRAM, PARTITION) or master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            continue
        if not name.startswith(SPARE):
            logic += 1
            continue
        kind = re.sub(r"^sg13g2_", "", master)
        kinds[kind] = kinds.get(kind, 0) + 1
        if master.startswith("sg13g2_tie"):
            continue
        cells += 1
        inputs = [(pin, net) for pin, net in pins_of.get(name, [])
                  if pin not in masters[master]["outputs"] and pin != "CLK"]
        outputs = [(pin, net) for pin, net in pins_of.get(name, []) if pin in masters[master]["outputs"]]
        tied = [pin for pin, net in inputs
                if drivers.get(net) and design["components"][drivers[net][0]][0].startswith("sg13g2_tie")]
        if tied and len(tied) == len(inputs):
            for pin, net in outputs:
                check.expect(not loads.get(net), f"free spare {name}/{pin} drives {len(loads.get(net, []))} loads")
        elif not tied and inputs:
            used += 1
            used_kinds[kind] = used_kinds.get(kind, 0) + 1
            for pin, net in outputs:
                check.expect(loads.get(net), f"used spare {name}/{pin} drives nothing")
        else:
            check.expect(False, f"spare {name} has {len(tied)} of {len(inputs)} inputs tied")
    # Spare flops by the clock port that their clock comes from; SPARE_CLOCKS names the clocks
    # that must each have one
    # that must each have one, and SPARE_UNGATED=1 asks that none be behind a clock gate
    by_clock = {}
    gated = []
    for name, (master, *_) in design["components"].items():
        if name.startswith(SPARE) and "dfrbp" in master:
            gates = []
            root = clock_root(design, drivers, pin_nets, pin_nets.get((name, "CLK")), gates)
            by_clock[root] = by_clock.get(root, 0) + 1
            if gates:
                gated.append(f"{name} behind {gates[0]}")
    if os.environ.get("SPARE_UNGATED") == "1":
        print(f"  spare flops behind a clock gate: {len(gated)}")
        check.expect(not gated, f"spare flops behind a clock gate: {', '.join(gated[:3])}"
                     + (f" and {len(gated) - 3} more" if len(gated) > 3 else ""))
    if os.environ.get("SPARE_CLOCKS"):
        print("  spare flops by clock: " + ", ".join(f"{clock} {count}" for clock, count in sorted(by_clock.items(), key=str)))
        for clock in os.environ["SPARE_CLOCKS"].split(","):
            check.expect(by_clock.get(clock, 0) > 0, f"no spare flop on {clock}")
    share = cells / logic if logic else 0.0
    mix = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    used_mix = ", ".join(f"{count} {kind}" for kind, count in sorted(used_kinds.items()))
    print(f"  spare cells: {cells} gates and flops, {100 * share:.2f}% of {logic} cells ({mix or 'none'})")
    print(f"  spare cells used: {used} ({used_mix or 'none'}), free: {cells - used}")
    low, high = SPARE_SHARE
    if check.expect(cells > 0, "no spare cells"):
        check.expect(low <= share <= high, f"spare cells are {100 * share:.2f}% of the cells, outside {100 * low:.1f}-{100 * high:.1f}%")
        flops = sum(count for kind, count in kinds.items() if "dfrbp" in kind)
        check.expect(flops > 0, "no spare flops")


def window(settings, name, default):
    """A utilization window of the settings (two fractions), else the default"""
    if name not in settings:
        return default
    low, high = (float(value) for value in settings[name].split())
    return low, high


def check_start(check, start, masters, settings):
    """Starting utilization: SRAMs and every standard cell of the netlist entering placement"""
    llx, lly, urx, ury = start["die"]
    unknown = sorted({master for master, *_ in start["components"].values() if master not in masters})
    check.expect(not unknown, f"starting netlist has masters without a LEF size, such as {unknown[:3]}")
    check.expect(start["components"], "starting netlist has no components")
    cells = area_of(start, masters, lambda master: not master.startswith(("sg13g2_fill", "sg13g2_decap")))
    utilization = cells / ((urx - llx) * (ury - lly))
    low, high = window(settings, "start_utilization_window", STARTING_UTILIZATION)
    print(f"  starting utilization {100 * utilization:.1f}% ({cells:.0f} um2 in {(urx - llx) * (ury - lly):.0f} um2)")
    check.expect(low <= utilization <= high,
                 f"starting utilization {100 * utilization:.1f}% outside {100 * low:.1f}-{100 * high:.1f}%")


def check_partition(check, design, masters, settings, start):
    llx, lly, urx, ury = design["die"]
    placed, _ = check_common(check, "pdc_quad", design, masters, settings)
    if check.expect(start is not None, "no starting netlist given"):
        check.expect(start["die"] == design["die"], "starting and placed outlines differ")
        check_start(check, start, masters, settings)
    check.expect(settings["routing_layers"].endswith("Metal5"), "partition routing must stop at Metal5")
    if "start_utilization_window" not in settings:
        check.expect(float(settings["utilization"]) == TARGET_UTILIZATION, f"utilization setting {settings['utilization']}")
    check.expect(abs((urx - llx) - (ury - lly)) < 3.78, "outline is not square")
    macros = area_of(design, masters, lambda master: master == SRAM)
    synthesized = placed - macros
    utilization = placed / ((urx - llx) * (ury - lly))
    print(f"  utilization as placed {100 * utilization:.1f}% ({synthesized:.0f} um2 cells, {macros:.0f} um2 SRAMs)")
    low, high = window(settings, "placed_utilization_window", (0.45, 0.65))
    check.expect(low <= utilization <= high, f"utilization {100 * utilization:.1f}% outside {100 * low:.0f}-{100 * high:.0f}%")

    rings = {name: value for name, value in design["components"].items() if value[0] == SRAM}
    check.expect(len(rings) == 2, f"{len(rings)} SRAMs, two expected")
    core_west = min(x for x, _, _ in design["rows"])
    check.expect(core_west - llx >= float(settings["core_margin"]),
                 f"core starts {core_west - llx:.2f} um from the west edge, less than the margin of {settings['core_margin']} um")
    east = 0.0
    for name, (master, x, y, orient) in rings.items():
        box = box_of(design, masters, name)
        east = max(east, box[2])
        print(f"  {name}: {orient} at ({x:.2f}, {y:.2f})")
        check.expect(abs(box[0] - core_west) < 0.01, f"{name} is not flush with the core's west edge")
        if "u_ring0" in name:
            check.expect(orient == "N", f"{name} must be R0 (pins south), is {orient}")
            check.expect(box[3] > ury - 10, f"{name} is not in the north-west corner")
        elif "u_ring1" in name:
            check.expect(orient == "FS", f"{name} must be MX (pins north), is {orient}")
            check.expect(box[1] < lly + 10, f"{name} is not in the south-west corner")
        else:
            check.fault(f"unexpected SRAM {name}")
        check_keepout(check, design, masters, name, float(settings["macro_halo_x"]), float(settings["macro_halo_y"]))

    north = re.compile(r"^(pkt_|cfg_|evt_|scan_|test_mode|core_clk|rst_n)")
    south = re.compile(r"^(adc_)")
    for name, pin in design["pins"].items():
        if pin["supply"] or pin["at"] is None:
            continue
        x, y = pin["at"]
        if north.match(name):
            check.expect(y > ury - 1 and x >= east, f"pin {name} not on the east part of the north edge")
        elif south.match(name):
            check.expect(y < lly + 1 and x >= east, f"pin {name} not on the east part of the south edge")
        else:
            check.expect(False, f"pin {name} has no side")
    check_chains(check, design, masters, {"core_clk": [0, 1, 2], "adc_clk": [3]})
    check_spares(check, design, masters)


def check_keepout(check, design, masters, name, halo_x, halo_y):
    x0, y0, x1, y1 = box_of(design, masters, name)
    x0, y0, x1, y1 = x0 - halo_x + 0.01, y0 - halo_y + 0.01, x1 + halo_x - 0.01, y1 + halo_y - 0.01
    intruders = 0
    for other, (master, x, y, orient) in design["components"].items():
        if master in (SRAM, PARTITION) or master not in masters:
            continue
        width, height = masters[master]["size"]
        if x < x1 and x + width > x0 and y < y1 and y + height > y0:
            intruders += 1
    check.expect(intruders == 0, f"{intruders} cells inside the keep-out of {name}")


def check_top(check, design, masters, settings):
    llx, lly, urx, ury = design["die"]
    check_common(check, "pdc_top", design, masters, settings)
    partitions = sorted((int(re.search(r"(\d+)", name).group(1)), name) for name, value in design["components"].items() if value[0] == PARTITION)
    buffers = {int(re.search(r"(\d+)", name).group(1)): name for name, value in design["components"].items() if value[0] == SRAM}
    check.expect(len(partitions) == 4, f"{len(partitions)} partitions, four expected")
    previous = None
    spans = {}
    for index, name in partitions:
        master, x, y, orient = design["components"][name]
        box = box_of(design, masters, name)
        spans[index] = (box[0], box[2])
        print(f"  {name}: {orient} at ({x:.2f}, {y:.2f})")
        check.expect(orient == "N", f"{name} must be R0, is {orient}")
        strip = float(settings["south_strip"])
        check.expect(abs(y - lly - strip) < 1.0, f"{name} is not {strip} um above the south edge")
        if previous:
            check.expect(0 <= box[0] - previous[2] <= MAX_CHANNEL, f"channel before {name} is {box[0] - previous[2]:.1f} um")
        previous = box
        buffer = buffers.get(index)
        if check.expect(buffer is not None, f"no VC buffer for {name}"):
            bx0, by0, bx1, by1 = box_of(design, masters, buffer)
            border = design["components"][buffer][3]
            print(f"  {buffer}: {border} at ({bx0:.2f}, {by0:.2f})")
            check.expect(border == "N", f"{buffer} must be R0 (pins south), is {border}")
            check.expect(bx0 >= box[0] and bx1 <= box[2] and by0 >= box[3], f"{buffer} is not above {name}")
            check_keepout(check, design, masters, buffer, float(settings["sram_halo"]), float(settings["sram_halo"]))
    check.expect(settings["routing_layers"].endswith("TopMetal1"), "top routing must stop at TopMetal1")
    patterns = settings["link_port_cells"].split()
    link = [(name, x) for name, (master, x, y, orient) in design["components"].items()
            if any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in patterns) and x is not None]
    if check.expect(link, f"no placed cell matches {settings['link_port_cells']}"):
        farthest = max(urx - x for _, x in link)
        print(f"  link port registers: {len(link)}, the farthest {farthest:.1f} um from the east edge")
        check.expect(farthest <= MAX_LINK_DISTANCE, f"a link port register lies {farthest:.1f} um from the east edge, "
                                                    f"more than {MAX_LINK_DISTANCE:g} um")
    for name, pin in design["pins"].items():
        if pin["supply"] or pin["at"] is None:
            continue
        x, y = pin["at"]
        quad = re.match(r"^adc_?clk(\d)$|^adc(\d)_", name)
        if name.startswith("link_"):
            check.expect(x > urx - 1, f"pin {name} not on the east edge")
        elif quad:
            index = int(quad.group(1) or quad.group(2))
            start, end = spans.get(index, (0, 0))
            check.expect(y < lly + 1 and start <= x <= end, f"pin {name} not on the south edge under its partition")
        else:
            check.expect(y > ury - 1, f"pin {name} not on the north edge")
    check_chains(check, design, masters, {"core_clk": [16, 17, 18], "pclk": [19]})
    check_spares(check, design, masters)
    if settings.get("spare_band_row") == "1":
        band_bottom = max(box_of(design, masters, name)[3] for _, name in partitions)
        band_top = min(box_of(design, masters, name)[1] for name in buffers.values())
        in_band = [name for name, (master, x, y, orient) in design["components"].items()
                   if name.startswith(SPARE) and not master.startswith("sg13g2_tie") and y is not None
                   and band_bottom <= y < band_top]
        flops = [name for name in in_band if "dfrbp" in design["components"][name][0]]
        print(f"  spare cells in the band ({band_bottom:.2f}-{band_top:.2f} um): {len(in_band)}, {len(flops)} of them flops")
        check.expect(in_band, "no spare cells in the band")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    level, def_path = sys.argv[1:3]
    masters = {}
    partition_lef = os.environ.get("PARTITION_LEF", os.path.join("build", "pdc_quad", "views", "pdc_quad.lef"))
    for lef in LEFS + [partition_lef]:
        if os.path.exists(lef):
            read_lef(lef, masters)
    design = read_def(def_path)
    start = read_def(sys.argv[3]) if len(sys.argv) == 4 else None
    settings = read_settings(level)
    check = Check()
    check.fault = lambda rule: check.faults.append(rule)
    if os.environ.get("SPARES_ONLY"):
        # A routed top, whose scan paths run through hold and balance buffers that this trace
        # does not follow: only the spare cells are counted, and the scan shift simulation
        # checks the chains.
        print(f"{level}: spare cells only")
        check_spares(check, design, masters)
    elif level == "pdc_quad":
        check_partition(check, design, masters, settings, start)
    else:
        check_top(check, design, masters, settings)
    for fault in check.faults:
        print(f"FAIL: {fault}")
    print(f"{level}: {'passed' if not check.faults else f'{len(check.faults)} rules failed'}")
    sys.exit(1 if check.faults else 0)


if __name__ == "__main__":
    main()
