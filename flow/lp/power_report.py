#!/usr/bin/env python3
"""Power of one level before and after the clock enables, from sign-off's power runs.

    power_report.py LEVEL BEFORE_RUN AFTER_RUN BEFORE_NETLIST AFTER_NETLIST

BEFORE_RUN and AFTER_RUN are sign-off run folders (their report.json and power/instances.tsv);
the netlists are the final Verilog of each layout. It prints sign-off's totals by component, the
flops behind a clock gate and behind none, and the power by unit. A flop is behind a gate when
its clock pin, traced back through buffers and inverters, reaches a clock gate's output; a
clock tree cell is one that drives a clock pin through such a trace. Units are the first level of
hierarchy (a coder lane, the arbiter, a VC buffer); cells that the layout added (clock tree,
repair, spares) count under their own groups. A missing file or an unparsed netlist line stops it.
"""
import json
import re
import sys
from collections import defaultdict

FLOP = re.compile(r'^sg13g2_s?dfr')
GATE = 'sg13g2_slgcp_1'
PASS_THROUGH = re.compile(r'^sg13g2_(buf|inv|dlygate)')


def read_netlist(path):
    """instance -> (cell, {pin: net}), and net -> driving (instance, pin) for outputs"""
    text = open(path).read()
    instances = {}
    for match in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.M | re.S):
        cell, name, body = match.groups()
        pins = dict(re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', body))
        instances[name.lstrip('\\')] = (cell, {pin: net.strip().lstrip('\\').strip() for pin, net in pins.items()})
    if not instances:
        sys.exit(f'{path}: no instance read')
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ('X', 'Y', 'Q', 'GCLK', 'Q_N'):
                drivers[net] = (name, cell)
    return instances, drivers


def classify(instances, drivers):
    """flop -> gated?, clock tree cell -> root clock, and per root the deepest buffer count

    The trace runs from each flop's and SRAM's clock pin back through buffers, inverters, clock
    gates (their CLK pin) and clock multiplexers (their functional input A0) to a port."""
    gated = {}
    tree = {}
    depth = defaultdict(int)
    for name, (cell, pins) in instances.items():
        if FLOP.match(cell):
            clock_pins = ['CLK']
        elif cell.startswith('RM_'):
            clock_pins = ['A_CLK', 'B_CLK']
        else:
            continue
        for clock_pin in clock_pins:
            net = pins.get(clock_pin)
            path = []
            levels = 0
            for _ in range(128):
                driver = drivers.get(net)
                if driver is None:
                    break
                source, source_cell = driver
                path.append(source)
                if source_cell == GATE:
                    net = instances[source][1].get('CLK')
                elif source_cell.startswith('sg13g2_mux2'):
                    net = instances[source][1].get('A0')
                elif PASS_THROUGH.match(source_cell):
                    levels += 1
                    net = instances[source][1].get('A')
                else:
                    path.pop()
                    break
            root = net
            # The cells nearest the register come first: those before the first gate stand
            # behind it, the rest above every gate.
            first_gate = next((i for i, c in enumerate(path) if instances[c][0] == GATE), len(path))
            for index, cell_name in enumerate(path):
                below = index < first_gate < len(path)
                tree[cell_name] = (root, below and tree.get(cell_name, (root, True))[1])
            depth[root] = max(depth[root], levels)
            if FLOP.match(cell):
                # Behind a gate: the first cell past the buffers next to the flop is a clock gate
                first = next((instances[c][0] for c in path if not PASS_THROUGH.match(instances[c][0])), None)
                gated[name] = first == GATE
    return gated, tree, depth


def unit_of(name):
    parts = name.split('.')
    if parts[0].startswith('g_') and len(parts) > 1:
        return re.sub(r'\[\d+\]', '', parts[0]) + '.' + parts[1]
    if len(parts) > 1:
        return re.sub(r'\d+$', '', parts[0])
    return None


def read_power(folder):
    report = json.load(open(f'{folder}/report.json'))
    rows = {}
    with open(f'{folder}/power/instances.tsv') as table:
        header = table.readline().split('\t')
        if header[0] != 'instance':
            sys.exit(f'{folder}/power/instances.tsv: no header')
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip('\n').split('\t')
            rows[name] = (cell, float(total) * 1e3)
    return report['figures'], rows


def summarize(figures, rows, gated, tree):
    units = defaultdict(float)
    flops = {'gated': [0, 0.0], 'free': [0, 0.0]}
    clocks = defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0])
    for name, (cell, mw) in rows.items():
        if name in gated:
            key = 'gated' if gated[name] else 'free'
            flops[key][0] += 1
            flops[key][1] += mw
        if name in tree:
            group = 'clock tree cells'
            root, below = tree[name]
            entry = clocks[root]
            if cell == GATE:
                entry[1] += 1
                entry[5] += mw
            elif below:
                entry[2] += 1
                entry[4] += mw
            else:
                entry[0] += 1
                entry[3] += mw
        elif name.startswith('spare_'):
            group = 'spare cells'
        elif cell.startswith('RM_'):
            group = 'SRAMs'
        elif cell.startswith('sg13g2_fill') or cell.startswith('sg13g2_antenna'):
            continue
        else:
            group = unit_of(name) or 'cells without a unit name (logic, repair, scan)'
        units[group] += mw
    return units, flops, clocks


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    level, before_run, after_run, before_netlist, after_netlist = sys.argv[1:]
    sides = []
    for run, netlist in ((before_run, before_netlist), (after_run, after_netlist)):
        figures, rows = read_power(run)
        instances, drivers = read_netlist(netlist)
        gated, tree, depth = classify(instances, drivers)
        missing = [name for name in gated if name not in rows]
        if missing:
            sys.exit(f'{run}: {len(missing)} flops of {netlist} have no power row, such as {missing[0]}')
        sides.append((figures, summarize(figures, rows, gated, tree), depth))
    (fb, (ub, flb, cb), db), (fa, (ua, fla, ca), da) = sides
    print(f'{level}: power over the whole workload run, typical corner (mW), before -> after')
    # Sign-off counts a hardened partition among the macros with its own run's power; the SRAMs
    # are the macros of the kit's SRAM cell.
    for figures, (units, _, _) in ((fb, sides[0][1]), (fa, sides[1][1])):
        figures['sram_power_mw'] = units.get('SRAMs', 0.0)
        figures['partition_power_mw'] = figures['macro_power_mw'] - figures['sram_power_mw']
        figures['own_power_mw'] = figures['power_mw'] - figures['partition_power_mw']
    lines = [('power_mw', 'total'), ('clock_power_mw', 'clock network'),
             ('sequential_power_mw', 'flops'), ('combinational_power_mw', 'logic'),
             ('sram_power_mw', 'SRAMs')]
    if fb['partition_power_mw'] > 1e-6 or fa['partition_power_mw'] > 1e-6:
        lines += [('partition_power_mw', 'partitions'), ('own_power_mw', 'own part')]
    for key, label in lines:
        print(f'  {label:<16} {fb[key]:8.3f} -> {fa[key]:8.3f}  ({100 * (fa[key] - fb[key]) / fb[key]:+.1f}%)')
    print('  flops behind a clock gate / behind none (count, mW):')
    for key, label in (('gated', 'behind a gate'), ('free', 'behind none')):
        print(f'  {label:<16} {flb[key][0]:5d} {flb[key][1]:7.3f} -> {fla[key][0]:5d} {fla[key][1]:7.3f}')
    print('  clock trees by root port: buffers and inverters above every gate (always clocked) and')
    print('  behind a gate, clock gates, deepest buffer levels to a register or SRAM clock pin, and the')
    print('  power of each group (mW):')
    for root in sorted(set(cb) | set(ca)):
        b, a = cb.get(root, [0] * 3 + [0.0] * 3), ca.get(root, [0] * 3 + [0.0] * 3)
        print(f'  {root}: levels {db.get(root, 0)} -> {da.get(root, 0)}')
        for label, count, power in (('above the gates', 0, 3), ('behind a gate', 2, 4), ('clock gates', 1, 5)):
            print(f'    {label:<16} {b[count]:5d} {b[power]:7.3f} -> {a[count]:5d} {a[power]:7.3f}')
    print('  by unit (all its cells, mW):')
    for unit in sorted(set(ub) | set(ua), key=lambda u: -ub.get(u, 0.0)):
        print(f'  {unit:<36} {ub.get(unit, 0.0):7.3f} -> {ua.get(unit, 0.0):7.3f}')


if __name__ == '__main__':
    main()
