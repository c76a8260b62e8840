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
SRAM_MASTERS = ('sky130_sram_2kbyte_1rw1r_32x512_8', 'sky130_sram_1kbyte_1rw1r_32x256_8')
PVT = {'slow': 'ss_100C_1v60', 'fast': 'ff_n40C_1v95', 'typical': 'tt_025C_1v80'}
MODES = ('hr', 'lr', 'shift')
CHECKS = ('setup', 'hold')
FIELDS = ['mode', 'corner', 'interface', 'check', 'flat', 'view']


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def session(args, mode, corner, kind):
    """Worst slack of each interface and check, or None where no path is timed"""
    handoff = args.handoff
    env = dict(os.environ, MODE=mode, KIND=kind, CONSTRAINTS=os.path.abspath(args.constraints),
               TEST_TOP=os.path.join(ROOT, 'handoff', 'test_top.tcl'),
               LIBERTY=' '.join([f'{args.kit}/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{PVT[corner]}.lib'] +
                                [f'{args.views}/{master}.lib' for master in SRAM_MASTERS]))
    if kind == 'view':
        env.update(BLOCK_LIBERTY=os.path.join(handoff, f'demod_{mode}_{corner}.lib'), TOP=write_top(args))
    else:
        env.update(NETLIST=os.path.join(handoff, 'demod_without_fill.v'),
                   SPEF=os.path.join(handoff, f'demod_{corner}.spef'))
    log = os.path.join(args.work, f'{kind}_{mode}_{corner}.log')
    command = [args.sta, '-no_splash', '-threads', '1', '-exit', os.path.join(SCRIPTS, 'handoff_compare.tcl')]
    try:
        result = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f'{kind} {mode} {corner}: {error}')
    with open(log, 'w') as file:
        file.write(result.stdout)
    if result.returncode != 0 or 'COMPARE_DONE' not in result.stdout:
        raise Failure(f'{kind} {mode} {corner}: the timer stopped, see {log}')
    read = result.stdout.split('COMPARE_READ_BEGIN', 1)[-1].split('COMPARE_READ_END', 1)[0]
    errors = [line for line in read.splitlines() if re.search(r'\berror\b', line, re.IGNORECASE)]
    if errors:
        raise Failure(f'{kind} {mode} {corner}: {errors[0]}')
    slacks = {}
    for line in result.stdout.splitlines():
        if not line.startswith('slack '):
            continue
        words = line.split()
        if len(words) < 4:
            raise Failure(f'{kind} {mode} {corner}: unparsed line "{line}"')
        slacks[(words[1], words[2])] = None if words[3] == 'none' else float(words[3])
    if not slacks:
        raise Failure(f'{kind} {mode} {corner}: no slack reported, see {log}')
    return slacks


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
                    jobs[(mode, corner, kind)] = pool.submit(session, args, mode, corner, kind)
    rows = []
    for mode in MODES:
        for corner in PVT:
            flat = jobs[(mode, corner, 'flat')].result()
            view = jobs[(mode, corner, 'view')].result()
            if set(flat) != set(view):
                raise Failure(f'{mode} {corner}: the two runs report other interfaces')
            for interface, check in flat:
                rows.append({'mode': mode, 'corner': corner, 'interface': interface, 'check': check,
                             'flat': flat[(interface, check)], 'view': view[(interface, check)]})
    return rows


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


def judge(rows, gaps, tolerance):
    problems = []
    for row in rows:
        flat, view = row['flat'], row['view']
        where = f"{row['mode']} {row['corner']} {row['interface']} {row['check']}"
        if flat is None and view is None:
            row['gap'] = None
            continue
        if flat is None or view is None:
            row['gap'] = float('inf')
            message = f'{where}: timed only {"through the view" if flat is None else "flat"}'
        else:
            row['gap'] = abs(flat - view)
            message = f'{where}: gap of {row["gap"] * 1000:.1f} ps, flat {flat:+.3f} ns, view {view:+.3f} ns'
        if row['gap'] <= tolerance + 1e-9:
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


def write_rst(path, rows, run):
    header = [['Mode', 'Corner', 'Interface', 'Setup flat', 'Setup view', 'Hold flat', 'Hold view', 'Largest'],
              ['', '', '', '(ns)', '(ns)', '(ns)', '(ns)', 'gap (ps)']]
    body = []
    grouped = {}
    for row in rows:
        grouped.setdefault((row['mode'], row['corner'], row['interface']), {})[row['check']] = row
    for (mode, corner, interface), checks in grouped.items():
        gaps = [checks[check].get('gap') for check in CHECKS if check in checks]
        gaps = [gap for gap in gaps if gap is not None]
        largest = '-' if not gaps else ('only one' if max(gaps) == float('inf') else f'{max(gaps) * 1000:.1f}')
        if any(checks[check].get('accepted') for check in checks):
            largest += ' (accepted)'
        cells = [mode, PVT[corner], interface]
        for check in CHECKS:
            row = checks.get(check, {})
            cells += [text(row.get('flat')), text(row.get('view'))]
        body.append(cells + [largest])
    widths = [max(len(line[index]) for line in header + body) for index in range(len(header[0]))]
    rule = '  '.join('=' * width for width in widths)
    lines = [
        '.. Written by scripts/handoff_compare.py. Do not edit.',
        '',
        f'The table below gives the worst slack of each interface at the test top in the {run},',
        'flat on the block netlist with the hand-off parasitics and through the timing view of',
        'the same mode and corner. A dash marks an interface with no timed path in that mode.',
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
    parser.add_argument('--work', help='folder for logs and rows')
    parser.add_argument('--threads', type=int, default=4, help='sessions at a time, one thread each')
    parser.add_argument('--table-only', help='rows of an earlier comparison to judge again')
    parser.add_argument('--gaps', required=True, help='accepted gaps, each with its cause')
    parser.add_argument('--run', required=True)
    parser.add_argument('--rst', required=True)
    parser.add_argument('--tolerance', type=float, default=0.010, help='ns')
    args = parser.parse_args()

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
            rows = measure(args)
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

    problems = judge(rows, gaps, args.tolerance)
    write_rst(args.rst, rows, args.run)
    for problem in problems:
        print(f'timing comparison: {problem}')
    measured = [row['gap'] for row in rows if row.get('gap') not in (None, float('inf'))]
    print(f'timing comparison: {len(rows)} checks, largest gap {max(measured, default=0) * 1000:.1f} ps, '
          f'{len(problems)} not accepted')
    print('TIMINGCOMPARE ' + ('FAIL' if problems else 'PASS'))
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
