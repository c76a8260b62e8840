#!/usr/bin/env python3
# ============================================================================
# handoff_compare.py
# Interface slack through the timing views against flat timing
# ============================================================================

import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
sys.path.insert(0, SCRIPTS)
from handoff_tables import read_points  # noqa: E402

SRAM_MASTERS = ('sky130_sram_2kbyte_1rw1r_32x512_8', 'sky130_sram_1kbyte_1rw1r_32x256_8')
PVT = {'slow': 'ss_100C_1v60', 'fast': 'ff_n40C_1v95', 'typical': 'tt_025C_1v80'}
MODES = ('hr', 'lr', 'shift')
POINTS = ('fast_fast', 'fast_slow', 'slow_fast', 'slow_slow', 'buf_4')
LATE_CHECKS = ('setup', 'recovery')
FIELDS = ['mode', 'corner', 'interface', 'check', 'point', 'flat', 'view']
RESET_PINS = ('sample_rst_n', 'sys_rst_n', 'ring_rst_n')


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def point_list(args, corner):
    """Point name, data and clock transition or driver, and output load"""
    axis = args.axes[corner]
    low, high = axis[0], axis[-1]
    light, heavy = args.loads[0], args.loads[-1]
    return [('fast_fast', low, low, light), ('fast_slow', low, high, light),
            ('slow_fast', high, low, heavy), ('slow_slow', high, high, heavy),
            ('buf_4', 'buf_4', 'buf_4', '0.020')]


def session_part(args, mode, corner, kind, part, points, libraries):
    handoff = args.handoff
    env = dict(os.environ, MODE=mode, KIND=kind, CONSTRAINTS=os.path.abspath(args.constraints),
               TEST_TOP=os.path.join(ROOT, 'handoff', 'test_top.tcl'),
               POINTS=' '.join(' '.join(point) for point in points),
               LIBERTY=' '.join([f'{args.kit}/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{PVT[corner]}.lib'] +
                                [f'{args.views}/{master}.lib' for master in SRAM_MASTERS]))
    if kind == 'view':
        env.update(BLOCK_LIBERTY=os.path.join(libraries or handoff, f'demod_{mode}_{corner}.lib'), TOP=write_top(args))
    else:
        env.update(NETLIST=os.path.join(handoff, 'demod_without_fill.v'),
                   SPEF=os.path.join(handoff, f'demod_{corner}.spef'))
    if part == 'buf_4':
        env['RANGES'] = '1'
    log = os.path.join(args.work, f'{kind}_{mode}_{corner}_{part}.log')
    where = f'{kind} {mode} {corner} ({part})'
    if kind == 'flat' and args.reuse_flat:
        log = os.path.join(args.reuse_flat, os.path.basename(log))
        with open(log) as file:
            return parse_session(file.read(), where, log, part)
    command = [args.sta, '-no_splash', '-threads', '1', '-exit', os.path.join(SCRIPTS, 'handoff_compare.tcl')]
    try:
        result = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f'{where}: {error}')
    with open(log, 'w') as file:
        file.write(result.stdout)
    if result.returncode != 0:
        raise Failure(f'{where}: the timer stopped, see {log}')
    return parse_session(result.stdout, where, log, part)


def parse_session(text, where, log, part):
    if 'COMPARE_DONE' not in text:
        raise Failure(f'{where}: the timer stopped, see {log}')
    read = text.split('COMPARE_READ_BEGIN', 1)[-1].split('COMPARE_READ_END', 1)[0]
    errors = [line for line in read.splitlines() if re.search(r'\berror\b', line, re.IGNORECASE)]
    if errors:
        raise Failure(f'{where}: {errors[0]}')
    slacks = {}
    ranges = {}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == 'slack':
            if len(words) < 5 or words[1] not in POINTS:
                raise Failure(f'{where}: unparsed line "{line}"')
            slacks[(words[2], words[3], words[1])] = None if words[4] == 'none' else float(words[4])
        elif words[0] == 'reset':
            # reset POINT PIN CLOCK DELAY CHECK SLACK
            if len(words) != 7 or words[1] not in POINTS or words[2] not in RESET_PINS or words[5] == 'unparsed':
                raise Failure(f'{where}: unparsed line "{line}"')
            key = (f'{words[2]}/{words[3]}', words[5], words[1])
            value = float(words[6])
            slacks[key] = value if slacks.get(key) is None else min(slacks[key], value)
        elif words[0] == 'range':
            if len(words) != 4:
                raise Failure(f'{where}: unparsed line "{line}"')
            ranges[words[1]] = (float(words[2]), float(words[3]))
    if not slacks:
        raise Failure(f'{where}: no slack reported, see {log}')
    if part == 'buf_4' and set(ranges) != {'buf_16', 'buf_1'}:
        raise Failure(f'{where}: no driver transitions reported, see {log}')
    return slacks, ranges


