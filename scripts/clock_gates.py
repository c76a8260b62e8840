#!/usr/bin/env python3
# ============================================================================
# clock_gates.py
# Clock gate cells of a netlist against an expected list
# ============================================================================

import argparse
import re
import sys


def gate_instances(path, cell):
    text = open(path).read()
    if not re.search(r'^\s*module\s+\w+', text, re.M):
        raise ValueError(f'{path}: no module found')
    name = r'(\\\S+|[A-Za-z_][\w$]*)'
    pattern = re.compile(r'^\s*' + re.escape(cell) + r'\s+' + name + r'\s*\(', re.M)
    return [match.group(1).lstrip('\\') for match in pattern.finditer(text)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--cell', required=True)
    parser.add_argument('--expect', nargs='+', required=True,
                        help='instance names of the clock_gate wrappers or of the cells')
    args = parser.parse_args()

    try:
        found = gate_instances(args.netlist, args.cell)
    except (OSError, ValueError) as error:
        print(f'clock gates: {error}')
        return 1

    # The wrapper's kit cell is named u_cell in the flat netlist
    wrappers = {instance.removesuffix('.u_cell'): instance for instance in found}
    missing = [name for name in args.expect if name not in wrappers and name not in found]
    extra = [instance for wrapper, instance in wrappers.items()
             if wrapper not in args.expect and instance not in args.expect]

    for name in missing:
        print(f'missing  {name}')
    for name in extra:
        print(f'extra    {name}')
    print(f'clock gates: {len(found)} {args.cell} in {args.netlist}, {len(args.expect)} expected, '
          f'{len(missing)} missing, {len(extra)} not listed')
    return 1 if missing or extra or len(found) != len(args.expect) else 0


if __name__ == '__main__':
    sys.exit(main())
