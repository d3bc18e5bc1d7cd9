#!/usr/bin/env python3
"""Scan chains of a layout netlist, for the shift simulation, and the verdict on that simulation.

Usage:
    scan_chains.py trace LEVEL NETLIST OUT [--partition MODULE=NETLIST] [--lib FILE ...]
    scan_chains.py judge OUT [--expect-failure]

trace follows every chain backwards from scan_out[c]: through buffers, inverters and lockup
latches to a scan flop's Q, from its SCD (the data it takes while SCE = scan_en = 1) to the next
flop, and so on to scan_in[c]. A partition instance on the way (``--partition``) adds the length
of its own chain, traced in its own netlist. It writes OUT/chains.json and the plusargs of the
simulation, OUT/chains.f. A chain that can't be traced whole is written with what was found and
its fault, and judged a fail; a missing or unreadable netlist ends the run at once (exit 2).

judge reads OUT/chains.json, the simulation's log OUT/sim.log and its exit code OUT/sim.rc,
prints one line per chain (level, chain, length, result), one per module for the scan flops on
no chain, and the count of passes and fails. It exits 1 on any fail, and on a missing, cut or
unreadable log. With --expect-failure it exits 0 only if the simulation itself found at least
one chain that does not shift (the check of a deliberately broken netlist).
"""

import json
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);", re.M)
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
SPARE = "spare_"
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
LATCH = re.compile(r"^sg13g2_dl[hl]")
TIE = re.compile(r"^sg13g2_tie")
CONSTANT_NET = re.compile(r"^\d*'[bBhHdDoO]")
CLOCK_THROUGH = {"sg13g2_slgcp": "CLK", "sg13g2_lgcp": "CLK", "sg13g2_mux2": "A0"}


class NetlistError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise NetlistError(f"missing file {path}")
    with open(path, errors="replace") as file:
        return COMMENT.sub(" ", file.read())


def read_library(paths):
    """Port directions and ranges of the cell and macro models: {module: {port: (dir, msb, lsb)}}"""
    library = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            ports = library.setdefault(match.group(1), {})
            body = match.group(2)
            for declaration in DECLARATION.finditer(body):
                direction, msb, lsb, names = declaration.groups()
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    if name not in ("wire", "reg", "logic"):
                        ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
            # ANSI headers, as in the project's own models
            for direction, msb, lsb, name in re.findall(
                    r"\b(input|output|inout)\s+(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)", body.split(";")[0]):
                ports.setdefault(name, (direction, int(msb) if msb else None, int(lsb) if lsb else None))
    return library


class Module:
    """One flat structural module: ports, declared ranges, instances and their connections"""

    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb)
        self.ranges = {}       # net name -> (msb, lsb) for every declared bus
        self.instances = {}    # name -> (master, {pin: [bits, most significant first]})
        self.assigns = []      # (lhs bits, rhs bits)


