#!/usr/bin/env python3
# ============================================================================
# handoff_tables.py
# Timing views as tables over transition points
# ============================================================================

import argparse
import concurrent.futures
import glob
import os
import shutil
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
SRAM_MASTERS = ('sky130_sram_2kbyte_1rw1r_32x512_8', 'sky130_sram_1kbyte_1rw1r_32x256_8')
PVT = {'slow': 'ss_100C_1v60', 'fast': 'ff_n40C_1v95', 'typical': 'tt_025C_1v80'}
MODES = ('hr', 'lr', 'shift')
RESET_PINS = 'sample_rst_n,sys_rst_n,ring_rst_n'


class Failure(Exception):
    pass


def read_points(path):
    """{corner: [transition points]}, the output loads and the early margin"""
    axes = {}
    loads = None
    margin = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split('#', 1)[0].split()
            if not words:
                continue
            try:
                values = [float(word) for word in words[1:]]
            except ValueError:
                raise Failure(f'{path}:{number}: unparsed line "{line.strip()}"')
            if words[0] == 'early_margin':
                if len(values) != 1 or not 0 <= values[0] < 0.02:
                    raise Failure(f'{path}:{number}: the early margin is one value under 0.02 ns')
                margin = words[1]
            elif words[0] == 'loads':
                if len(values) < 3 or values != sorted(set(values)):
                    raise Failure(f'{path}:{number}: the loads need three or more rising points')
                loads = words[1:]
            elif words[0] in PVT:
                if len(values) < 3 or values != sorted(set(values)):
                    raise Failure(f'{path}:{number}: an axis needs three or more rising points')
                axes[words[0]] = words[1:]
            else:
                raise Failure(f'{path}:{number}: unknown corner {words[0]}')
    if set(axes) != set(PVT) or not loads or margin is None:
        raise Failure(f'{path}: needs the points of {", ".join(PVT)}, the loads and the early margin')
    return axes, loads, margin


def libraries(args, corner):
    return ' '.join([f'{args.kit}/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{PVT[corner]}.lib'] +
                    [f'{args.views}/{master}.lib' for master in SRAM_MASTERS])


def timer_session(args, mode, corner, script, mark, output, **settings):
    env = dict(os.environ, MODE=mode, LIBERTY=libraries(args, corner), NETLIST=args.netlist,
               SPEF=os.path.join(args.spef_dir, f'demod_{corner}.spef'),
               CONSTRAINTS=os.path.abspath(args.constraints), OUTPUT=output, **settings)
    log = os.path.join(args.work, f'{mode}_{corner}_{mark.lower()}{settings.get("LOAD", "")}.log')
    command = [args.sta, '-no_splash', '-threads', '1', '-exit', os.path.join(SCRIPTS, script)]
    try:
        result = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f'{mode} {corner}: {error}')
    with open(log, 'w') as file:
        file.write(result.stdout)
    read = result.stdout.split(f'{mark}_READ_BEGIN', 1)[-1].split(f'{mark}_READ_END', 1)[0]
    complaints = [line for line in read.splitlines() if 'rror' in line]
    if result.returncode != 0 or f'{mark}_DONE' not in result.stdout or complaints:
        raise Failure(f'{mode} {corner}: the timer stopped or read with errors, see {log}')


def point_folder(args, mode, corner):
    output = os.path.join(args.work, f'{mode}_{corner}')
    os.makedirs(output, exist_ok=True)
    return output


def write_points(args, mode, corner, axis):
    """The models of a mode at every pair of transition points"""
    output = point_folder(args, mode, corner)
    timer_session(args, mode, corner, 'handoff_points.tcl', 'POINTS', output, AXIS=' '.join(axis))


def write_outputs(args, mode, corner, axis, load):
    """The clock-to-output times of a mode at one load, each in a session of its own"""
    output = point_folder(args, mode, corner)
    timer_session(args, mode, corner, 'handoff_outputs.tcl', 'OUTPUTS', output, AXIS=' '.join(axis), LOAD=load)