def write_top(args):
    """A top level with the block's ports, each wired straight to the block"""
    path = os.path.join(args.work, 'chip_top.v')
    if os.path.isfile(path):
        return path
    declarations = []
    with open(os.path.join(args.handoff, 'demod_without_fill.v')) as file:
        for line in file:
            match = re.match(r'\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;', line)
            if match:
                declarations.append(match.groups())
            elif re.match(r'\s*sky130_', line):
                break
    if not declarations:
        raise Failure('no ports in the netlist without fill')
    names = [name for _, _, name in declarations]
    with open(path, 'w') as file:
        file.write(f'module chip_top ({", ".join(names)});\n')
        for direction, width, name in declarations:
            file.write(f'  {direction} {width or ""} {name};\n')
        connections = ',\n    '.join(f'.{name}({name})' for name in names)
        file.write(f'  demod u_demod (\n    {connections});\nendmodule\n')
    return path


def measure(args):
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        for mode in MODES:
            for corner in PVT:
                for kind in ('flat', 'view'):
                    for point in point_list(args, corner):
                        jobs[(mode, corner, kind, point[0])] = pool.submit(session_part, args, mode, corner, kind,
                                                                           point[0], [point], args.libraries)
    results = {}
    for (mode, corner, kind, _), job in jobs.items():
        slacks, ranges = results.setdefault((mode, corner, kind), ({}, {}))
        found, driven = job.result()
        slacks.update(found)
        ranges.update(driven)
    rows = []
    problems = []
    for mode in MODES:
        for corner in PVT:
            flat, _ = results[(mode, corner, 'flat')]
            view, ranges = results[(mode, corner, 'view')]
            axis = args.axes[corner]
            fastest, slowest = ranges['buf_16'][0], ranges['buf_1'][1]
            if fastest < float(axis[0]) or slowest > float(axis[-1]):
                problems.append(f'{mode} {corner}: a buf_16 and a buf_1 give {fastest:.3f} to {slowest:.3f} ns '
                                f'at the pins, beyond the table points {axis[0]} to {axis[-1]} ns')
            for key in sorted(set(flat) | set(view)):
                interface, check, point = key
                rows.append({'mode': mode, 'corner': corner, 'interface': interface, 'check': check,
                             'point': point, 'flat': flat.get(key), 'view': view.get(key),
                             'only': 'view' if key not in flat else 'flat' if key not in view else ''})
    return rows, problems


# ----------------------------------------------------------------------------
# Accepted gaps and verdict
# ----------------------------------------------------------------------------

def read_gaps(path):
    """{(mode, corner, interface, check): reason}, where a field may be *"""
    gaps = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            words = line.split(None, 4)
            if len(words) < 5:
                raise Failure(f'{path}:{number}: a gap needs mode, corner, interface, check and a reason')
            gaps[tuple(words[:4])] = words[4]
    return gaps


def accepted(gaps, row):
    for (mode, corner, interface, check), reason in gaps.items():
        if all(pattern in ('*', value) for pattern, value in
               zip((mode, corner, interface, check), (row['mode'], row['corner'], row['interface'], row['check']))):
            return reason
    return None


def judge(rows, gaps, args):
    """A view may be pessimistic within its bound and never optimistic"""
    problems = []
    for row in rows:
        flat, view = row['flat'], row['view']
        where = f"{row['mode']} {row['corner']} {row['interface']} {row['check']} at {row['point']}"
        reset = '/' in row['interface']
        bound = args.reset_bound if reset else args.pessimism
        row['optimism'] = row['pessimism'] = None
        if flat is None and view is None:
            continue
        if reset and row['check'] not in ('recovery', 'removal'):
            side = 'flat' if view is None else 'in the view' if flat is None else 'in both'
            message = f'{where}: a {row["check"]} check {side} where recovery and removal are due'
        elif flat is None or view is None:
            message = f'{where}: timed only {"through the view" if flat is None else "flat"}'
        else:
            row['optimism'] = view - flat
            row['pessimism'] = flat - view
            if row['optimism'] > args.rounding + 1e-9:
                message = (f'{where}: view optimistic by {row["optimism"] * 1000:.1f} ps, '
                           f'flat {flat:+.4f} ns, view {view:+.4f} ns')
            elif row['pessimism'] > bound + 1e-9:
                message = (f'{where}: view pessimistic by {row["pessimism"] * 1000:.1f} ps, over '
                           f'{bound * 1000:.0f} ps, flat {flat:+.4f} ns, view {view:+.4f} ns')
            else:
                continue
        reason = accepted(gaps, row)
        row['accepted'] = reason
        if reason is None:
            problems.append(message + ', not accepted')
        else:
            print(f'timing comparison: {message}, accepted: {reason}')
    return problems


def text(value):
    return '-' if value is None else f'{value:+.3f}'


def picoseconds(values):
    values = [value for value in values if value is not None]
    return '-' if not values else f'{max(values) * 1000:+.1f}'


