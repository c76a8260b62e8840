#!/usr/bin/env python3
# ============================================================================
# power_analysis.py
# Power by group, unit, SRAM and clock tap
# ============================================================================
"""Breaks down the power of a signed-off layout and estimates clock gating.

Reads the sign-off run's power folder (instances.tsv, clocks.log), its
activity annotation, the routed netlist and report.json. Every table is
written to one reStructuredText file. Any line that can't be parsed, and
any total that does not add up to the sign-off figure, stops the script.
"""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
INSTANCE_START = re.compile(r'^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*)$')
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)')

BUFFER_CELLS = re.compile(r'sky130_fd_sc_hd__(clk)?(buf|dlygate|dlymetal|clkdlybuf)\w*')
INVERTER_CELLS = re.compile(r'sky130_fd_sc_hd__(clk)?inv\w*')
SRAM_CELL = re.compile(r'sky130_sram_')
GATE_CELL = 'sky130_fd_sc_hd__sdlclkp'
FLOP_CELL = re.compile(r'sky130_fd_sc_hd__s?e?df\w*')
ENABLE_FLOP = re.compile(r'sky130_fd_sc_hd__sedf\w*')
MUX_CELL = re.compile(r'sky130_fd_sc_hd__mux2_\d+$')


def fail(message):
    print(f"power_analysis: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace('\\', '').strip()


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) for value in fields[2:])
            power[name] = {'cell': cell, 'internal': internal, 'switching': switching,
                           'leakage': leakage, 'total': total}
    if not power:
        fail(f"{path}: no instances")
    return power


