#!/usr/bin/env python3
# ============================================================================
# handoff_checks.py
# Reads every hand-off view back and records a verdict
# ============================================================================

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

from liberty_arcs import read_arcs

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
SRAM_MASTERS = ('sky130_sram_2kbyte_1rw1r_32x512_8', 'sky130_sram_1kbyte_1rw1r_32x256_8')
PVT = {'slow': 'ss_100C_1v60', 'fast': 'ff_n40C_1v95', 'typical': 'tt_025C_1v80'}
SUPPLIES = ('vccd1', 'vssd1')
SUPPLY_LAYERS = {'met4', 'met5'}
OBSTRUCTION_LAYERS = {'met1', 'met2', 'met3', 'met4'}
# Nothing that ties the constraints to this machine or to a tool
SDC_FORBIDDEN = re.compile(r'^\s*source\b|/opt/|/work/|/var/|/root/|/tmp/|/home/|^#.*(generated|created)[ -]by',
                           re.IGNORECASE | re.MULTILINE)
# The router resolves each port budget on its own register nearest the mean
# clock arrival, which lay up to 0.2 ps from the one that the timer picks
SLACK_TOLERANCE = 0.001


class Failure(Exception):
    pass


def run(command, log, env=None, cwd=None, timeout=900):
    """Runs a tool, keeps its output in log and returns it"""
    full_env = dict(os.environ)
    full_env.update(env or {})
    try:
        result = subprocess.run(command, env=full_env, cwd=cwd, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f'{command[0]} timed out after {timeout} s')
    except OSError as error:
        raise Failure(f'{command[0]} did not start: {error}')
    with open(log, 'w') as file:
        file.write(result.stdout)
    if result.returncode != 0:
        raise Failure(f'{os.path.basename(command[0])} exited {result.returncode}, see {log}')
    return result.stdout


def between(text, name):
    """Lines a tool printed while it read a view, or a failure if it never finished"""
    begin, end = f'{name}_BEGIN', f'{name}_END'
    if begin not in text or end not in text:
        raise Failure(f'the read did not finish ({end} missing)')
    return text.split(begin, 1)[1].split(end, 1)[0]


def complaints(text):
    return [line for line in text.splitlines() if re.search(r'\b(warning|error)\b', line, re.IGNORECASE)]


def field(text, pattern, cast=str):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise Failure(f'no line matching "{pattern}" in the report')
    return cast(match.group(1))


def require(condition, message):
    if not condition:
        raise Failure(message)


def fail(message):
    raise Failure(message)


def need_file(path, what='a view'):
    if not path:
        raise Failure(f'{what} is not given')
    if not os.path.isfile(path):
        raise Failure(f'{path} is missing')


# ----------------------------------------------------------------------------
# Inputs shared by several checks
# ----------------------------------------------------------------------------

def layout_masters(def_path):
    """Instance count and masters of the released layout"""
    count = 0
    masters = set()
    inside = False
    with open(def_path) as file:
        for line in file:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside and line.lstrip().startswith('- '):
                words = line.split()
                masters.add(words[2])
                count += 1
    return count, masters


def lef_size(path):
    need_file(path)
    with open(path) as file:
        match = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', file.read(), re.MULTILINE)
    require(match, f'no SIZE in {path}')
    return float(match.group(1)), float(match.group(2))


def sdc_clocks(path):
    need_file(path, 'the constraints of the mode')
    with open(path) as file:
        clocks = re.findall(r'^create_clock -name (\S+) -period ([\d.]+)', file.read(), re.MULTILINE)
    require(clocks, f'no clock in {path}')
    return clocks


def write_top(netlist, path):
    """A top level with the block's ports, each wired straight to the block"""
    need_file(netlist)
    declarations = []
    with open(netlist) as file:
        for line in file:
            match = re.match(r'\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;', line)
            if match:
                if match.group(3) not in SUPPLIES:
                    declarations.append(match.groups())
            elif re.match(r'\s*sky130_', line):
                break
    require(declarations, f'no ports in {netlist}')
    names = [name for _, _, name in declarations]
    with open(path, 'w') as file:
        file.write(f'module chip_top ({", ".join(names)});\n')
        for direction, width, name in declarations:
            file.write(f'  {direction} {width or ""} {name};\n')
        connections = ',\n    '.join(f'.{name}({name})' for name in names)
        file.write(f'  demod u_demod (\n    {connections});\nendmodule\n')


