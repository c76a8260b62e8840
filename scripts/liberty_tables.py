#!/usr/bin/env python3
# ============================================================================
# liberty_tables.py
# Merges timing models written at transition points
# ============================================================================

import argparse
import os
import re
import sys

CHECK_TYPES = re.compile(r'^(setup|hold|recovery|removal)_(rising|falling)$')
EDGE_TYPES = ('rising_edge', 'falling_edge')
TREE_TYPES = ('min_clock_tree_path', 'max_clock_tree_path')
CHECK_TABLES = ('rise_constraint', 'fall_constraint')
DELAY_TABLES = ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition')
RESET_TYPES = {'setup': 'recovery', 'hold': 'removal'}
DRIFT = 0.0005
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', re.S)


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty syntax
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.items = []

    def groups(self, name=None):
        return [item for item in self.items if isinstance(item, Group) and name in (None, item.name)]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, Attribute) and item.name == name:
                return item.value
        return None

    def set_attribute(self, name, value):
        for item in self.items:
            if isinstance(item, Attribute) and item.name == name:
                item.value = value
                return
        self.items.insert(0, Attribute(name, value))

    def complex(self, name):
        for item in self.items:
            if isinstance(item, Complex) and item.name == name:
                return item.args
        return None


class Attribute:
    def __init__(self, name, value):
        self.name = name
        self.value = value


class Complex:
    def __init__(self, name, args):
        self.name = name
        self.args = args


def tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise Failure(f'{path}: unreadable text at offset {position}')
        position = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith('/*') or token == '\\\n':
            continue
        yield token
    if position != len(text):
        raise Failure(f'{path}: unreadable text at offset {position}')


def parse(path):
    with open(path) as file:
        stream = list(tokens(file.read(), path))
    top = Group('', [])
    stack = [top]
    index = 0
    while index < len(stream):
        token = stream[index]
        if token == '}':
            if len(stack) == 1:
                raise Failure(f'{path}: unbalanced braces')
            stack.pop()
            index += 1
            continue
        if token == ';':
            index += 1
            continue
        name = token
        if index + 1 >= len(stream):
            raise Failure(f'{path}: file ends after {name}')
        mark = stream[index + 1]
        if mark == ':':
            end = index + 2
            while end < len(stream) and stream[end] not in (';', '}'):
                end += 1
            stack[-1].items.append(Attribute(name, ' '.join(stream[index + 2:end])))
            index = end
        elif mark == '(':
            end = index + 2
            args = []
            while end < len(stream) and stream[end] != ')':
                if stream[end] != ',':
                    args.append(stream[end])
                end += 1
            if end >= len(stream):
                raise Failure(f'{path}: unclosed argument list of {name}')
            end += 1
            if end < len(stream) and stream[end] == '{':
                group = Group(name, args)
                stack[-1].items.append(group)
                stack.append(group)
                end += 1
            else:
                stack[-1].items.append(Complex(name, args))
            index = end
        else:
            raise Failure(f'{path}: unparsed statement at "{name} {mark}"')
    if len(stack) != 1:
        raise Failure(f'{path}: unbalanced braces')
    libraries = top.groups('library')
    if len(libraries) != 1:
        raise Failure(f'{path}: {len(libraries)} library groups')
    return libraries[0]


def write(group, file, depth=0):
    indent = '  ' * depth
    file.write(f'{indent}{group.name} ({", ".join(group.args)}) {{\n')
    for item in group.items:
        if isinstance(item, Group):
            write(item, file, depth + 1)
        elif isinstance(item, Attribute):
            file.write(f'{indent}  {item.name} : {item.value} ;\n')
        elif item.name == 'values' and len(item.args) > 1:
            rows = f', \\\n{indent}         '.join(item.args)
            file.write(f'{indent}  values ( {rows} ) ;\n')
        else:
            file.write(f'{indent}  {item.name} ({", ".join(item.args)}) ;\n')
    file.write(f'{indent}}}\n')


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def numbers(args):
    return [float(value) for arg in args for value in unquote(arg).replace(',', ' ').split()]


def row(values):
    return '"' + ', '.join(values) + '"'


# ----------------------------------------------------------------------------
# Models at the points
# ----------------------------------------------------------------------------

def pins(group, found=None):
    found = {} if found is None else found
    for child in group.groups():
        if child.name == 'pin':
            found[unquote(child.args[0])] = child
        pins(child, found)
    return found


def cell(library, path):
    cells = library.groups('cell')
    if len(cells) != 1:
        raise Failure(f'{path}: {len(cells)} cells')
    return cells[0]


