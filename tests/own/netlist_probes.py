#!/usr/bin/env python3
# ============================================================================
# netlist_probes.py
# Testbench probes on the cell pins of a flat netlist
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|\w+)\s*\(", re.M)
REGISTER = re.compile(r"^(?P<base>.+?)(\[(?P<index>\d+)\])?\$_[A-Z0-9_]+_$")

# Macro, RTL path in the comment, netlist instance and pin. A register of
# the RTL is found by its name before the synthesis suffix ($_DFF_P_ and
# the like), a hand-placed kit cell by its own name.
PROBES = [
    ("PROBE_CLK_OUT",          "cell",     "u_clock_mux.u_output",                "Y"),
    ("PROBE_HR_ON",            "cell",     "u_clock_mux.u_hr_leg.u_on",           "Q"),
    ("PROBE_LR_ON",            "cell",     "u_clock_mux.u_lr_leg.u_on",           "Q"),
    ("PROBE_HR_GATE_ENABLE",   "cell",     "u_clock_mux.u_hr_leg.u_latch",        "Q"),
    ("PROBE_LR_GATE_ENABLE",   "cell",     "u_clock_mux.u_lr_leg.u_latch",        "Q"),
    ("PROBE_LEG_START_TOGGLE", "cells",    ["u_clock_mux.u_lr_leg.u_toggle",
                                            "u_clock_mux.u_hr_leg.u_toggle"],     "Q"),
    ("PROBE_RATE_SYNCED",      "cell",     "u_clock_mux.u_rate_second",           "Q"),
    ("PROBE_REQUEST",          "cell",     "u_clock_mux.u_request",               "Q"),
    ("PROBE_HR_SYNC_SECOND",   "cell",     "u_clock_mux.u_hr_leg.u_sync_second",  "Q"),
    ("PROBE_LR_SYNC_SECOND",   "cell",     "u_clock_mux.u_lr_leg.u_sync_second",  "Q"),
    ("PROBE_BUSY",             "register", "u_restart_control.state[3]",          "Q"),
    ("PROBE_RESTART",          "register", "u_restart_control.state[1]",          "Q"),
    ("PROBE_CFG_RATE",         "register", "u_restart_control.cfg_rate",          "Q"),
    ("PROBE_CFG_K",            "bus",      "u_restart_control.cfg_k",             "Q"),
    ("PROBE_CFG_G",            "bus",      "u_restart_control.cfg_g",             "Q"),
    ("PROBE_CFG_D",            "bus",      "u_restart_control.cfg_d",             "Q"),
    ("PROBE_CFG_N",            "bus",      "u_restart_control.cfg_n",             "Q"),
    ("PROBE_PORT_VALID",       "register", "u_input_stage.port_valid",            "Q"),
    ("PROBE_PORT_HOLD",        "register", "u_input_stage.port_hold",             "Q"),
    ("PROBE_RAMP_START",       "register", "u_input_stage.ramp_start[1]",         "Q"),
]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def pin_path(scope, instance, pin):
    return f"{scope}.{escaped(instance)}.{pin}"


def read_instances(path):
    with open(path) as file:
        text = file.read()
    cells = {}
    registers = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        cells[name] = match.group(1)
        found = REGISTER.match(name)
        if found:
            key = found.group("base") + (f"[{found.group('index')}]" if found.group("index") else "")
            registers.setdefault(key, []).append(name)
    return cells, registers


# Latest sample-domain sink at the slow corner over every mode
def far_sink(report_path):
    best = None
    lines = open(report_path).read().splitlines()
    pattern = re.compile(r"^CLOCKTREE\s+(\w+)\s+slow\s+insertion\.sample\s+([\d.]+)")
    for number, line in enumerate(lines):
        match = pattern.match(line)
        if not match:
            continue
        where = lines[number + 1] if number + 1 < len(lines) else ""
        place = re.match(r"^clock tree:\s+at\s+(\S+)/(\w+)$", where)
        if not place:
            raise SystemExit(f"{report_path}:{number + 2}: no sink after the insertion line")
        value = float(match.group(2))
        if best is None or value > best[0]:
            best = (value, match.group(1), place.group(1), place.group(2))
    if best is None:
        raise SystemExit(f"{report_path}: no slow insertion.sample line")
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    parser.add_argument("--scope", default="dut")
    parser.add_argument("--clock-report", help="clock-tree report that names the latest sample sink")
    parser.add_argument("--drop", action="append", default=[],
                        help="leave a probe's instance out, to see the run fail")
    args = parser.parse_args()

    cells, registers = read_instances(args.netlist)
    for name in args.drop:
        cells.pop(name, None)
        registers.pop(name, None)
    missing = []

    def cell(name):
        if name not in cells:
            missing.append(name)
            return None
        return name

    def register(name):
        names = registers.get(name, [])
        if len(names) != 1:
            missing.append(f"{name} ({len(names)} registers)")
            return None
        return names[0]

    lines = ["`define PROBES_DEFINED", "`define DUT_PARAMETERS", "`define STREAM_SAMPLE_EDGE posedge"]
    for macro, kind, target, pin in PROBES:
        if kind == "cell":
            instances = [cell(target)]
        elif kind == "cells":
            instances = [cell(name) for name in target]
        elif kind == "register":
            instances = [register(target)]
        else:
            indices = sorted(int(key[len(target) + 1:-1]) for key in registers
                             if key.startswith(target + "[") and key.endswith("]"))
            if not indices or indices != list(range(len(indices))):
                missing.append(f"{target} (bits {indices})")
                continue
            instances = [register(f"{target}[{index}]") for index in reversed(indices)]
        if None in instances:
            continue
        paths = [pin_path(args.scope, name, pin) for name in instances]
        text = paths[0] if len(paths) == 1 else "{" + ", ".join(paths) + "}"
        lines.append(f"`define {macro:<22} {text}")

    if args.clock_report:
        arrival, mode, instance, pin = far_sink(args.clock_report)
        if cell(instance):
            lines.append(f"`define {'PROBE_FAR_CLK':<22} {pin_path(args.scope, instance, pin)}")
            print(f"far pin: {instance}/{pin}, {arrival:.3f} ns at ss in mode {mode}")

    if missing:
        for name in missing:
            print(f"probe does not resolve: {name}")
        sys.exit(1)
    with open(args.output, "w") as file:
        file.write("// Generated by tests/own/netlist_probes.py from " + args.netlist + "\n")
        file.write("\n".join(lines) + "\n")
    print(f"probes: {len(lines) - 3} macros from {args.netlist}")


if __name__ == "__main__":
    main()