def parse_netlist(path):
    tokens = TOKEN.findall(read_text(path))
    modules = {}
    at = 0

    def expect(token):
        nonlocal at
        if tokens[at] != token:
            raise NetlistError(f"{path}: expected '{token}' near '{' '.join(tokens[max(0, at - 5):at + 5])}'")
        at += 1

    def bits(module):
        """An expression in a connection: a net, a bit or part select, a constant or a concatenation"""
        nonlocal at
        token = tokens[at]
        if token == "{":
            at += 1
            found = []
            while tokens[at] != "}":
                found += bits(module)
                if tokens[at] == ",":
                    at += 1
            at += 1
            return found
        if token == ")":
            return []
        at += 1
        constant = re.match(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", token)
        if constant:
            width = int(constant.group(1) or 32)
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[constant.group(2).lower()]
            digits = constant.group(3).replace("_", "").lower()
            if any(ch in "xz?" for ch in digits):
                return [f"1'b{digits[-1] if digits[-1] != '?' else 'z'}"] * width
            value = int(digits, base)
            return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]
        if tokens[at] == "[":
            at += 1
            msb = int(tokens[at])
            at += 1
            if tokens[at] == ":":
                lsb = int(tokens[at + 1])
                at += 2
            else:
                lsb = msb
            expect("]")
            step = -1 if msb >= lsb else 1
            return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
        if token in module.ranges:
            msb, lsb = module.ranges[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
        return [token]

    while at < len(tokens):
        if tokens[at] != "module":
            at += 1
            continue
        module = Module(tokens[at + 1])
        modules[module.name] = module
        at += 2
        while tokens[at] != ";":
            at += 1
        at += 1
        while tokens[at] != "endmodule":
            word = tokens[at]
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                at += 1
                msb = lsb = None
                if tokens[at] == "[":
                    msb, lsb = int(tokens[at + 1]), int(tokens[at + 3])
                    at += 5
                while tokens[at] != ";":
                    if tokens[at] != ",":
                        name = tokens[at]
                        if msb is not None:
                            module.ranges[name] = (msb, lsb)
                        if word in ("input", "output", "inout"):
                            module.ports[name] = (word, msb, lsb)
                    at += 1
                at += 1
            elif word == "assign":
                at += 1
                lhs = bits(module)
                expect("=")
                rhs = bits(module)
                expect(";")
                module.assigns.append((lhs, rhs))
            else:
                master = word
                at += 1
                if tokens[at] == "#":
                    depth = 0
                    while True:
                        at += 1
                        depth += tokens[at] == "("
                        depth -= tokens[at] == ")"
                        if depth == 0:
                            break
                    at += 1
                name = tokens[at]
                at += 1
                expect("(")
                pins = {}
                while tokens[at] != ")":
                    if tokens[at] == ",":
                        at += 1
                        continue
                    expect(".")
                    pin = tokens[at]
                    at += 1
                    expect("(")
                    pins[pin] = bits(module)
                    expect(")")
                expect(")")
                expect(";")
                module.instances[name] = (master, pins)
        at += 1
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


class Design:
    """Drivers of every net bit of one module, with the directions of its cells' pins"""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.driver = {}
        self.pin_net = {}
        for name, (direction, msb, lsb) in module.ports.items():
            if direction == "input":
                for bit in self.port_bits(name):
                    self.driver[bit] = ("port", bit)
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self.driver[left] = ("assign", right)
        for name, (master, pins) in module.instances.items():
            ports = library.get(master)
            if ports is None:
                raise NetlistError(f"{module.name}: no model of {master} (instance {name})")
            for pin, connected in pins.items():
                if pin not in ports:
                    raise NetlistError(f"{module.name}: {master} has no pin {pin} (instance {name})")
                direction, msb, lsb = ports[pin]
                names = [pin] if msb is None else [f"{pin}[{i}]" for i in range(msb, lsb - 1 if msb >= lsb else lsb + 1, -1 if msb >= lsb else 1)]
                if connected and len(connected) != len(names):
                    raise NetlistError(f"{module.name}: {name}.{pin} has {len(connected)} bits, {master} {len(names)}")
                for pin_bit, net in zip(names, connected):
                    self.pin_net[(name, pin_bit)] = net
                    if direction == "output":
                        self.driver[net] = (name, pin_bit)

    def port_bits(self, name):
        direction, msb, lsb = self.module.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def master(self, instance):
        return self.module.instances[instance][0]

    def behind(self, net, through=None):
        """What drives a net behind buffers and inverters (and the pins of `through`, by master
        prefix): ("port", name), ("cell", instance), or ("none", why); and whether it inverts"""
        inverted = 0
        for _ in range(10000):
            if CONSTANT_NET.match(net):
                return ("none", f"constant {net}"), inverted
            driver = self.driver.get(net)
            if driver is None:
                return ("none", f"undriven net {net}"), inverted
            instance, pin = driver
            if instance == "port":
                return ("port", pin), inverted
            if instance == "assign":
                net = pin
                continue
            master = self.master(instance)
            onward = next((pin for prefix, pin in (through or {}).items() if master.startswith(prefix)), None)
            if BUFFER.match(master):
                net = self.pin_net.get((instance, "A"), "1'bz")
            elif INVERTER.match(master):
                net = self.pin_net.get((instance, "A"), "1'bz")
                inverted ^= 1
            elif onward and (instance, onward) in self.pin_net:
                net = self.pin_net[(instance, onward)]
            else:
                return ("cell", instance), inverted
        return ("none", "a loop of buffers"), inverted

    def source(self, net):
        """The port or cell behind buffers and inverters, in words, and whether the way inverts"""
        (kind, name), inverted = self.behind(net)
        if kind == "cell":
            return f"{self.master(name)} {name}", inverted
        return name, inverted

    def clock_root(self, instance):
        """The clock port of a flop, through clock gates and the functional input of clock muxes"""
        (kind, name), _ = self.behind(self.pin_net.get((instance, "CLK"), "1'bz"), CLOCK_THROUGH)
        return name if kind == "port" else None

    def first_stage(self, instance):
        """Whether a flop is the first stage of a synchronizer: its D comes from a flop of another
        clock, or, in a reset synchronizer, from a tie cell while its reset comes from a port"""
        (kind, name), _ = self.behind(self.pin_net.get((instance, "D"), "1'bz"))
        if kind != "cell":
            return False
        if SCAN_FLOP.match(self.master(name)):
            return self.clock_root(name) != self.clock_root(instance)
        (reset_kind, _), _ = self.behind(self.pin_net.get((instance, "RESET_B"), "1'bz"))
        return bool(TIE.match(self.master(name))) and reset_kind == "port"


def trace(design, chain, partitions):
    """Follow chain `chain` backwards from scan_out[chain] to scan_in[chain]"""
    result = {"chain": chain, "length": 0, "invert": 0, "flops": [], "partitions": [], "lockups": 0,
              "fault": None, "notes": []}
    net = f"scan_out[{chain}]"
    seen = set()
    while True:
        if net in seen:
            result["fault"] = f"a loop at net {net}"
            break
        seen.add(net)
        if CONSTANT_NET.match(net):
            result["fault"] = f"the chain starts at a constant ({net}) after {result['length']} flops from scan_out"
            break
        driver = design.driver.get(net)
        if driver is None:
            result["fault"] = f"undriven net {net}"
            break
        instance, pin = driver
        if instance == "port":
            if pin != f"scan_in[{chain}]":
                result["fault"] = f"the chain starts at port {pin}, not scan_in[{chain}]"
            break
        if instance == "assign":
            net = pin
            continue
        master = design.master(instance)
        if BUFFER.match(master):
            net = design.pin_net.get((instance, "A"), "1'bz")
        elif INVERTER.match(master):
            net = design.pin_net.get((instance, "A"), "1'bz")
            result["invert"] ^= 1
        elif LATCH.match(master):
            result["lockups"] += 1
            net = design.pin_net.get((instance, "D"), "1'bz")
        elif SCAN_FLOP.match(master) and pin in ("Q", "Q_N"):
            if not result["flops"] and not result["partitions"] and design.first_stage(instance):
                result["notes"].append(f"the chain ends on {instance}, the first stage of a synchronizer")
            result["length"] += 1
            result["flops"].append(instance)
            if pin == "Q_N":
                result["invert"] ^= 1
            enable, inverted = design.source(design.pin_net.get((instance, "SCE"), "1'bz"))
            if (enable, inverted) != ("scan_en", 0):
                result["fault"] = f"SCE of {instance} comes from {enable}{' inverted' if inverted else ''}, not scan_en"
                break
            net = design.pin_net.get((instance, "SCD"), "1'bz")
        elif master in partitions and re.match(r"scan_out\[\d+\]$", pin):
            inner = int(pin[9:-1])
            part = partitions[master][inner]
            result["partitions"].append(f"{instance}:{inner}")
            result["length"] += part["length"]
            result["invert"] ^= part["invert"]
            result["lockups"] += part["lockups"]
            if not result["flops"] and not result["partitions"][1:]:
                result["notes"] += [f"{instance}: {note}" for note in part["notes"]]
            if part["fault"]:
                result["fault"] = f"{instance} chain {inner}: {part['fault']}"
                break
            enable, inverted = design.source(design.pin_net.get((instance, "scan_en"), "1'bz"))
            if (enable, inverted) != ("scan_en", 0):
                result["fault"] = f"scan_en of {instance} comes from {enable}, not scan_en"
                break
            net = design.pin_net.get((instance, f"scan_in[{inner}]"), "1'bz")
        elif TIE.match(master):
            result["fault"] = f"the chain starts at tie cell {instance} after {result['length']} flops from scan_out"
            break
        else:
            result["fault"] = f"the way back from scan_out meets {master} {instance}.{pin}, which is no scan path cell"
            break
    result["flops"].reverse()
    return result


def trace_module(design, partitions):
    if "scan_out" not in design.module.ports or "scan_in" not in design.module.ports:
        raise NetlistError(f"{design.module.name}: no scan_in or scan_out port")
    count = len(design.port_bits("scan_out"))
    if len(design.port_bits("scan_in")) != count:
        raise NetlistError(f"{design.module.name}: scan_in and scan_out differ in width")
    chains = [trace(design, chain, partitions) for chain in range(count)]
    # A free spare flop, whose data input is still on its point's tie net, is on no chain. One that
    # a fix in metal has put to use joins a chain like any other register.
    every = {name for name, (master, _) in design.module.instances.items() if SCAN_FLOP.match(master)}
    spares = set()
    for name in every:
        if name.startswith(SPARE):
            data = design.module.instances[name][1].get("D", [""])
            if any(re.match(r"^\\?spare_\d+_\d+_low\d$", str(bit).strip()) for bit in data):
                spares.add(name)
    used = {name for name in every if name.startswith(SPARE)} - spares
    flops = every - spares
    on_chains = {flop for chain in chains for flop in chain["flops"]}
    missing = sorted(flops - on_chains)
    coverage = {"module": design.module.name, "flops": len(flops), "on_chains": len(flops & on_chains),
                "missing_example": missing[:3], "spares": len(spares), "spares_used": len(used),
                "spares_on_chains": len(spares & on_chains)}
    return chains, coverage


def command_trace(arguments):
    level, netlist, out = arguments[:3]
    options = arguments[3:]
    libs, partition_specs = [], []
    while options:
        option = options.pop(0)
        if option == "--lib":
            while options and not options[0].startswith("--"):
                libs += options.pop(0).split()
        elif option == "--partition":
            spec = options.pop(0)
            if spec:
                partition_specs.append(spec)
        else:
            raise NetlistError(f"unknown option {option}")
    if not libs:
        raise NetlistError("no cell models (--lib)")
    library = read_library(libs)
    partitions, coverages, sources = {}, [], {level: netlist}
    for spec in partition_specs:
        name, path = spec.split("=", 1)
        modules = parse_netlist(path)
        if name not in modules:
            raise NetlistError(f"{path}: no module {name}")
        library[name] = modules[name].ports
        chains, coverage = trace_module(Design(modules[name], library), {})
        partitions[name] = chains
        coverages.append(coverage)
        sources[name] = path
    modules = parse_netlist(netlist)
    if level not in modules:
        raise NetlistError(f"{netlist}: no module {level}")
    for name, module in modules.items():
        library.setdefault(name, module.ports)
    chains, coverage = trace_module(Design(modules[level], library), partitions)
    coverages.insert(0, coverage)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "chains.json"), "w") as file:
        json.dump({"level": level, "netlists": sources, "chains": chains, "coverage": coverages}, file, indent=1)
    with open(os.path.join(out, "chains.f"), "w") as file:
        for chain in chains:
            file.write(f"+length{chain['chain']}={chain['length']} +invert{chain['chain']}={chain['invert']}\n")
    for chain in chains:
        where = f" through {', '.join(chain['partitions'])}" if chain["partitions"] else ""
        print(f"traced {level} chain {chain['chain']}: {chain['length']} flops{where}"
              f"{', inverting' if chain['invert'] else ''}{', ' + str(chain['lockups']) + ' lockup latches' if chain['lockups'] else ''}"
              f"{'; FAULT: ' + chain['fault'] if chain['fault'] else ''}"
              + "".join(f"; note: {note}" for note in chain["notes"]))
    return 0