def keyed_arcs(pin):
    """{(related pin, timing type, ordinal): timing group}"""
    arcs = {}
    for timing in pin.groups('timing'):
        related = unquote(timing.attribute('related_pin') or '')
        kind = timing.attribute('timing_type') or 'combinational'
        ordinal = 0
        while (related, kind, ordinal) in arcs:
            ordinal += 1
        arcs[(related, kind, ordinal)] = timing
    return arcs


def table(timing, name, path, where):
    """(values as strings, inline index_1 as strings or None) of one table"""
    groups = timing.groups(name)
    if not groups:
        return None
    if len(groups) > 1:
        raise Failure(f'{path}: {where} has {len(groups)} {name} tables')
    values = groups[0].complex('values')
    if values is None:
        raise Failure(f'{path}: {where} {name} has no values')
    values = [value.strip() for arg in values for value in unquote(arg).split(',')]
    index = groups[0].complex('index_1')
    if index is not None:
        index = [value.strip() for arg in index for value in unquote(arg).split(',')]
    return values, index


def read_points(path):
    points = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3:
                raise Failure(f'{path}:{number}: unparsed line "{line.strip()}"')
            points[(words[0], words[1])] = os.path.join(os.path.dirname(path), words[2])
    data_axis = sorted({data for data, _ in points}, key=float)
    clock_axis = sorted({clock for _, clock in points}, key=float)
    for data in data_axis:
        for clock in clock_axis:
            if (data, clock) not in points:
                raise Failure(f'{path}: no model at data {data} and clock {clock} ns')
    if len(data_axis) < 3 or len(clock_axis) < 3:
        raise Failure(f'{path}: fewer than three points on an axis')
    return points, data_axis, clock_axis


def read_outputs(paths):
    """{(port, clock): {(delay, edge): {(transition, load): (arrival, slew)}}} and the load axis"""
    found = {}
    loads = set()
    for path in paths:
        read_output_file(path, found, loads)
    return found, sorted(loads, key=float)


def read_output_file(path, found, loads):
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 8 or words[4] not in ('max', 'min') or words[5] not in ('rise', 'fall'):
                raise Failure(f'{path}:{number}: unparsed line "{line.strip()}"')
            transition, load, port, clock, delay, edge, arrival, slew = words
            loads.add(load)
            found.setdefault((port, clock), {}).setdefault((delay, edge), {})[(transition, load)] = (arrival, slew)


# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

class Templates:
    def __init__(self, data_axis, clock_axis):
        self.data_axis = data_axis
        self.clock_axis = clock_axis
        self.made = {}

    def get(self, variables, indexes):
        key = (tuple(variables), tuple(tuple(index) for index in indexes))
        if key not in self.made:
            group = Group('lu_table_template', [f'table_{len(self.made) + 1}'])
            for number, variable in enumerate(variables, 1):
                group.items.append(Attribute(f'variable_{number}', variable))
            for number, index in enumerate(indexes, 1):
                group.items.append(Complex(f'index_{number}', [row(index)]))
            self.made[key] = group
        return self.made[key].args[0]


