#!/usr/bin/env python3
# ============================================================================
# unit_counts.py
# Cells, registers and area by top-level unit
# ============================================================================

import argparse
import collections
import re


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            area = re.search(r'\barea\s*:\s*([0-9.eE+-]+)', body)
            outputs = set()
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{([^{}]*)', body):
                if re.search(r'direction\s*:\s*"?output', pin.group(2)):
                    outputs.add(pin.group(1))
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
                if re.search(r'direction\s*:\s*"?output', bus.group(2)):
                    outputs.add(bus.group(1))
            cells[match.group(1)] = {
                'area': float(area.group(1)) if area else 0.0,
                'outputs': outputs,
                'register': re.search(r'^\s*(ff|latch|ff_bank)\s*\(', body, re.M) is not None,
                'macro': re.search(r'^\s*memory\s*\(', body, re.M) is not None,
            }
    return cells


def read_netlist(path):
    text = open(path).read()
    name = r'(\\\S+|[A-Za-z_][\w$]*)'
    pattern = re.compile(r'^\s*(\w+)\s+' + name + r'\s*\((.*?)\);', re.M | re.S)
    instances = []
    for match in pattern.finditer(text):
        kind, instance, body = match.groups()
        if kind in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        connections = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)', body, re.S):
            nets = [net.strip() for net in pin.group(2).strip('{} ').split(',') if net.strip()]
            connections[pin.group(1)] = nets
        instances.append((kind, instance.lstrip('\\'), connections))
    return instances


def unit_of(instance):
    unit = re.sub(r'\[\d+\]$', '', instance.split('.')[0])
    if '.' in instance and (unit.startswith('u_') or unit.startswith('g_')):
        return unit
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    instances = read_netlist(arguments.netlist)

    # Drivers and readers of each net
    driver = {}
    inputs = {}
    for kind, instance, connections in instances:
        outputs = cells.get(kind, {}).get('outputs', set())
        inputs[instance] = []
        for pin, nets in connections.items():
            base = pin.split('[')[0]
            if pin in outputs or base in outputs:
                for net in nets:
                    driver[net] = instance
            else:
                inputs[instance].extend(nets)

    # Gates without a unit in their name join the unit that reads them,
    # nearest reader first
    unit = {instance: unit_of(instance) for _, instance, _ in instances}
    queue = collections.deque(instance for instance, owner in unit.items() if owner)
    while queue:
        instance = queue.popleft()
        for net in inputs[instance]:
            source = driver.get(net)
            if source and unit[source] is None:
                unit[source] = unit[instance]
                queue.append(source)

    rows = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    for kind, instance, _ in instances:
        row = rows[unit[instance] or 'top']
        cell = cells.get(kind, {'area': 0.0, 'register': False, 'macro': False})
        row[0] += 1
        if cell['register']:
            row[1] += 1
        if cell['macro']:
            row[2] += 1
        else:
            row[3] += cell['area']

    layout = '{:<20} {:>10} {:>10} {:>8} {:>14}\n'
    total = [0, 0, 0, 0.0]
    with open(arguments.output, 'w') as report:
        report.write(layout.format('unit', 'instances', 'registers', 'macros', 'cell_area_um2'))
        for name in sorted(rows):
            row = rows[name]
            report.write(layout.format(name, row[0], row[1], row[2], f'{row[3]:.1f}'))
            total = [left + right for left, right in zip(total, row)]
        report.write(layout.format('total', total[0], total[1], total[2], f'{total[3]:.1f}'))


if __name__ == '__main__':
    main()
