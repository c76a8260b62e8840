#!/usr/bin/env python3
# ============================================================================
# power_compare.py
# Power of two signed-off layouts side by side
# ============================================================================
"""Compares the power of two sign-off runs by group, P memory and unit.

Reads each run's power folder (instances.tsv, clocks.log) and report.json,
with the readers of power_analysis.py. Each group, summed over the
instances with the fixed SRAM figure of the limits, must equal the
sign-off figure within 0.05 mW, or the script stops.
"""

import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_analysis import SRAM_CELL, fail, mw, read_groups, read_instances, rst_table, unit_of  # noqa: E402

GROUPS = {'macro': 'macro_power_mw', 'sequential': 'sequential_power_mw',
          'combinational': 'combinational_power_mw', 'clock': 'clock_power_mw'}
P_MEMORY = re.compile(r'u_phase_unit\.g_bank\[(\d)\]\.u_memory\.u_macro$')
UNITS = ['u_phase_unit', 'u_stream_fifo', 'clock tree']
SIZE_FIGURES = ['synth_cells', 'cell_area_um2', 'wire_length_um']


def breakdown(folder, fixed_mw):
    power = read_instances(os.path.join(folder, 'power', 'instances.tsv'))
    groups = read_groups(os.path.join(folder, 'power', 'clocks.log'))
    with open(os.path.join(folder, 'report.json')) as handle:
        figures = json.load(handle)['figures']

    def group_of(name):
        if SRAM_CELL.match(power[name]['cell']):
            return 'macro'
        return groups.get(name, 'combinational')

    rows = defaultdict(float)
    fixed = 0.0
    for name, entry in power.items():
        group = group_of(name)
        rows[group] += entry['total']
        rows[f"unit {unit_of(name)}"] += entry['total']
        if group == 'macro':
            if entry['cell'] not in fixed_mw:
                fail(f"no fixed power for {entry['cell']}")
            fixed += fixed_mw[entry['cell']] * 1e-3
        match = P_MEMORY.match(name)
        if match:
            rows[f"P{match.group(1)}"] += entry['total']
    rows['macro'] += fixed
    rows['fixed'] = fixed
    for group, figure in GROUPS.items():
        if figure not in figures:
            fail(f"{folder}/report.json has no figure {figure}")
        if abs(rows[group] * 1e3 - figures[figure]) > 0.05:
            fail(f"{folder}: group {group} adds to {rows[group] * 1e3:.3f} mW, sign-off gives {figures[figure]:.3f}")
    for figure in SIZE_FIGURES:
        if figure not in figures:
            fail(f"{folder}/report.json has no figure {figure}")
        rows[figure] = figures[figure]
    rows['total'] = sum(rows[group] for group in GROUPS)
    if abs(rows['total'] * 1e3 - figures['power_mw']) > 0.05:
        fail(f"{folder}: instances add to {rows['total'] * 1e3:.3f} mW, sign-off gives {figures['power_mw']:.3f}")
    for index in range(4):
        if f"P{index}" not in rows:
            fail(f"{folder}: no P memory {index}")
    for unit in UNITS:
        if f"unit {unit}" not in rows:
            fail(f"{folder}: no instance of unit {unit}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--before', required=True, help="sign-off output folder of the run before")
    parser.add_argument('--after', required=True, help="sign-off output folder of the run after")
    parser.add_argument('--before-label', required=True)
    parser.add_argument('--after-label', required=True)
    parser.add_argument('--limits', required=True, help="limits file with the fixed power of each macro")
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    with open(arguments.limits, 'rb') as handle:
        fixed_mw = tomllib.load(handle)['power']['macro_mw']
    before = breakdown(arguments.before, fixed_mw)
    after = breakdown(arguments.after, fixed_mw)

    labels = [('total', 'power_mw, total'), ('macro', 'macro group'), ('fixed', 'of which fixed SRAM figure'),
              ('sequential', 'sequential group'), ('combinational', 'combinational group'),
              ('clock', 'clock group')]
    labels += [(f"P{index}", f"P{index}, from its view") for index in range(4)]
    labels += [(f"unit {unit}", f"unit {unit}, all groups") for unit in UNITS]
    table = []
    for key, label in labels:
        old, new = before[key], after[key]
        change = f"{(new - old) / old * 100:+.1f}%" if old else '-'
        table.append([label, mw(old), mw(new), mw(new - old), change])
    text = rst_table(f"Power at tt under the workload_hr activity (mW), {arguments.before_label} against "
                     f"{arguments.after_label}, as sign-off computed it.",
                     ['Row', arguments.before_label, arguments.after_label, 'Change', 'Relative'], table)
    table = []
    for figure in SIZE_FIGURES:
        old, new = before[figure], after[figure]
        table.append([figure, f"{old:.0f}", f"{new:.0f}", f"{new - old:+.0f}", f"{(new - old) / old * 100:+.1f}%"])
    text += '\n' + rst_table("Size figures of the sign-off report.",
                             ['Figure', arguments.before_label, arguments.after_label, 'Change', 'Relative'], table)
    with open(arguments.output, 'w') as handle:
        handle.write(text)
    print(text)
    print(f"power_compare: {before['total'] * 1e3:.3f} mW to {after['total'] * 1e3:.3f} mW")


if __name__ == '__main__':
    main()
