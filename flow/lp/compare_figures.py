#!/usr/bin/env python3
"""The FIGURE and MEASURE lines of each bench run of lp beside revision B's.

    compare_figures.py REVISION_B_BENCH LP_BENCH

Each argument is a sign-off run's bench folder, with one log a run (run.test=NAME,seed=N.log).
Prints a table of every FIGURE and MEASURE line of each run, revision B's and lp's, and a closing
line; exits 1 if a line differs or a run is missing on either side, 2 if no run is found.
"""
import glob
import os
import re
import sys


def read(folder):
    runs = {}
    for path in glob.glob(os.path.join(folder, 'run.test=*.log')):
        name = re.sub(r'^run\.|\.log$', '', os.path.basename(path))
        runs[name] = [line.rstrip('\n') for line in open(path) if re.match(r'(FIGURE|MEASURE) ', line)]
    return runs


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = read(sys.argv[1]), read(sys.argv[2])
    if not before or not after:
        print(f'FAIL: no bench run in {sys.argv[1] if not before else sys.argv[2]}')
        sys.exit(2)
    differing = 0
    lines = 0
    for run in sorted(set(before) | set(after), key=lambda r: int(re.search(r'seed=(\d+)', r).group(1))):
        if run not in before or run not in after:
            print(f'FAIL {run}: only in {"revision B" if run in before else "lp"}')
            differing += 1
            continue
        print(f'{run}:')
        for index in range(max(len(before[run]), len(after[run]))):
            b = before[run][index] if index < len(before[run]) else '(none)'
            a = after[run][index] if index < len(after[run]) else '(none)'
            same = a == b
            differing += not same
            lines += 1
            print(f'  {"same" if same else "DIFF"}  B: {b}' + ('' if same else f'\n        lp: {a}'))
    print(f'FIGURES {lines} lines in {len(after)} runs, {differing} differing: {"PASS" if not differing else "FAIL"}')
    sys.exit(1 if differing else 0)


if __name__ == '__main__':
    main()
