#!/usr/bin/env python3
"""Area of one level before (lp) and after (the compact derivative), from the layouts' DEFs.

    area_report.py LEVEL LP_BUILD COMPACT_BUILD LP_PARTITION.lef COMPACT_PARTITION.lef

Each build folder holds the level's 4_power_grid.def (the netlist that enters global placement)
and final.def. For each it prints the die, the core (the box of the rows), the starting
utilization (SRAMs, partitions and every standard cell entering placement, over the die, as the
floorplan check counts it), the final utilization (the same over the final cells, fillers and
decaps aside), and the final standard-cell area by kind: logic, flops, clock gates, clock tree
(the tree builder's buffers and the scan and pclk balance buffers), hold buffers, repair buffers
(placement and routing repair, port buffers), reset release trees, spares, antenna diodes and tie
cells; fillers are given aside. Kinds go by the instance name that each stage gives its cells and
by the master for flops, gates and ties. Exits 1 on a missing file or an unknown master.
"""
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'ihp-sg13g2')
KIT = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
LEFS = [os.path.join(PLATFORM, 'lef', 'sg13g2_stdcell.lef'),
        os.path.join(KIT, 'sg13g2_sram', 'lef', 'RM_IHPSG13_2P_512x32_c2_bm_bist.lef')]
KINDS = ['logic', 'flops', 'clock gates', 'clock tree', 'hold buffers', 'repair buffers', 'reset trees',
         'spares', 'antenna diodes', 'tie cells']


def sizes(paths):
    found = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                name = words[1]
            elif name and len(words) >= 4 and words[0] == 'SIZE':
                found[name] = float(words[1]) * float(words[3])
    return found


def read_def(path):
    text = open(path).read()
    units = float(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M).group(1))
    die = [int(v) / units for v in re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', text, re.M).groups()]
    rows = [(int(x) / units, int(y) / units, int(n), float(step) / units)
            for x, y, n, step in re.findall(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0', text, re.M)]
    section = re.search(r'^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS', text, re.M | re.S)
    if not section or not rows:
        sys.exit(f'{path}: no COMPONENTS or no ROW')
    components = re.findall(r'^\s*- (\S+) (\S+)', section.group(1), re.M)
    return die, rows, components


def kind_of(name, master):
    name = name.replace('\\', '')
    if re.match(r'sg13g2_s?dfrbp|sg13g2_dllrq', master):
        return 'spares' if name.startswith('spare_') else 'flops'
    if name.startswith('spare_'):
        return 'spares'
    if master.startswith('sg13g2_antenna'):
        return 'antenna diodes'
    if master.startswith('sg13g2_tie'):
        return 'tie cells'
    if master.startswith('sg13g2_slgcp') or master.startswith('sg13g2_lgcp'):
        return 'clock gates'
    if re.match(r'(clkbuf_|clkload|scan_balance_buffer|pclk_balance_buffer|clock_balance)', name):
        return 'clock tree'
    if name.startswith('hold'):
        return 'hold buffers'
    if name.startswith('reset_tree'):
        return 'reset trees'
    if re.match(r'(rebuffer|fanout|input|output|load_slew|max_cap|max_length|split|wire|clone_|remap)', name):
        return 'repair buffers'
    return 'logic'


def measure(build, level, master_sizes):
    result = {}
    for stage in ('4_power_grid', 'final'):
        path = os.path.join(build, level, f'{stage}.def')
        if not os.path.exists(path):
            sys.exit(f'FAIL: {path} is missing')
        die, rows, components = read_def(path)
        die_area = (die[2] - die[0]) * (die[3] - die[1])
        x0 = min(x for x, _, _, _ in rows)
        y0 = min(y for _, y, _, _ in rows)
        x1 = max(x + n * step for x, _, n, step in rows)
        y1 = max(y for _, y, _, _ in rows) + 3.78
        area = {kind: 0.0 for kind in KINDS}
        macros = fill = 0.0
        for name, master in components:
            if master not in master_sizes:
                sys.exit(f'FAIL: {path}: no LEF size for {master}')
            size = master_sizes[master]
            if master == 'pdc_quad' or master.startswith('RM_'):
                macros += size
            elif master.startswith(('sg13g2_fill', 'sg13g2_decap')):
                fill += size
            else:
                area[kind_of(name, master)] += size
        result[stage] = {'die': (die[2] - die[0], die[3] - die[1], die_area), 'core': (x1 - x0, y1 - y0, (x1 - x0) * (y1 - y0)),
                         'area': area, 'macros': macros, 'fill': fill,
                         'utilization': (sum(area.values()) + macros) / die_area}
    return result


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    level, lp_build, compact_build, lp_lef, compact_lef = sys.argv[1:]
    before = measure(lp_build, level, sizes(LEFS + [lp_lef]))
    after = measure(compact_build, level, sizes(LEFS + [compact_lef]))
    print(f'{level}: area, lp -> compact')
    b, a = before['final'], after['final']
    print(f'  die            {b["die"][0]:9.2f} x {b["die"][1]:8.2f} um  {b["die"][2] / 1e6:7.4f} mm2 -> '
          f'{a["die"][0]:9.2f} x {a["die"][1]:8.2f} um  {a["die"][2] / 1e6:7.4f} mm2 ({100 * (a["die"][2] / b["die"][2] - 1):+.1f}%)')
    print(f'  core           {b["core"][0]:9.2f} x {b["core"][1]:8.2f} um  {b["core"][2] / 1e6:7.4f} mm2 -> '
          f'{a["core"][0]:9.2f} x {a["core"][1]:8.2f} um  {a["core"][2] / 1e6:7.4f} mm2')
    print(f'  utilization    starting {100 * before["4_power_grid"]["utilization"]:5.1f}% final {100 * b["utilization"]:5.1f}% -> '
          f'starting {100 * after["4_power_grid"]["utilization"]:5.1f}% final {100 * a["utilization"]:5.1f}%')
    print(f'  macros         {b["macros"]:12.0f} um2 -> {a["macros"]:12.0f} um2')
    print('  standard cells at the end, by kind (um2):')
    for kind in KINDS:
        print(f'    {kind:<16} {b["area"][kind]:10.0f} -> {a["area"][kind]:10.0f}')
    total_b, total_a = sum(b['area'].values()), sum(a['area'].values())
    print(f'    {"all":<16} {total_b:10.0f} -> {total_a:10.0f} ({100 * (total_a / total_b - 1):+.1f}%)')
    print(f'    {"fillers aside":<16} {b["fill"]:10.0f} -> {a["fill"]:10.0f}')


if __name__ == '__main__':
    main()
