#!/usr/bin/env python3
# ============================================================================
# own_sim_check.py
# Poppy SDF annotation and timing-check verdicts
# ============================================================================

import argparse
import re
import sys

SDF_LINE = re.compile(r"^\[sdf\] (\S+) \((\w+), scope (\S+)\): (.*)$", re.M)
TCHK_LINE = re.compile(r"^\[tchk\] timing checks \(([^,]+), unit 1ps\): (\d+) violation\(s\) on (\d+) instance\(s\)$", re.M)
REPORT_HEADER = "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by"

COUNTS = [
    ("cells",        r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)"),
    ("IOPATH",       r"IOPATH (\d+) \((\d+) applied\)"),
    ("INTERCONNECT", r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)"),
    ("TIMINGCHECK",  r"TIMINGCHECK (\d+) \((\d+) applied\)"),
    ("skipped",      r"skipped constructs (\d+)"),
    ("errors",       r"parse errors (\d+)"),
    ("macros",       r"macro shells: (\d+)/(\d+) matched"),
]


# Every SDF row must land: all cells and macros matched, every IOPATH,
# INTERCONNECT and TIMINGCHECK applied, nothing skipped or unparsed
def annotation(log_path, sdf_path):
    text = open(log_path).read()
    lines = [m for m in SDF_LINE.finditer(text) if m.group(1) == sdf_path]
    if len(lines) != 1:
        return [f"{len(lines)} annotation lines for {sdf_path}"], ""
    body = lines[0].group(4)
    found = {}
    faults = []
    for name, pattern in COUNTS:
        match = re.search(pattern, body)
        if not match:
            faults.append(f"no {name} count in the annotation line")
            continue
        found[name] = [int(value) for value in match.groups()]
    if faults:
        return faults, ""
    matched, cells, missing, mismatched = found["cells"]
    if matched != cells or missing or mismatched:
        faults.append(f"cells {matched}/{cells} matched, {missing} not found, {mismatched} of another type")
    for name in ("IOPATH", "TIMINGCHECK"):
        total, applied = found[name]
        if applied != total or total == 0:
            faults.append(f"{name} {applied} of {total} applied")
    total, applied, unresolved = found["INTERCONNECT"]
    if applied != total or unresolved or total == 0:
        faults.append(f"INTERCONNECT {applied} of {total} applied, {unresolved} unresolved")
    if found["skipped"][0] or found["errors"][0]:
        faults.append(f"{found['skipped'][0]} constructs skipped, {found['errors'][0]} parse errors")
    shells, macros = found["macros"]
    if shells != macros:
        faults.append(f"macros {shells}/{macros} matched")
    summary = (f"{lines[0].group(2).lower()} delays: cells {matched}/{cells}, IOPATH {found['IOPATH'][1]}, "
               f"INTERCONNECT {applied}, TIMINGCHECK {found['TIMINGCHECK'][1]}, macros {shells}/{macros}")
    return faults, summary


def read_exempt(path):
    entries = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, checks, _ = line.rstrip("\n").split("\t")
        entries[name] = set(checks.split(","))
    return entries


# Violations at listed crossing registers are excused, any other fails.
# Rows before the testbench starts to judge are counted apart.
def timing_checks(log_path, report_path, exempt_path, scope, from_ps):
    text = open(log_path).read()
    totals = TCHK_LINE.findall(text)
    if len(totals) != 1:
        return [f"{len(totals)} timing-check summaries in {log_path}"], 0, 0, 0
    mode, violations, _ = totals[0]
    if mode != "report-only":
        return [f"timing checks in mode {mode}"], 0, 0, 0
    lines = open(report_path).read().splitlines()
    if not lines or lines[0] != REPORT_HEADER:
        return [f"{report_path}: no report header"], 0, 0, 0
    rows = lines[1:]
    if len(rows) != int(violations):
        return [f"{len(rows)} report rows against {violations} violations"], 0, 0, 0
    entries = read_exempt(exempt_path)
    faults = []
    excused = 0
    early = 0
    for number, line in enumerate(rows, start=2):
        fields = line.split("\t")
        if len(fields) != 8 or not fields[0].isdigit():
            return [f"{report_path}:{number}: unparsed row"], 0, 0, 0
        instance, check = fields[1], fields[3]
        name = instance[len(scope) + 1:] if instance.startswith(scope + ".") else None
        if int(fields[0]) < from_ps:
            early += 1
        elif name is not None and check in entries.get(name, set()):
            excused += 1
        else:
            faults.append(f"{check} at {instance}, {fields[0]} ps, short by {fields[7]} ps")
    return faults, len(rows), excused, early


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--exempt", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--watch", required=True, help="simulator time in ns from which checks count")
    args = parser.parse_args()

    faults, summary = annotation(args.log, args.sdf)
    for fault in faults:
        print(f"ERROR annotation: {fault}")
    if summary:
        print(summary)
    try:
        from_ps = round(float(args.watch) * 1000)
    except ValueError:
        from_ps = None
    if from_ps is None or from_ps <= 0:
        print(f"ERROR timing check: no start time ({args.watch!r})")
        sys.exit(1)
    check_faults, rows, excused, early = timing_checks(args.log, args.report, args.exempt, args.scope, from_ps)
    for fault in check_faults[:10]:
        print(f"ERROR timing check: {fault}")
    print(f"timing checks: {rows} violations, {early} before {args.watch} ns, {excused} at crossing registers, "
          f"{rows - early - excused} elsewhere")
    sys.exit(1 if faults or check_faults else 0)


if __name__ == "__main__":
    main()