def merged_arc(key, models, args, templates, where):
    """One timing group with a table over the point axes"""
    related, kind, _ = key
    data_axis, clock_axis = templates.data_axis, templates.clock_axis
    sample = models[(data_axis[0], clock_axis[0])]
    timing = Group('timing', [])
    for item in sample.items:
        if isinstance(item, Attribute):
            timing.items.append(Attribute(item.name, item.value))

    if CHECK_TYPES.match(kind):
        # Rows by clock transition, columns by data transition
        name = templates.get(['related_pin_transition', 'constrained_pin_transition'], [clock_axis, data_axis])
        for table_name in CHECK_TABLES:
            grid = []
            for clock in clock_axis:
                line = []
                for data in data_axis:
                    found = table(models[(data, clock)], table_name, args.points, where)
                    if found is None:
                        break
                    values, _ = found
                    if len(values) != 1:
                        raise Failure(f'{where}: {table_name} of the model at {data}, {clock} ns is not one value')
                    value = values[0]
                    if kind.startswith(('hold_', 'removal_')):
                        value = f'{float(value) + args.early_margin:.5f}'
                    line.append(value)
                if len(line) not in (0, len(data_axis)):
                    raise Failure(f'{where}: {table_name} only at some points')
                if line:
                    grid.append(row(line))
            if grid and len(grid) != len(clock_axis):
                raise Failure(f'{where}: {table_name} only at some points')
            if grid:
                group = Group(table_name, [name])
                group.items.append(Complex('values', grid))
                timing.items.append(group)
        return timing

    # Clock-to-output and clock tree arcs follow the clock transition,
    # combinational arcs the data transition. Every model must agree along
    # the other axis.
    by_clock = kind in EDGE_TYPES or kind in TREE_TYPES
    axis, other = (clock_axis, data_axis) if by_clock else (data_axis, clock_axis)
    for table_name in DELAY_TABLES:
        lines = []
        load_index = None
        for point in axis:
            first = None
            for value in other:
                model = models[(value, point) if by_clock else (point, value)]
                found = table(model, table_name, args.points, where)
                if found is None:
                    if lines:
                        raise Failure(f'{where}: {table_name} only at some points')
                    break
                if first is None:
                    first = found
                    continue
                # The other axis moves these arcs by rounding alone. The later
                # value of each entry is kept.
                if found[1] != first[1] or len(found[0]) != len(first[0]):
                    raise Failure(f'{where}: {table_name} changes its axis with the other transition')
                spread = max(abs(float(a) - float(b)) for a, b in zip(found[0], first[0]))
                if spread > DRIFT:
                    raise Failure(f'{where}: {table_name} moves {spread * 1000:.2f} ps with the '
                                  f'{"data" if by_clock else "clock"} transition')
                first = ([a if float(a) >= float(b) else b for a, b in zip(first[0], found[0])], first[1])
            if first is None:
                break
            values, index = first
            if index is not None and len(index) != len(values):
                raise Failure(f'{where}: {table_name} index and values differ in length')
            if load_index is None:
                load_index = index
            elif index != load_index:
                raise Failure(f'{where}: {table_name} load axis moves between points')
            lines.append(values)
        if not lines:
            continue
        if load_index is None:
            if any(len(values) != 1 for values in lines):
                raise Failure(f'{where}: {table_name} has values without an axis')
            name = templates.get(['input_net_transition'], [axis])
            grid = [row([values[0] for values in lines])]
        else:
            name = templates.get(['input_net_transition', 'total_output_net_capacitance'], [axis, load_index])
            grid = [row(values) for values in lines]
        group = Group(table_name, [name])
        group.items.append(Complex('values', grid))
        timing.items.append(group)
    if not timing.groups():
        raise Failure(f'{where}: arc {kind} has no table')
    return timing


def output_arcs(key, measured, templates, load_axis, margin, where):
    """A late and an early clock-to-output group over clock transition and load"""
    related, kind, _ = key
    if kind != 'rising_edge':
        raise Failure(f'{where}: no times were taken for a {kind} arc')
    if measured is None:
        raise Failure(f'{where}: no times were taken from clock {related}')
    clock_axis = templates.clock_axis
    name = templates.get(['input_net_transition', 'total_output_net_capacitance'], [clock_axis, load_axis])
    groups = []
    for delay in ('max', 'min'):
        timing = Group('timing', [])
        timing.items.append(Attribute('related_pin', f'"{related}"'))
        timing.items.append(Attribute('timing_type', kind))
        if delay == 'min':
            timing.items.append(Attribute('sdf_cond', '"1\'b1"'))
        for table_name, edge, column in (('cell_rise', 'rise', 0), ('rise_transition', 'rise', 1),
                                         ('cell_fall', 'fall', 0), ('fall_transition', 'fall', 1)):
            values = measured.get((delay, edge), {})
            grid = []
            for transition in clock_axis:
                line = []
                for load in load_axis:
                    if (transition, load) not in values:
                        raise Failure(f'{where}: no {delay} {edge} time at {transition} ns and {load} pF')
                    value = values[(transition, load)][column]
                    if delay == 'min' and column == 0:
                        value = f'{float(value) - margin:.5f}'
                    line.append(value)
                grid.append(row(line))
            group = Group(table_name, [name])
            group.items.append(Complex('values', grid))
            timing.items.append(group)
        groups.append(timing)
    for edge in ('rise', 'fall'):
        late, early = measured[('max', edge)], measured[('min', edge)]
        if any(float(early[point][0]) > float(late[point][0]) + 1e-6 for point in late):
            raise Failure(f'{where}: an early {edge} time lies after the late one')
    return groups


def zero_capacitance(pin):
    for item in pin.items:
        if isinstance(item, Attribute) and item.name in ('capacitance', 'rise_capacitance', 'fall_capacitance'):
            item.value = '0.0'
        elif isinstance(item, Complex) and item.name in ('rise_capacitance_range', 'fall_capacitance_range'):
            item.args = ['0.0', '0.0']