def merge(args, mode, corner, points, output, keep_reset_arcs=False):
    command = [sys.executable, os.path.join(SCRIPTS, 'liberty_tables.py'), '--points', points,
               '--outputs'] + sorted(glob.glob(os.path.join(os.path.dirname(points), 'outputs_*.txt'))) + [
               '--base', os.path.join(args.base_dir, f'demod_{mode}_{corner}.lib'), '--output', output,
               '--reset-pins', RESET_PINS, '--early-margin', args.early_margin, '--header', args.header,
               '--comment', args.comment]
    if keep_reset_arcs:
        command.append('--keep-reset-arcs')
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise Failure(f'{mode} {corner}: {result.stdout.strip()}')
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sta', default='sta')
    parser.add_argument('--kit', required=True, help='libs.ref of sky130A')
    parser.add_argument('--views', required=True, help='run-time SRAM views of the flow')
    parser.add_argument('--constraints', required=True, help='folder of the project constraints')
    parser.add_argument('--netlist', required=True, help='block netlist without fill')
    parser.add_argument('--spef-dir', required=True, help='folder of the hand-off parasitics')
    parser.add_argument('--base-dir', required=True, help="folder of the router's views of each mode and corner")
    parser.add_argument('--points', required=True, help='table points of each corner')
    parser.add_argument('--work', required=True)
    parser.add_argument('--output', required=True, help='folder of the merged views')
    parser.add_argument('--bad', required=True, help='folder of the views with the reset arcs as written')
    parser.add_argument('--single', required=True, help='folder of the models written at one point')
    parser.add_argument('--threads', type=int, default=4, help='sessions at a time, one thread each')
    args = parser.parse_args()

    try:
        axes, loads, args.early_margin = read_points(args.points)
        version = subprocess.run([args.sta, '-version'], stdout=subprocess.PIPE, text=True).stdout.strip()
        args.header = (f'Check arcs from write_timing_model of OpenSTA {version} at every pair of transition '
                       f'points, and clock-to-output arcs from its late and early arrivals at every pair of '
                       f'clock transition and load, merged into tables by scripts/liberty_tables.py, which '
                       f'also rewrote the checks of {RESET_PINS.replace(",", ", ")} as recovery and removal. '
                       f'Early times stand in the groups with an sdf_cond, {args.early_margin} ns earlier than measured. '
                       f"Pins, capacitances and limits from the router's timing model.")
        args.comment = 'write_timing_model at each transition point, merged by scripts/liberty_tables.py'
        os.makedirs(args.work, exist_ok=True)
        os.makedirs(args.bad, exist_ok=True)
        os.makedirs(args.single, exist_ok=True)
        for mode in MODES:
            for corner in PVT:
                output = point_folder(args, mode, corner)
                for name in os.listdir(output):
                    os.remove(os.path.join(output, name))
        jobs = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
            for corner in PVT:
                for mode in MODES:
                    jobs.append(pool.submit(write_points, args, mode, corner, axes[corner]))
                    jobs += [pool.submit(write_outputs, args, mode, corner, axes[corner], load) for load in loads]
            for job in jobs:
                job.result()
        points = {(mode, corner): os.path.join(args.work, f'{mode}_{corner}', 'points.txt')
                  for corner in PVT for mode in MODES}
        for (mode, corner), path in points.items():
            print(merge(args, mode, corner, path, os.path.join(args.output, f'demod_{mode}_{corner}.lib')))
            merge(args, mode, corner, path, os.path.join(args.bad, f'demod_{mode}_{corner}.lib'), True)
            shutil.copyfile(os.path.join(os.path.dirname(path), 'single_point.lib'),
                            os.path.join(args.single, f'demod_{mode}_{corner}.lib'))
    except (Failure, OSError) as error:
        print(f'timing views: {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