def read_groups(path):
    groups = {}
    finished = False
    with open(path) as log:
        for number, line in enumerate(log, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'GROUP' and len(fields) == 3:
                groups[fields[2]] = fields[1]
            elif fields[0] == 'CLOCK' and len(fields) == 4:
                continue
            elif line.strip() == 'SCRIPT FINISHED':
                finished = True
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if not finished:
        fail(f"{path}: the clock script did not finish")
    return groups


def read_activity(path):
    activity = {}
    applied = False
    with open(path) as annotation:
        for number, line in enumerate(annotation, 1):
            if applied:
                continue
            # The values end with the loop that applies them to pins and ports
            if line.startswith('foreach {objects setter}'):
                applied = True
                continue
            match = ACTIVITY_LINE.match(line.rstrip('\n'))
            if not match:
                fail(f"{path}:{number}: unparsed line")
            name = match.group(1).replace('\\[', '[').replace('\\]', ']').replace('\\$', '$')
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not applied or not activity:
        fail(f"{path}: no activity, or no loop that applies it")
    return activity


def read_netlist(path):
    """Instances as name -> (cell, {pin: net})"""
    instances = {}
    with open(path) as netlist:
        text = netlist.read()
    body = text.split(');', 1)[1] if 'module demod' in text else fail(f"{path}: no module demod")
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement or statement.startswith(('input', 'output', 'wire', 'endmodule', 'assign')):
            continue
        match = INSTANCE_START.match(statement.replace('\n', ' '))
        if not match:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        cell, name, rest = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin in PIN.finditer(rest):
            if pin.group(2) is not None:
                pins[pin.group(1)] = plain(pin.group(2))
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances


# ----------------------------------------------------------------------------
# Netlist views
# ----------------------------------------------------------------------------

OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK'}


def connectivity(instances):
    driver = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith('dout'):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return driver, loads


def unit_of(name):
    first = name.split('.')[0]
    if first.startswith('u_'):
        return first
    if name.startswith(('clock_', 'clkbuf_', 'clkload')):
        return 'clock tree'
    return 'logic with flat names'


def clock_sinks_below(instances, loads, net, clock_set):
    """Sink pins below a clock net, through buffers, inverters and gates"""
    sinks = []
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            if name in clock_set and (BUFFER_CELLS.match(cell) or INVERTER_CELLS.match(cell)):
                queue.append(pins.get('X', pins.get('Y')))
            elif cell.startswith(GATE_CELL) and pin == 'CLK':
                queue.append(pins['GCLK'])
            else:
                sinks.append((name, pin))
    return sinks


# ----------------------------------------------------------------------------
# Load fraction of registers
# ----------------------------------------------------------------------------

def buffered_copies(instances, loads, net):
    """The net and every net that buffers copy it to"""
    nets = {net}
    queue = [net]
    while queue:
        current = queue.pop()
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            if BUFFER_CELLS.match(cell) and pin == 'A' and 'X' in pins and pins['X'] not in nets:
                nets.add(pins['X'])
                queue.append(pins['X'])
    return nets


def load_fraction(name, instances, driver, loads, activity, free_rate):
    """Fraction of free sample clock cycles in which a register loads, and how it was found"""
    cell, pins = instances[name]
    clock = activity.get(f"{name}.CLK")
    if clock is None:
        return None, 'no clock activity'
    clocked = min(1.0, clock[0] / free_rate) if free_rate else 0.0
    if ENABLE_FLOP.match(cell):
        enable = activity.get(f"{name}.DE")
        if enable is None:
            return None, 'no enable activity'
        return clocked * enable[1], 'enable pin'
    if '$_DFFE_' not in name and '$_SDFFE' not in name and '$_DFFE' not in name:
        return clocked, 'loads every edge'
    data_net = pins.get('D')
    source = driver.get(data_net)
    own = buffered_copies(instances, loads, pins.get('Q', ''))
    while source is not None:
        source_cell, source_pins = instances[source[0]]
        if BUFFER_CELLS.match(source_cell):
            source = driver.get(source_pins.get('A'))
            continue
        break
    if source is not None and MUX_CELL.match(instances[source[0]][0]):
        mux_pins = instances[source[0]][1]
        select = activity.get(f"{source[0]}.S")
        if select is not None and mux_pins.get('A0') in own:
            return clocked * select[1], 'feedback mux'
        if select is not None and mux_pins.get('A1') in own:
            return clocked * (1.0 - select[1]), 'feedback mux'
    return None, 'enable not traced'


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [title, '', rule, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, '']
    return '\n'.join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--power', required=True, help="sign-off power folder")
    parser.add_argument('--activity', required=True, help="sign-off activity annotation")
    parser.add_argument('--netlist', required=True, help="routed netlist of the layout")
    parser.add_argument('--report', required=True, help="sign-off report.json")
    parser.add_argument('--limits', required=True, help="limits file with the fixed power of each macro")
    parser.add_argument('--free-clock', default='clock_trunk_root',
                        help="instance whose input toggles with the free sample clock")
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    power = read_instances(f"{arguments.power}/instances.tsv")
    groups = read_groups(f"{arguments.power}/clocks.log")
    activity = read_activity(arguments.activity)
    instances = read_netlist(arguments.netlist)
    with open(arguments.report) as report_file:
        figures = json.load(report_file)['figures']
    driver, loads = connectivity(instances)
    with open(arguments.limits, 'rb') as limits_file:
        fixed_mw = tomllib.load(limits_file)['power']['macro_mw']

    missing = [name for name in power if name not in instances]
    if missing:
        fail(f"{len(missing)} powered instances are not in the netlist, first {missing[0]}")

    # Groups as sign-off counts them
    def group_of(name):
        if SRAM_CELL.match(power[name]['cell']):
            return 'macro'
        return groups.get(name, 'combinational')

    # Sign-off adds the specification's fixed figure to every SRAM instance
    group_total = defaultdict(float)
    fixed_total = 0.0
    for name, entry in power.items():
        group_total[group_of(name)] += entry['total']
        if group_of(name) == 'macro':
            if entry['cell'] not in fixed_mw:
                fail(f"no fixed power for {entry['cell']}")
            fixed_total += fixed_mw[entry['cell']] * 1e-3
    group_total['macro'] += fixed_total
    checks = {'macro': 'macro_power_mw', 'sequential': 'sequential_power_mw',
              'combinational': 'combinational_power_mw', 'clock': 'clock_power_mw'}
    for group, figure in checks.items():
        if abs(group_total[group] * 1e3 - figures[figure]) > 0.05:
            fail(f"group {group} adds to {group_total[group] * 1e3:.3f} mW, sign-off gives {figures[figure]:.3f}")
    total = sum(group_total.values())
    if abs(total * 1e3 - figures['power_mw']) > 0.05:
        fail(f"instances add to {total * 1e3:.3f} mW, sign-off gives {figures['power_mw']:.3f}")

    out = []
    rows = [[group, mw(group_total[group]), f"{figures[checks[group]]:.3f}"] for group in checks]
    rows.append(['total', mw(total), f"{figures['power_mw']:.3f}"])
    rows.append(['of which fixed SRAM figure', mw(fixed_total), '-'])
    out.append(rst_table("Power by group, summed over instances and as sign-off reports it (mW).",
                         ['Group', 'Summed', 'Sign-off'], rows))

    # SRAMs
    free_rate = activity.get(f"{arguments.free_clock}.A", (0.0, 0.0))[0]
    if not free_rate:
        fail(f"no activity on {arguments.free_clock}.A, the free sample clock")
    rows = []
    for name in sorted(name for name in power if SRAM_CELL.match(power[name]['cell'])):
        cell, pins = instances[name]
        clocked = [port for port in ('0', '1') if activity.get(f"{name}.clk{port}", (0, 0))[0] > 0]
        selected = []
        for port in clocked:
            select = activity.get(f"{name}.csb{port}")
            if select is None:
                fail(f"no activity on {name}.csb{port}")
            selected.append(f"{1.0 - select[1]:.3f}")
        entry = power[name]
        rows.append([name.replace('.u_macro', ''), cell.split('_')[3], mw(entry['internal']),
                     mw(entry['switching'] + entry['leakage']), ' '.join(clocked) or 'none',
                     ' '.join(selected) or '-'])
    out.append(rst_table(
        "SRAM power from the views (mW), without the fixed figure of the specification, with the clocked "
        "ports and the fraction of time each clocked port is selected.",
        ['SRAM', 'Size', 'Internal', 'Other', 'Clocked ports', 'Selected'], rows))

    # Units
    unit_power = defaultdict(lambda: defaultdict(float))
    for name, entry in power.items():
        unit_power[unit_of(name)][group_of(name)] += entry['total']
    rows = []
    for unit in sorted(unit_power, key=lambda key: -sum(unit_power[key].values())):
        values = unit_power[unit]
        rows.append([unit] + [mw(values[group]) for group in checks] + [mw(sum(values.values()))])
    out.append(rst_table("Power by unit and group (mW). Tree buffers and trunk cells form the unit clock tree.",
                         ['Unit', 'Macro', 'Sequential', 'Combinational', 'Clock', 'Total'], rows))

    # Clock network behind each group driver on the sample trunk (through its
    # delay pads), and behind each port clock buffer
    clock_set = {name for name, group in groups.items() if group == 'clock'}
    trunk_nets = [pins.get('X', pins.get('Y')) for name, (cell, pins) in instances.items()
                  if name.startswith('clock_trunk_')]
    taps = set()
    for net in trunk_nets:
        queue = [net]
        while queue:
            current = queue.pop()
            for name, pin in loads.get(current, []):
                if name.startswith('clock_trunk_'):
                    continue
                if name.startswith('clock_pad_'):
                    queue.append(instances[name][1]['X'])
                elif name in clock_set:
                    taps.add(name)
    taps |= {name for name in instances if name.startswith('clock_port_') and name in clock_set}
    if not taps:
        fail("no group drivers found on the sample trunk")
    rows = []
    owner = {}
    for tap in sorted(taps):
        cell, pins = instances[tap]
        output = pins.get('GCLK', pins.get('X', pins.get('Y')))
        below = clock_sinks_below(instances, loads, output, clock_set)
        tree = set()
        queue = [output]
        while queue:
            net = queue.pop()
            for name, pin in loads.get(net, []):
                if name in clock_set and name not in tree and (BUFFER_CELLS.match(instances[name][0])
                                                               or INVERTER_CELLS.match(instances[name][0])):
                    tree.add(name)
                    queue.append(instances[name][1].get('X', instances[name][1].get('Y')))
        tree_power = sum(power[name]['total'] for name in tree) + power[tap]['total']
        sink_power = sum(power[name]['total'] for name, pin in below if group_of(name) != 'macro')
        units = defaultdict(int)
        for name, pin in below:
            units[unit_of(name)] += 1
            owner[name] = tap
        enabled = f"{activity[tap + '.GATE'][1]:.3f}" if f"{tap}.GATE" in activity else '-'
        main_units = ', '.join(f"{unit} {count}" for unit, count in sorted(units.items(), key=lambda item: -item[1])[:3])
        rows.append([tap, len(below), len(tree), mw(tree_power), mw(sink_power), enabled, main_units])
    out.append(rst_table(
        "Clock network behind each group driver on the sample trunk and each port clock buffer: sink pins, "
        "buffers below it, power of the driver and its buffers, power of its registers (mW), the enable "
        "duty where the driver is a clock gate, and the main units.",
        ['Driver', 'Sinks', 'Buffers', 'Tree', 'Registers', 'Enabled', 'Units'], rows))

    # Leaf buffer power shared among the sinks that each leaf drives
    leaf_share = defaultdict(float)
    for name in clock_set:
        cell, pins = instances[name]
        if not (BUFFER_CELLS.match(cell) or INVERTER_CELLS.match(cell)) or name.startswith('clock_trunk_'):
            continue
        direct = [load for load, pin in loads.get(pins.get('X', pins.get('Y')), []) if load not in clock_set]
        for load in direct:
            leaf_share[load] += power[name]['total'] / len(direct)

    # Registers by unit with the fraction of cycles in which they load
    registers = [name for name in power if FLOP_CELL.match(power[name]['cell']) and name in instances]
    by_unit = defaultdict(list)
    untraced = defaultdict(int)
    methods = defaultdict(int)
    fractions = {}
    for name in registers:
        fraction, method = load_fraction(name, instances, driver, loads, activity, free_rate)
        methods[method] += 1
        if fraction is None:
            untraced[unit_of(name)] += 1
            continue
        fractions[name] = fraction
        by_unit[unit_of(name)].append((fraction, power[name]['total']))
    rows = []
    for unit in sorted(set(by_unit) | set(untraced)):
        values = by_unit[unit]
        count = len(values)
        mean = sum(fraction for fraction, _ in values) / count if count else 0.0
        rare = sum(1 for fraction, _ in values if fraction <= 0.25)
        idle_power = sum(watts * (1.0 - fraction) for fraction, watts in values)
        rows.append([unit, count + untraced[unit], f"{mean:.3f}", rare, untraced[unit], mw(idle_power)])
    out.append(rst_table(
        "Registers by unit: count, mean fraction of free sample clock cycles in which they load, registers "
        "loading in a quarter of the cycles or fewer, registers whose enable was not traced, and the register "
        "power spent in cycles without a load (mW).",
        ['Unit', 'Registers', 'Load fraction', 'At most 1/4', 'Not traced', 'Idle power'], rows))
    out.append("Load fractions were found by " + ', '.join(f"{method} ({count})" for method, count in
                                                         sorted(methods.items())) + '.\n')

    # Candidate banks: register arrays named in the RTL
    banks = defaultdict(list)
    for name in registers:
        bank = re.sub(r'\[\d+\](\$\w+)?$', '', re.sub(r'\$_\w+$', '', name))
        banks[bank].append(name)
    rows = []
    for bank, members in banks.items():
        known = [fractions[name] for name in members if name in fractions]
        if len(members) < 16 or not known:
            continue
        mean = sum(known) / len(known)
        watts = sum(power[name]['total'] for name in members)
        if mean > 0.5:
            continue
        rows.append((watts * (1.0 - mean), [bank, len(members), f"{mean:.3f}", mw(watts),
                                              mw(watts * (1.0 - mean)),
                                              owner.get(members[0], '-')]))
    rows = [row for _, row in sorted(rows, key=lambda item: -item[0])][:40]
    out.append(rst_table(
        "Register banks of 16 bits or more that load in half the cycles or fewer, by the register power they "
        "spend in cycles without a load (mW), with the clock driver of their first bit.",
        ['Bank', 'Bits', 'Load fraction', 'Power', 'Idle power', 'Clock driver'], rows))

    # Savings of the planned gates
    gate_power = [power[name]['total'] for name in power if power[name]['cell'].startswith(GATE_CELL)]
    if not gate_power:
        fail("no clock gate in the layout to price a new one by")
    gate_cost = sum(gate_power) / len(gate_power)
    valid = {}
    for stage in range(16):
        entry = activity.get(f"u_phase_unit.u_vector.valid_q[{stage}]$_DFF_PP0_.Q")
        if entry is not None:
            valid[stage] = entry[1]
    in_valid = valid.get(0)
    if in_valid is None:
        fail("no activity on the phase unit's vector valid bits")

    def register_saving(names, fraction_of):
        saved = 0.0
        for name in names:
            fraction = fraction_of(name)
            saved += (power[name]['total'] + leaf_share[name]) * (1.0 - fraction)
        return saved

    rows = []
    planned = 0.0
    p_memories = [name for name in power if re.match(r'u_phase_unit\.g_bank\[\d\]\.u_memory\.u_macro$', name)]
    if len(p_memories) != 4:
        fail(f"{len(p_memories)} P memories found, not 4")
    saved = sum(power[name]['internal'] * activity[f"{name}.csb0"][1] + leaf_share[name] * activity[f"{name}.csb0"][1]
                for name in p_memories) - 4 * gate_cost
    rows.append(['P memory port 0 clocks', 4, 4, mw(saved)])
    planned += saved

    entries = [name for name in registers if name.startswith('u_stream_fifo.entries[')]
    if len(entries) != 16 * 69:
        fail(f"{len(entries)} FIFO entry bits found, not 1,104")
    missing = [name for name in entries if name not in fractions]
    if missing:
        fail(f"no load fraction for {missing[0]}")
    saved = register_saving(entries, fractions.get) - 16 * gate_cost
    rows.append(['stream FIFO entries', len(entries), 16, mw(saved)])
    planned += saved

    # The vector stages load every edge now. Gated, each loads when the
    # stage before it holds a valid bin, as often as the first valid bit.
    stages = [name for name in registers if name.startswith('u_phase_unit.u_vector.') and 'valid_q' not in name]
    stage_count = len(valid) + 1
    saved = register_saving(stages, lambda name: in_valid) - stage_count * gate_cost
    rows.append(['phase unit vector stages', len(stages), stage_count, mw(saved)])
    planned += saved

    banks = [name for name in registers if name.startswith('u_phase_unit.') and not name.startswith('u_phase_unit.u_vector.')
             and name in fractions and fractions[name] <= 0.25]
    bank_names = sorted({re.sub(r'\[\d+\](\$\w+)?$', '', re.sub(r'\$_\w+$', '', name)) for name in banks})
    saved = register_saving(banks, fractions.get) - len(bank_names) * gate_cost
    rows.append(['phase unit banks loaded once per bin', len(banks), len(bank_names), mw(saved)])
    planned += saved
    rows.append(['total', '', '', mw(planned)])
    out.append(rst_table(
        f"Estimated saving of each planned change at tt (mW): the power of its registers or SRAM clock pin "
        f"and of the leaf buffers that drive them, in the cycles without a load, less {gate_cost * 1e6:.1f} uW "
        f"for each new gate (the mean of the {len(gate_power)} gates in the layout). The total power would "
        f"fall from {total * 1e3:.1f} to {(total - planned) * 1e3:.1f} mW.",
        ['Change', 'Registers or SRAMs', 'Gates', 'Saving'], rows))
    out.append("The phase unit banks loaded once per bin are " + ', '.join(bank_names) + '.\n')

    with open(arguments.output, 'w') as output_file:
        output_file.write('\n'.join(out))
    print(f"power_analysis: {len(power)} instances, {len(registers)} registers, total {total * 1e3:.3f} mW")


if __name__ == '__main__':
    main()
