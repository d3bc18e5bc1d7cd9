#!/usr/bin/env python3
"""Compare the signal pins of a compact level's abstract LEF with lp's: edge and order.

    check_pin_order.py LP.lef COMPACT.lef
    check_pin_order.py --bend CASE COMPACT.lef OUT.lef

The compact derivative moves each pin with its outline, so positions differ from lp's; each pin
must keep its name, direction, layer and edge, and the pins of each edge their order along it.
Supply pins are compared by name only. Prints one FAIL line for each difference and a PINS line
with the counts; exits 1 on any difference and 2 on a file it can't read or a pin on no edge.

--bend writes a bad copy of a LEF for the check's own test: CASE other_edge moves link_valid
from the east edge to the north edge, and CASE swapped exchanges the places of the first two
pins of the north edge.
"""
import re
import sys


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f'FAIL: {path}: {error}')
        sys.exit(2)
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', text, re.M)
    pins = {}
    for match in re.finditer(r'^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r'DIRECTION\s+(\S+)\s*;', body)
        use = re.search(r'USE\s+(\S+)\s*;', body)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            found = re.match(r'LAYER\s+(\S+)\s*;', line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r'RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;', line)
            if found:
                shapes.append((layer,) + tuple(float(v) for v in found.groups()))
        pins[name] = {'direction': direction.group(1) if direction else None,
                      'use': use.group(1) if use else 'SIGNAL', 'shapes': shapes}
    if not size or not pins:
        print(f'FAIL: {path} has no SIZE or no PIN')
        sys.exit(2)
    return (float(size.group(1)), float(size.group(2))), pins, text


def edge_of(name, pin, size):
    """The edge that a signal pin's one shape touches, and its place along that edge"""
    if len(pin['shapes']) != 1:
        print(f'FAIL: signal pin {name} has {len(pin["shapes"])} shapes, one expected')
        sys.exit(2)
    layer, x1, y1, x2, y2 = pin['shapes'][0]
    width, height = size
    if abs(y1) < 1e-3:
        return 'south', (x1 + x2) / 2, layer
    if abs(y2 - height) < 1e-3:
        return 'north', (x1 + x2) / 2, layer
    if abs(x1) < 1e-3:
        return 'west', (y1 + y2) / 2, layer
    if abs(x2 - width) < 1e-3:
        return 'east', (y1 + y2) / 2, layer
    print(f'FAIL: signal pin {name} touches no edge')
    sys.exit(2)


def placed(size, pins):
    """name -> (edge, place, layer, direction), and edge -> names in order along it"""
    result = {}
    order = {}
    for name, pin in pins.items():
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        edge, at, layer = edge_of(name, pin, size)
        result[name] = (edge, at, layer, pin['direction'])
        order.setdefault(edge, []).append((at, name))
    return result, {edge: [name for _, name in sorted(names)] for edge, names in order.items()}


def bend(case, source, target):
    size, pins, text = read(source)
    signal, order = placed(size, pins)

    def rect_of(name):
        match = re.search(r'(PIN\s+' + re.escape(name) + r'\s*\n.*?RECT\s+)(\S+\s+\S+\s+\S+\s+\S+)(\s*;)', text, re.S)
        if not match:
            sys.exit(f'{source}: no RECT for {name}')
        return match

    if case == 'other_edge':
        match = rect_of('link_valid')
        x = size[0] / 2
        new = f'{x - 0.1:.3f} {size[1] - 0.72:.3f} {x + 0.1:.3f} {size[1]:.3f}'
        text = text[:match.start(2)] + new + text[match.end(2):]
    elif case == 'swapped':
        first, second = order['north'][:2]
        one, two = rect_of(first), rect_of(second)
        one_rect, two_rect = one.group(2), two.group(2)
        text = text[:one.start(2)] + '@@FIRST@@' + text[one.end(2):]
        two = rect_of(second)
        text = text[:two.start(2)] + one_rect + text[two.end(2):]
        text = text.replace('@@FIRST@@', two_rect)
    else:
        sys.exit(f'unknown case {case}')
    open(target, 'w').write(text)
    print(f'wrote {target}: {case}')


def main():
    if len(sys.argv) == 5 and sys.argv[1] == '--bend':
        bend(*sys.argv[2:])
        return
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    (ref_size, ref_pins, _), (new_size, new_pins, _) = read(sys.argv[1]), read(sys.argv[2])
    ref, ref_order = placed(ref_size, ref_pins)
    new, new_order = placed(new_size, new_pins)
    failures = 0
    for name in sorted(set(ref_pins) | set(new_pins)):
        if name not in new_pins or name not in ref_pins:
            print(f'FAIL: pin {name} only in {"lp" if name in ref_pins else "the compact LEF"}')
            failures += 1
        elif ref_pins[name]['use'] != new_pins[name]['use']:
            print(f'FAIL: pin {name} is {new_pins[name]["use"]}, {ref_pins[name]["use"]} in lp')
            failures += 1
    for name in sorted(set(ref) & set(new)):
        r_edge, _, r_layer, r_dir = ref[name]
        n_edge, _, n_layer, n_dir = new[name]
        if (r_edge, r_layer, r_dir) != (n_edge, n_layer, n_dir):
            print(f'FAIL: pin {name} is {n_dir} on {n_layer} at the {n_edge} edge, {r_dir} on {r_layer} at the {r_edge} edge in lp')
            failures += 1
    for edge in sorted(set(ref_order) | set(new_order)):
        common = set(ref_order.get(edge, [])) & set(new_order.get(edge, []))
        r = [name for name in ref_order.get(edge, []) if name in common]
        n = [name for name in new_order.get(edge, []) if name in common]
        for index, (a, b) in enumerate(zip(r, n)):
            if a != b:
                print(f'FAIL: {edge} edge order differs at place {index + 1}: {b}, {a} in lp')
                failures += 1
                break
        print(f'  {edge}: {len(new_order.get(edge, []))} pins, lp {len(ref_order.get(edge, []))}')
    print(f'PINS {len(ref)} signal pins of lp, {len(new)} of the compact level ({new_size[0]:g} x {new_size[1]:g} um '
          f'against {ref_size[0]:g} x {ref_size[1]:g}), {failures} differing: {"PASS" if not failures else "FAIL"}')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
