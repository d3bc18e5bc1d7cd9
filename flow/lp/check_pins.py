#!/usr/bin/env python3
"""Compare the pins of two abstract LEFs of one level: lp's against revision B's.

    check_pins.py REFERENCE.lef CANDIDATE.lef

Each pin must have the same name, direction, use, layers and rectangles, and the macro the same
size, so that a chip built with revision B takes lp without rerouting. Supply pins are compared
by name only, since their shapes follow each layout's power grid. Prints one FAIL line for each
difference and a PINS line with the count; exits 1 on any difference and 2 on a file it can't read.
"""
import re
import sys


def read(path):
    text = open(path).read()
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
                shapes.append((layer,) + tuple(round(float(v), 4) for v in found.groups()))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else 'SIGNAL', sorted(shapes))
    if not size or not pins:
        print(f'FAIL: {path} has no SIZE or no PIN')
        sys.exit(2)
    return (size.group(1), size.group(2)), pins


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: check_pins.py REFERENCE.lef CANDIDATE.lef')
    (ref_size, ref), (new_size, new) = read(sys.argv[1]), read(sys.argv[2])
    failures = 0
    if ref_size != new_size:
        print(f'FAIL: size {new_size} differs from {ref_size}')
        failures += 1
    for name in sorted(set(ref) | set(new)):
        if name not in new or name not in ref:
            print(f'FAIL: pin {name} only in {"the reference" if name in ref else "the candidate"}')
            failures += 1
            continue
        if ref[name][1] in ('POWER', 'GROUND'):
            continue
        if ref[name] != new[name]:
            print(f'FAIL: pin {name} differs: {new[name]} against {ref[name]}')
            failures += 1
    signal = sum(1 for pin in ref.values() if pin[1] not in ('POWER', 'GROUND'))
    print(f'PINS {len(ref)} in the reference ({signal} signal), {failures} differing: {"PASS" if not failures else "FAIL"}')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