def write_rst(path, rows, run):
    header = [['Mode', 'Corner', 'Interface', 'Late', 'Late', 'Early', 'Early', 'Most', 'Most'],
              ['', '', '', 'flat', 'view', 'flat', 'view', 'optimistic', 'pessimistic'],
              ['', '', '', '(ns)', '(ns)', '(ns)', '(ns)', '(ps)', '(ps)']]
    body = []
    grouped = {}
    for row in rows:
        grouped.setdefault((row['mode'], row['corner'], row['interface']), []).append(row)
    for (mode, corner, interface), found in grouped.items():
        at_buf_4 = {'late': {}, 'early': {}}
        for row in found:
            if row['point'] == 'buf_4':
                at_buf_4['late' if row['check'] in LATE_CHECKS else 'early'] = row
        cells = [mode, PVT[corner], interface]
        for side in ('late', 'early'):
            cells += [text(at_buf_4[side].get('flat')), text(at_buf_4[side].get('view'))]
        cells += [picoseconds(row.get('optimism') for row in found),
                  picoseconds(row.get('pessimism') for row in found)]
        if any(row.get('only') for row in found):
            cells[-1] += ' (one side only)'
        if any(row.get('accepted') for row in found):
            cells[-1] += ' (accepted)'
        body.append(cells)
    widths = [max(len(line[index]) for line in header + body) for index in range(len(header[0]))]
    rule = '  '.join('=' * width for width in widths)
    lines = [
        '.. Written by scripts/handoff_compare.py. Do not edit.',
        '',
        f'The table below gives the worst slack of each interface and reset pin at the test top in the {run},',
        'flat on the block netlist with the hand-off parasitics and through the timing view of the same',
        'mode and corner. Late is setup or recovery and early hold or removal, at the buf_4 point. The last',
        'two columns give how far the view came out above (optimistic) and below (pessimistic) flat slack',
        'at any of the five points. A dash marks a check with no timed path in that mode.',
        '',
        rule,
    ]
    lines += ['  '.join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() for cells in header]
    lines.append(rule)
    lines += ['  '.join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() for cells in body]
    lines.append(rule)
    with open(path, 'w') as file:
        file.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sta', default='sta')
    parser.add_argument('--kit', help='libs.ref of sky130A')
    parser.add_argument('--views', help='run-time SRAM views of the flow')
    parser.add_argument('--constraints', help='folder of the project constraints')
    parser.add_argument('--handoff', help='folder of the hand-off views')
    parser.add_argument('--libraries', help='folder of other timing views to compare in their place')
    parser.add_argument('--reuse-flat', help='work folder of an earlier comparison whose flat sessions stand')
    parser.add_argument('--points', default=os.path.join(ROOT, 'handoff', 'table_points.txt'))
    parser.add_argument('--work', help='folder for logs and rows')
    parser.add_argument('--threads', type=int, default=4, help='sessions at a time, one thread each')
    parser.add_argument('--table-only', help='rows of an earlier comparison to judge again')
    parser.add_argument('--gaps', required=True, help='accepted gaps, each with its cause')
    parser.add_argument('--run', required=True)
    parser.add_argument('--rst', required=True)
    parser.add_argument('--rounding', type=float, default=0.001, help='ns a view may lie above flat slack')
    parser.add_argument('--pessimism', type=float, default=0.020, help='ns an interface may lie below flat slack')
    parser.add_argument('--reset-bound', type=float, default=0.010, help='ns a reset pin may lie below flat slack')
    args = parser.parse_args()

    problems = []
    try:
        gaps = read_gaps(args.gaps)
        if args.table_only:
            with open(args.table_only, newline='') as file:
                rows = [{key: (None if row[key] in ('', 'none') else float(row[key])) if key in ('flat', 'view')
                         else row[key] for key in FIELDS} for row in csv.DictReader(file)]
        else:
            if not all((args.kit, args.views, args.constraints, args.handoff, args.work)):
                raise Failure('--kit, --views, --constraints, --handoff and --work are needed to measure')
            os.makedirs(args.work, exist_ok=True)
            args.axes, args.loads, _ = read_points(args.points)
            rows, problems = measure(args)
            with open(os.path.join(args.work, 'rows.csv'), 'w', newline='') as file:
                writer = csv.DictWriter(file, FIELDS, extrasaction='ignore', lineterminator='\n')
                writer.writeheader()
                writer.writerows({key: ('none' if row[key] is None else row[key]) for key in FIELDS} for row in rows)
        if not rows:
            raise Failure('no interface was compared')
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f'timing comparison: {error}')
        print('TIMINGCOMPARE FAIL')
        return 1

    problems += judge(rows, gaps, args)
    write_rst(args.rst, rows, args.run)
    for problem in problems:
        print(f'timing comparison: {problem}')
    optimism = [row['optimism'] for row in rows if row.get('optimism') is not None]
    pessimism = [row['pessimism'] for row in rows if row.get('pessimism') is not None]
    resets = len([row for row in rows if '/' in row['interface']])
    print(f'timing comparison: {len(rows)} checks ({resets} on reset pins), most optimistic '
          f'{max(optimism, default=0) * 1000:+.1f} ps, most pessimistic {max(pessimism, default=0) * 1000:+.1f} ps, '
          f'{len(problems)} not accepted')
    print('TIMINGCOMPARE ' + ('FAIL' if problems else 'PASS'))
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