# ----------------------------------------------------------------------------
# Checks, each returning its figure or raising Failure
# ----------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as file:
        for block in iter(lambda: file.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def signed_gds(args):
    """The GDS that the release's sign-off configuration names, and the hash its run recorded"""
    need_file(args.signoff_config, 'the sign-off configuration')
    need_file(args.signoff_report, 'the sign-off report')
    with open(args.signoff_config, 'rb') as file:
        path = tomllib.load(file).get('files', {}).get('gds')
    require(path, f'{args.signoff_config} names no files.gds')
    with open(args.signoff_report) as file:
        recorded = json.load(file).get('inputs', {}).get(path)
    require(recorded, f'{args.signoff_report} holds no hash of {path}')
    need_file(path, 'the signed-off GDS')
    return path, recorded


def check_gds(args, gds, work):
    need_file(gds)
    path, recorded = signed_gds(args)
    digest = sha256(gds)
    require(digest == recorded, f'sha256 {digest[:16]} differs from {recorded[:16]} of {path} that sign-off judged')
    require(sha256(path) == recorded, f'{path} changed since sign-off judged it')
    width, height = lef_size(args.lef)
    _, masters = layout_masters(args.layout_def)
    masters_file = os.path.join(work, 'gds_masters.txt')
    with open(masters_file, 'w') as file:
        file.write('\n'.join(sorted(masters)) + '\n')
    text = run([args.python_exe, os.path.join(SCRIPTS, 'gds_read.py'), '--gds', gds, '--top', 'demod',
                '--masters', masters_file], os.path.join(work, 'gds.log'))
    tops = field(text, r'^top cells (.*)$')
    require(tops.split() == ['demod'], f'top cells are {tops}')
    box = [float(value) for value in field(text, r'^box (.*)$').split()]
    require(all(abs(a - b) < 0.0005 for a, b in zip(box, (0, 0, width, height))),
            f'box {box} differs from the LEF SIZE {width} x {height}')
    missing = field(text, r'^masters \d+ missing (\d+)', int)
    require(missing == 0, f'{missing} masters of the layout are not in the GDS')
    srams = {master: field(text, rf'^placed {master} (\d+)', int) for master in SRAM_MASTERS}
    require(all(srams.values()), f'SRAMs not placed: {srams}')
    kit = len([master for master in masters if master.startswith('sky130_fd_sc_hd__')])
    return (f'sha256 {digest} of {path} as signed off, top demod, box {box[2]:.3f} x {box[3]:.3f} um '
            f'equal to the LEF SIZE, {sum(srams.values())} SRAMs, all {kit} kit masters of the layout present')


def block_session(args, liberty, mode, work, name):
    need_file(liberty)
    need_file(args.lef)
    clocks = sdc_clocks(args.sdc.get(mode, ''))
    port_clocks = {}
    for pin, clock, kind, _ in sorted(read_arcs(liberty)):
        if clock in dict(clocks) and re.match(r'(setup|recovery|rising_edge|falling_edge)', kind):
            port_clocks.setdefault(pin, clock)
    require(port_clocks, 'no port of the view is timed against a clock')
    top = os.path.join(work, 'chip_top.v')
    if not os.path.isfile(top):
        write_top(args.top_ports, top)
    env = {'TECH_LEF': args.tech_lef, 'BLOCK_LEF': args.lef, 'BLOCK_LIBERTY': liberty, 'TOP': top,
           'CLOCKS': ' '.join(f'{clock} {period}' for clock, period in clocks),
           'PORT_CLOCKS': ' '.join(f'{{{pin}}} {clock}' for pin, clock in port_clocks.items())}
    text = run([args.openroad, '-no_splash', '-threads', str(args.threads), '-exit',
                os.path.join(SCRIPTS, 'handoff_block.tcl')], os.path.join(work, f'{name}.log'), env)
    read = between(text, 'BLOCK_READ')
    errors = [line for line in complaints(read) if re.search(r'error', line, re.IGNORECASE)]
    require(not errors, f'read: {errors[0] if errors else ""}')
    return text


def check_lef(args, text):
    width, height = (float(value) for value in field(text, r'^size (.*)$').split())
    for supply in SUPPLIES:
        shapes, layers = field(text, rf'^(supply {supply} \w+ \d+ shapes on .*)$').split(' shapes on ')
        require(SUPPLY_LAYERS <= set(layers.split()), f'{supply} has shapes on {layers} only')
    obstructions = set(field(text, r'^obstructions(.*)$').split())
    require(obstructions == OBSTRUCTION_LAYERS, f'obstructions on {" ".join(sorted(obstructions))}')
    missing = field(text, r'^pins missing in lef (\d+)', int)
    names = field(text, r'^pins missing in lef \d+ ?(.*)$')
    require(missing == 0, f'{missing} pins of the timing view missing: {names}')
    extra = field(text, r'^pins missing in liberty (\d+)', int)
    require(extra == 0, f'{extra} pins missing in the timing view')
    pins = field(text, r'^pins lef (\d+)', int)
    shapes = sum(field(text, rf'^supply {supply} \w+ (\d+) shapes', int) for supply in SUPPLIES)
    return (f'SIZE {width:.3f} x {height:.3f} um, {pins} signal pins, vccd1 and vssd1 with {shapes} '
            f'shapes on met4 and met5, obstructions on met1 to met4')


def second_read(args, liberty, work, name):
    """The view read alone by the router, whose reader is not the writer's"""
    text = run([args.pnr, '-no_splash', '-exit', os.path.join(SCRIPTS, 'handoff_liberty.tcl')],
               os.path.join(work, f'{name}.log'), {'BLOCK_LIBERTY': liberty})
    read = between(text, 'LIBERTY_READ')
    errors = [line for line in complaints(read) if re.search(r'error', line, re.IGNORECASE)]
    require(not errors, f'read by the router: {errors[0] if errors else ""}')
    require(field(text, r'^cells (\d+)', int) == 1, 'the router finds no cell demod in the view')
    return field(text, r'^pins (\d+)', int)


def check_liberty(args, text, second):
    missing = field(text, r'^pins missing in lef (\d+)', int)
    require(missing == 0, f'{missing} pins have no LEF pin')
    figures = []
    for delay, label in (('max', 'setup'), ('min', 'hold')):
        require(f'no {delay} path' not in text, f'no {label} path at the test top')
        slack = field(text, rf'^worst {delay} slack (\S+)', float)
        start = field(text, rf'^worst {delay} slack \S+ from (\S+)')
        end = field(text, rf'^worst {delay} slack \S+ from \S+ to (\S+)')
        require(start.startswith('u_demod/') or end.startswith('u_demod/'),
                f'worst {label} path does not pass the block')
        figures.append(f'{label} {slack:+.3f} ns')
    pins = field(text, r'^pins lef \d+ liberty (\d+)', int)
    read = second.result()
    require(read >= pins, f'the router reads {read} pins where the timer links {pins}')
    return (f'{pins} pins linked under a test top, worst {" and ".join(figures)} at the block pins, '
            f'read alone by the router ({read} pins with buses)')


def check_netlist(args, kind, netlist, work):
    need_file(netlist)
    kit = args.kit
    lefs = [args.tech_lef, f'{kit}/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef'] + \
           [f'{kit}/sky130_sram_macros/lef/{master}.lef' for master in SRAM_MASTERS]
    libraries = [f'{kit}/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib'] + \
                [f'{kit}/sky130_sram_macros/lib/{master}_TT_1p8V_25C.lib' for master in SRAM_MASTERS]
    env = {'LEF': ' '.join(lefs), 'LIBERTY': ' '.join(libraries), 'NETLIST': netlist,
           'SUPPLIES': ' '.join(SUPPLIES)}
    text = run([args.openroad, '-no_splash', '-threads', str(args.threads), '-exit',
                os.path.join(SCRIPTS, 'handoff_netlist.tcl')], os.path.join(work, f'netlist_{kind}.log'), env)
    read = between(text, 'NETLIST_READ')
    errors = [line for line in complaints(read) if re.search(r'error', line, re.IGNORECASE)]
    require(not errors, f'link: {errors[0] if errors else ""}')
    instances = field(text, r'^instances (\d+)', int)
    macros = field(text, r'^macros (\d+)', int)
    physical = field(text, r'^fill and tap (\d+)', int)
    untimed = field(text, r'^without liberty (\d+)', int)
    supplies = field(text, r'^supply ports (\d+)', int)
    require(instances > 0 and macros == 9, f'{instances} instances, {macros} SRAMs')
    if kind == 'with_fill_power':
        layout_count, _ = layout_masters(args.layout_def)
        require(instances == layout_count, f'{instances} instances against {layout_count} in the layout')
        require(supplies == len(SUPPLIES), f'{supplies} supply ports')
        ports = field(text, r'^supply ports \d+ \((.*)\)$')
        return f'{instances} instances, all resolved, equal to the layout, {physical} fill and tap, supply ports {ports}'
    require(physical == 0, f'{physical} fill and tap cells')
    require(untimed == 0, f'{untimed} instances without a timing view')
    return f'{instances} instances, all resolved and timed, no fill or tap, {macros} SRAMs'


def corner_libraries(args, corner):
    return [f'{args.kit}/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{PVT[corner]}.lib'] + \
           [f'{args.views}/{master}.lib' for master in SRAM_MASTERS]


def check_spef(args, corner, spef, work):
    need_file(spef)
    netlist = args.netlist.get('without_fill', '')
    need_file(netlist, 'the netlist without fill')
    env = {'LIBERTY': ' '.join(corner_libraries(args, corner)), 'NETLIST': netlist, 'SPEF': spef}
    text = run([args.sta, '-no_splash', '-threads', str(args.threads), '-exit',
                os.path.join(SCRIPTS, 'handoff_spef.tcl')], os.path.join(work, f'spef_{corner}.log'), env)
    read = complaints(between(text, 'SPEF_READ'))
    require(not read, f'read: {read[0] if read else ""}')
    unannotated = field(text, r'^unannotated drivers with load (\d+)', int)
    require(unannotated == 0, f'{unannotated} loaded drivers without parasitics')
    nets = field(text, r'^nets (\d+)', int)
    idle = field(text, r'^drivers without load (\d+)', int)
    return f'{nets} nets read, every loaded driver annotated ({idle} drivers with no load)'


def timing_figures(text):
    slacks = {}
    for corner, delay, value in re.findall(r'^slack (\w+) (\w+) \S+\s+(\S+)$', text, re.MULTILINE):
        slacks.setdefault((corner, delay), []).append(float(value))
    require(slacks, 'no slack reported')
    return ({key: sorted(values) for key, values in slacks.items()},
            field(text, r'^endpoints (\d+)', int), field(text, r'^unconstrained endpoints (\d+)', int))


def check_sdc(args, mode, sdc, work):
    need_file(sdc)
    with open(sdc) as file:
        content = file.read()
    found = SDC_FORBIDDEN.search(content)
    require(not found, f'ties to this machine: "{found.group(0).strip() if found else ""}"')

    netlist = args.netlist.get('without_fill', '')
    need_file(netlist, 'the netlist without fill')
    need_file(args.spef.get('slow', ''), 'the slow parasitics')
    need_file(args.spef.get('fast', ''), 'the fast parasitics')
    env = {'MODE': mode, 'NETLIST': os.path.abspath(netlist),
           'LIBERTY_SLOW': ' '.join(os.path.abspath(path) for path in corner_libraries(args, 'slow')),
           'LIBERTY_FAST': ' '.join(os.path.abspath(path) for path in corner_libraries(args, 'fast')),
           'SPEF_SLOW': os.path.abspath(args.spef['slow']), 'SPEF_FAST': os.path.abspath(args.spef['fast'])}
    env['LEF'] = ' '.join(os.path.abspath(path) for path in [args.tech_lef, f'{args.kit}/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef']
                          + [f'{args.views}/{master}.lef' for master in SRAM_MASTERS])
    command = [args.openroad, '-no_splash', '-threads', str(args.threads), '-exit',
               os.path.join(SCRIPTS, 'handoff_timing.tcl')]

    # The hand-off file alone in an empty folder
    alone = os.path.join(work, f'sdc_{mode}_alone')
    shutil.rmtree(alone, ignore_errors=True)
    os.makedirs(alone)
    shutil.copy(sdc, os.path.join(alone, os.path.basename(sdc)))
    text = run(command, os.path.join(work, f'sdc_{mode}_alone.log'),
               dict(env, PROJECT_SDC='0', SDC=os.path.basename(sdc)), cwd=alone)
    read = complaints(between(text, 'SDC_READ'))
    require(not read, f'read: {read[0] if read else ""}')
    handed, handed_endpoints, handed_unconstrained = timing_figures(text)

    project_sdc = os.path.abspath(os.path.join(args.constraints, f'demod_{mode}.sdc'))
    text = run(command, os.path.join(work, f'sdc_{mode}_project.log'), dict(env, PROJECT_SDC='1', SDC=project_sdc))
    project, project_endpoints, project_unconstrained = timing_figures(text)

    require(handed_endpoints == project_endpoints and handed_unconstrained == project_unconstrained,
            f'endpoints {handed_endpoints} ({handed_unconstrained} unconstrained) against '
            f'{project_endpoints} ({project_unconstrained})')
    require(handed.keys() == project.keys() and all(len(handed[key]) == len(project[key]) for key in handed),
            'path groups differ')
    gap = max(abs(a - b) for key in handed for a, b in zip(handed[key], project[key]))
    require(gap <= SLACK_TOLERANCE, f'worst slack of a path group {gap * 1000:.1f} ps off the project constraints')
    groups = len(handed[('slow', 'max')])
    return (f'read alone, {handed_endpoints} endpoints ({handed_unconstrained} unconstrained) as with the '
            f'project constraints, worst slack of {groups} path groups within {gap * 1000:.1f} ps')


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def pairs(values, count):
    result = {}
    for value in values or []:
        parts = value.split(',', count - 1)
        if len(parts) != count:
            raise SystemExit(f'bad argument {value}')
        result[tuple(parts[:-1]) if count > 2 else parts[0]] = parts[-1]
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--output', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--sta', default='sta')
    parser.add_argument('--openroad', default='openroad')
    parser.add_argument('--pnr', required=True, help='the router, whose Liberty reader reads each view again')
    parser.add_argument('--python-exe', default='python3')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--jobs', type=int, default=3)
    parser.add_argument('--kit', required=True, help='libs.ref of sky130A')
    parser.add_argument('--views', required=True, help='run-time SRAM views of the flow')
    parser.add_argument('--layout-def', required=True)
    parser.add_argument('--constraints', required=True)
    parser.add_argument('--top-ports', required=True, help='netlist whose ports the test top takes')
    parser.add_argument('--gds')
    parser.add_argument('--release', required=True)
    parser.add_argument('--signoff-config', help='sign-off configuration of the release')
    parser.add_argument('--signoff-report', help='report.json of its sign-off run')
    parser.add_argument('--lef')
    parser.add_argument('--liberty', action='append', help='MODE,CORNER,FILE')
    parser.add_argument('--netlist', action='append', help='KIND,FILE')
    parser.add_argument('--spef', action='append', help='CORNER,FILE')
    parser.add_argument('--sdc', action='append', help='MODE,FILE')
    args = parser.parse_args()
    args.tech_lef = f'{args.kit}/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef'
    args.liberty = pairs(args.liberty, 3)
    args.netlist = pairs(args.netlist, 2)
    args.spef = pairs(args.spef, 2)
    args.sdc = pairs(args.sdc, 2)
    os.makedirs(args.work, exist_ok=True)

    # Each view, the name it is recorded under, and its check
    checks = []
    if args.gds:
        checks.append((os.path.basename(args.gds), lambda: check_gds(args, args.gds, args.work)))
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for (mode, corner), path in args.liberty.items():
            sessions[(mode, corner)] = pool.submit(block_session, args, path, mode, args.work,
                                                   f'block_{mode}_{corner}')

        def from_session(key, check):
            return lambda: check(args, sessions[key].result())

        if args.lef:
            first = ('hr', 'typical') if ('hr', 'typical') in sessions else next(iter(sessions), None)
            if first is None:
                checks.append((os.path.basename(args.lef), lambda: fail('no timing view given to read it with')))
            else:
                checks.append((os.path.basename(args.lef), from_session(first, check_lef)))
        for key, path in args.liberty.items():
            second = pool.submit(second_read, args, path, args.work, f'liberty_{key[0]}_{key[1]}')
            checks.append((os.path.basename(path),
                           lambda key=key, second=second: check_liberty(args, sessions[key].result(), second)))
        for kind, path in args.netlist.items():
            checks.append((os.path.basename(path), lambda kind=kind, path=path: check_netlist(args, kind, path, args.work)))
        for corner, path in args.spef.items():
            checks.append((os.path.basename(path), lambda corner=corner, path=path: check_spef(args, corner, path, args.work)))
        for mode, path in args.sdc.items():
            checks.append((os.path.basename(path), lambda mode=mode, path=path: check_sdc(args, mode, path, args.work)))

        futures = [(name, pool.submit(check)) for name, check in checks]
        lines = []
        failed = 0
        for name, future in futures:
            try:
                verdict, figure = 'PASS', future.result()
            except Failure as failure:
                verdict, figure = 'FAIL', str(failure)
            except Exception as error:
                verdict, figure = 'FAIL', f'check stopped: {error!r}'
            failed += verdict == 'FAIL'
            lines.append(f'{name:<28} {verdict}  {figure}')

    if not lines:
        lines = [f'{"no view given":<28} FAIL  nothing was checked']
        failed = 1
    passed = len(lines) - failed
    lines.insert(0, f'release {args.release}, layout {args.layout_def}')
    with open(args.output, 'w') as file:
        file.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    print(f'read checks: {passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