RESULT = re.compile(r"SCAN_RESULT chain=(\d+) length=(-?\d+) measured=(-?\d+) checked=(\d+) mismatches=(\d+) "
                    r"unknown=(\d+) first_bad=(-?\d+) initial_unknown=(\d+) result=(PASS|FAIL)")


def command_judge(arguments):
    out = arguments[0]
    expect_failure = "--expect-failure" in arguments[1:]
    with open(os.path.join(out, "chains.json")) as file:
        traced = json.load(file)
    level = traced["level"]
    log_path, rc_path = os.path.join(out, "sim.log"), os.path.join(out, "sim.rc")
    log = open(log_path, errors="replace").read() if os.path.isfile(log_path) else ""
    rc = open(rc_path).read().strip() if os.path.isfile(rc_path) else "missing"
    results = {int(match.group(1)): match for match in RESULT.finditer(log)}
    ended = re.search(rf"SCAN_END chains={len(traced['chains'])} ", log) is not None
    problems = []
    if not log:
        problems.append(f"no simulation log {log_path}")
    elif not ended:
        problems.append("the simulation did not reach its end (crash, time-out or compile error); last lines:\n    "
                        + "\n    ".join(log.strip().splitlines()[-8:]))
    if rc not in ("0", "1"):
        problems.append(f"simulation exit code {rc}")
    passed = failed = 0
    simulation_failures = []
    for chain in traced["chains"]:
        number, length = chain["chain"], chain["length"]
        reasons = []
        if chain["fault"]:
            reasons.append(f"trace: {chain['fault']}")
        if length <= 0:
            reasons.append("length 0")
        match = results.get(number)
        if match is None:
            reasons.append("no simulation result")
            detail = ""
        else:
            _, sim_length, measured, checked, mismatches, unknown, first_bad, initial_unknown, verdict = match.groups()
            detail = (f"marker after {measured} cycles, {checked} bits checked, {mismatches} wrong, {unknown} X"
                      + (f", first bad at cycle {first_bad}" if int(first_bad) >= 0 else "")
                      + f", scan_out X for the first {initial_unknown} cycles (no reset)")
            if int(sim_length) != length:
                reasons.append(f"simulated length {sim_length} is not the traced {length}")
            if verdict != "PASS":
                reasons.append("simulation: the chain does not shift its pattern through")
                simulation_failures.append(number)
            elif int(checked) == 0:
                reasons.append("simulation: no bit checked")
        through = f", through {', '.join(chain['partitions'])}" if chain["partitions"] else ""
        ok = not reasons and not problems
        passed += ok
        failed += not ok
        print(f"{level:<8} chain {number:>2} length {length:>5}  {'PASS' if ok else 'FAIL'}  ({detail}{through})"
              + "".join(f"\n    {reason}" for reason in reasons)
              + "".join(f"\n    note: {note}" for note in chain.get("notes", [])))
    for coverage in traced["coverage"]:
        ok = coverage["flops"] > 0 and coverage["on_chains"] == coverage["flops"] and not coverage["spares_on_chains"]
        passed += ok
        failed += not ok
        print(f"{level:<8} scan flops of {coverage['module']} on its chains: {coverage['on_chains']} of "
              f"{coverage['flops']}, spare flops used: {coverage.get('spares_used', 0)}, free and left off: "
              f"{coverage['spares']}  {'PASS' if ok else 'FAIL'}"
              + (f" (not on a chain: {', '.join(coverage['missing_example'])} ...)" if coverage["missing_example"] else "")
              + (f" ({coverage['spares_on_chains']} spare flops on a chain)" if coverage["spares_on_chains"] else ""))
    for problem in problems:
        print(f"{level:<8} FAIL: {problem}")
    failed += len(problems)
    print(f"scan shift {level}: {passed} passed, {failed} failed")
    if expect_failure:
        if simulation_failures and not problems:
            print(f"expected failure seen: the simulation finds chain(s) {', '.join(map(str, simulation_failures))} broken")
            return 0
        print("expected failure NOT seen: the simulation found no broken chain")
        return 1
    return 1 if failed else 0


def main(argv):
    if len(argv) < 2 or argv[1] not in ("trace", "judge"):
        print(__doc__, file=sys.stderr)
        return 2
    try:
        if argv[1] == "trace":
            return command_trace(argv[2:])
        return command_judge(argv[2:])
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan_chains.py {argv[1]}: FAIL: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