def merge(args):
    points, data_axis, clock_axis = read_points(args.points)
    models = {point: parse(path) for point, path in points.items()}
    model_pins = {point: pins(cell(library, points[point])) for point, library in models.items()}
    first = model_pins[(data_axis[0], clock_axis[0])]
    for point, found in model_pins.items():
        if set(found) != set(first):
            raise Failure(f'{points[point]}: other pins than {points[(data_axis[0], clock_axis[0])]}')

    base = parse(args.base)
    base_pins = pins(cell(base, args.base))
    missing = set(first) - set(base_pins)
    if missing:
        raise Failure(f'{args.base}: no pin {sorted(missing)[0]}')

    templates = Templates(data_axis, clock_axis)
    outputs, load_axis = read_outputs(args.outputs)
    if len(load_axis) < 3:
        raise Failure('the clock-to-output times hold fewer than three loads')
    used_outputs = set()
    resets = set(args.reset_pins.split(',')) if args.reset_pins else set()
    counts = {}
    for name in sorted(first):
        arcs = {point: keyed_arcs(found[name]) for point, found in model_pins.items()}
        keys = arcs[(data_axis[0], clock_axis[0])]
        for point, found in arcs.items():
            if set(found) != set(keys):
                raise Failure(f'{points[point]}: pin {name} has other arcs than at the first point')
        pin = base_pins[name]
        pin.items = [item for item in pin.items if not (isinstance(item, Group) and item.name == 'timing')]

        # The clock-to-output tables count their load from the pin outward,
        # and the block's own net is inside their times. A capacitance on the
        # output pin would be counted into the load a second time.
        if pin.attribute('direction') == 'output':
            zero_capacitance(pin)
        for key in keys:
            where = f'pin {name} arc {key[1]} to {key[0] or "itself"}'
            if key[1] in EDGE_TYPES:
                for timing in output_arcs(key, outputs.get((name, key[0])), templates, load_axis,
                                          args.early_margin, where):
                    pin.items.append(timing)
                counts[key[1]] = counts.get(key[1], 0) + 1
                used_outputs.add((name, key[0]))
                continue
            timing = merged_arc(key, {point: found[key] for point, found in arcs.items()}, args, templates, where)
            kind = timing.attribute('timing_type') or 'combinational'
            match = CHECK_TYPES.match(kind)
            if name in resets and match and not args.keep_reset_arcs:
                kind = f'{RESET_TYPES.get(match.group(1), match.group(1))}_{match.group(2)}'
                timing.set_attribute('timing_type', kind)
            counts[kind] = counts.get(kind, 0) + 1
            pin.items.append(timing)
        for reset in resets & {name}:
            kinds = [timing.attribute('timing_type') for timing in pin.groups('timing')]
            if not args.keep_reset_arcs and not any(kind.startswith('recovery_') for kind in kinds):
                raise Failure(f'reset pin {reset} has no recovery arc')
    for reset in resets - set(first):
        raise Failure(f'no reset pin {reset} in the models')
    for port, clock in sorted(set(outputs) - used_outputs):
        raise Failure(f'{port} has clock-to-output times from {clock}, but the model has no arc for them')

    # Templates of the merged tables alone
    used = set()
    for group in walk(base):
        if group.name in CHECK_TABLES + DELAY_TABLES or group.name.endswith('_power'):
            used.update(group.args)
    base.items = [item for item in base.items if not (isinstance(item, Group) and item.name == 'lu_table_template')]
    made = list(templates.made.values())
    unknown = used - {group.args[0] for group in made} - {'scalar'}
    if unknown:
        raise Failure(f'{args.base}: tables on templates that are gone: {sorted(unknown)[0]}')
    position = next((index for index, item in enumerate(base.items) if isinstance(item, Group)), len(base.items))
    base.items[position:position] = made
    base.set_attribute('comment', f'"{args.comment}"')
    return base, counts, data_axis, clock_axis


def walk(group):
    for child in group.groups():
        yield child
        yield from walk(child)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--points', required=True, help='points.txt of the models at each transition point')
    parser.add_argument('--outputs', required=True, nargs='+', help='clock-to-output times, a file for each load')
    parser.add_argument('--base', required=True, help='view that gives the pins, limits and units')
    parser.add_argument('--output', required=True)
    parser.add_argument('--reset-pins', default='', help='pins whose checks are recovery and removal')
    parser.add_argument('--early-margin', type=float, default=0.0,
                        help='ns taken off the early output times and added to hold and removal')
    parser.add_argument('--keep-reset-arcs', action='store_true', help='leave the reset checks as written')
    parser.add_argument('--comment', required=True, help='library comment naming the writer')
    parser.add_argument('--header', default='', help='first comment line of the file')
    args = parser.parse_args()
    try:
        library, counts, data_axis, clock_axis = merge(args)
        with open(args.output + '.new', 'w') as file:
            if args.header:
                file.write(f'/* {args.header} */\n')
            write(library, file)
        os.replace(args.output + '.new', args.output)
    except (Failure, OSError, ValueError) as error:
        print(f'liberty tables: {error}')
        return 1
    arcs = ', '.join(f'{count} {kind}' for kind, count in sorted(counts.items()))
    print(f'liberty tables: {os.path.basename(args.output)}: {len(data_axis)} x {len(clock_axis)} points, {arcs}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
