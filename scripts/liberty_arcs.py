#!/usr/bin/env python3
# ============================================================================
# liberty_arcs.py
# Compares the arcs of the per-mode timing views
# ============================================================================

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
TIMING = re.compile(r'^\s*timing\s*\(\s*\)')
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type|timing_sense)\s*:\s*"?([^";]+)"?\s*;')
VALUES = re.compile(r'-?\d+\.?\d*(?:[eE][-+]?\d+)?')


def read_arcs(path):
    """Arcs of the one cell as {(pin, related pin, type, sense): values}"""
    arcs = {}
    pin = None
    arc = None
    depth = 0
    arc_depth = None
    values = []
    with open(path) as file:
        for line in file:
            match = PIN.match(line)
            if match:
                pin = match.group(1)
            if TIMING.match(line):
                arc = {'related_pin': '', 'timing_type': 'combinational', 'timing_sense': ''}
                arc_depth = depth
                values = []
            elif arc is not None:
                match = ATTRIBUTE.match(line)
                if match:
                    arc[match.group(1)] = match.group(2).strip()
                elif 'values' in line or line.lstrip().startswith('"'):
                    values.extend(float(number) for number in VALUES.findall(line.split('(', 1)[-1]))
            depth += line.count('{') - line.count('}')
            if arc is not None and depth <= arc_depth:
                key = (pin, arc['related_pin'], arc['timing_type'], arc['timing_sense'])
                arcs.setdefault(key, []).extend(values)
                arc = None
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('views', nargs='+', help='MODE=FILE')
    parser.add_argument('--tolerance', type=float, default=0.0005, help='ns')
    args = parser.parse_args()

    arcs = {}
    for view in args.views:
        mode, path = view.split('=', 1)
        arcs[mode] = read_arcs(path)
        if not arcs[mode]:
            print(f'{mode}: no arcs read from {path}')
            return 1

    modes = list(arcs)
    for mode in modes:
        print(f'{mode}: {len(arcs[mode])} arcs')

    same = []
    for index, first in enumerate(modes):
        for second in modes[index + 1:]:
            only_first = set(arcs[first]) - set(arcs[second])
            only_second = set(arcs[second]) - set(arcs[first])
            changed = 0
            for key in set(arcs[first]) & set(arcs[second]):
                left, right = arcs[first][key], arcs[second][key]
                if len(left) != len(right) or any(abs(a - b) > args.tolerance for a, b in zip(left, right)):
                    changed += 1
            verdict = 'same' if not (only_first or only_second or changed) else 'differ'
            print(f'{first} / {second}: {verdict}, {len(only_first)} arcs only in {first}, '
                  f'{len(only_second)} only in {second}, {changed} with other values')
            for key in sorted(only_first)[:3]:
                print(f'  only in {first}: {" ".join(part for part in key if part)}')
            for key in sorted(only_second)[:3]:
                print(f'  only in {second}: {" ".join(part for part in key if part)}')
            if verdict == 'same':
                same.append((first, second))

    for first, second in same:
        print(f'modes {first} and {second} have equal views, so one of them serves both')
    return 0


if __name__ == '__main__':
    sys.exit(main())
