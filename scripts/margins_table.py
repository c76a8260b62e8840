#!/usr/bin/env python3
# ============================================================================
# margins_table.py
# Margins of two sign-off runs of a layout, side by side
# ============================================================================

import argparse
import filecmp
import json
import os
import re
import subprocess
import sys

MODES = ["hr", "lr", "shift"]
SLOW = "ss_100C_1v60"
FAST = "ff_n40C_1v95"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Missing(Exception):
    pass


def fail(message):
    sys.exit(f"margins_table: {message}")


def read_text(path):
    if not os.path.isfile(path):
        raise Missing(f"no file {path}")
    with open(path) as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------

class Run:
    def __init__(self, folder):
        self.folder = folder
        self.report = json.loads(read_text(os.path.join(folder, "report.json")))
        for key in ("verdict", "figures", "checks"):
            if key not in self.report:
                raise Missing(f"{folder}/report.json has no {key}")

    def figure(self, name):
        if name not in self.report["figures"]:
            raise Missing(f"{self.folder}/report.json has no figure {name}")
        return self.report["figures"][name]

    def check(self, name):
        if name not in self.report["checks"]:
            raise Missing(f"{self.folder}/report.json has no check {name}")
        return self.report["checks"][name]

    def item(self, check, name):
        for item in self.check(check).get("items", []):
            if item["name"] == name:
                return item
        raise Missing(f"{self.folder}/report.json has no item {name} in check {check}")

    # The leading figure of an item's text, such as "4.7149 ns (at least 0), ..."
    def item_value(self, check, name, unit):
        text = self.item(check, name)["text"]
        match = re.match(r"(-?[0-9.]+(?:e[-+]?[0-9]+)?) " + re.escape(unit) + r"(?: |,|$)", text)
        if not match:
            raise Missing(f"{self.folder}: item {check} {name} does not start with a figure in {unit}: {text}")
        return float(match.group(1))

    # "N pins over; worst PIN X UNIT (at most L)" of the electrical check
    def worst_electrical(self, kind, unit):
        worst, over = None, 0
        for mode in MODES:
            text = self.item("electrical", f"{kind}/{mode}/{SLOW}")["text"]
            match = re.match(r"(\d+) pins over; worst \S+ ([0-9.]+) " + unit + r" \(at most ([0-9.]+)\)", text)
            if not match:
                raise Missing(f"{self.folder}: unparsed {kind} item of mode {mode}: {text}")
            over = max(over, int(match.group(1)))
            value = float(match.group(2))
            worst = value if worst is None else max(worst, value)
        return worst, over

    def input_setup(self, mode):
        path = os.path.join(self.folder, "timing", mode, SLOW, "sta.tsv")
        worst = None
        for line in read_text(path).splitlines():
            fields = line.split("\t")
            if fields[:4] == ["slack", "max", "setup", "0"] and "/" not in fields[6]:
                worst = float(fields[4]) if worst is None else min(worst, float(fields[4]))
        if worst is None:
            raise Missing(f"{path} has no setup row from an input port")
        return worst


# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

class Own:
    def __init__(self, folder):
        self.folder = folder
        self.tree = read_text(os.path.join(folder, "clock-tree-report.log"))
        if not re.search(r"^CLOCKTREE (PASS|FAIL)$", self.tree, re.M):
            raise Missing(f"{folder}/clock-tree-report.log ends without a verdict")
        self.switch = read_text(os.path.join(folder, "clock-switch-netlist.log"))

    def tree_figure(self, mode, name):
        match = re.search(rf"^CLOCKTREE {mode}\s+slow {re.escape(name)}\s+(-?[0-9.]+)\s", self.tree, re.M)
        if not match:
            raise Missing(f"{self.folder}/clock-tree-report.log has no {name} of mode {mode} at ss")
        return float(match.group(1))

    # The shortest phases over the seeds at ss
    def simulated_phases(self):
        seeds = re.findall(r"^ss seed (\d+): mux high ([0-9.]+) low ([0-9.]+) ns,.*, (PASS|FAIL)(?: \(.*\))?$", self.switch, re.M)
        if not seeds:
            raise Missing(f"{self.folder}/clock-switch-netlist.log has no seed at ss")
        return (min(float(seed[1]) for seed in seeds), min(float(seed[2]) for seed in seeds),
                sum(seed[3] == "PASS" for seed in seeds), len(seeds))


# ----------------------------------------------------------------------------
# Paths through the listed nets
# ----------------------------------------------------------------------------

def read_nets(path):
    nets = []
    for line in read_text(path).splitlines():
        if line.strip() and not line.startswith("#"):
            nets.append(line.split("\t")[0].strip())
    if not nets:
        fail(f"{path} lists no net")
    return nets


# Each layout is timed by eco_paths.tcl in every mode, on the run's own
# netlist and extraction. The script fails unless its setup figures equal
# the run's sign-off figures.
def time_run(run, args, folder, nets_file):
    os.makedirs(folder, exist_ok=True)
    for mode in MODES:
        environment = dict(os.environ,
                           MODE=mode, OUT_DIR=os.path.abspath(folder),
                           NETLIST=os.path.abspath(os.path.join(run.folder, "layout", "final.v")),
                           SPEF=os.path.abspath(os.path.join(run.folder, "parasitics", f"{SLOW}.spef")),
                           SIGNOFF_TSV=os.path.abspath(os.path.join(run.folder, "timing", mode, SLOW, "sta.tsv")),
                           LIBERTY=" ".join(os.path.abspath(path) for path in args.liberty),
                           NETS=os.path.abspath(nets_file))
        for name in ("CHANGES", "CONES", "SIDE"):
            environment.pop(name, None)
        log = os.path.join(folder, f"{mode}.log")
        print(f"margins_table: timing {run.folder} in mode {mode}, log in {log}", file=sys.stderr)
        with open(log, "w") as handle:
            done = subprocess.run([args.sta, "-no_splash", "-threads", str(args.threads), "-exit",
                                   os.path.join(ROOT, "scripts", "eco_paths.tcl")],
                                  cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout)
        if done.returncode != 0:
            fail(f"timing of {run.folder} in mode {mode} failed, see {log}")


class Paths:
    def __init__(self, folder, run, nets):
        self.folder = folder
        self.rows = {}
        for mode in MODES:
            path = os.path.join(folder, f"{mode}.tsv")
            rows = [line.split("\t") for line in read_text(path).splitlines()]
            checks = [row for row in rows if row[0] == "signoff"]
            if len(checks) != 2 or any(row[-1] != "PASS" for row in checks):
                raise Missing(f"{path} does not match the sign-off setup figures")
            files = [row[1] for row in rows if row[0] == "signoff_file"]
            theirs = os.path.join(run.folder, "timing", mode, SLOW, "sta.tsv")
            if len(files) != 1 or not filecmp.cmp(files[0], theirs, shallow=False):
                raise Missing(f"{path} was not matched to {theirs}")
            self.rows[mode] = rows
        for mode in MODES:
            found = {row[1] for row in self.rows[mode] if row[0] == "net"}
            missing = [net for net in nets if net not in found]
            if missing:
                raise Missing(f"{folder}/{mode}.tsv does not time {len(missing)} listed nets, first {missing[0]}")

    def worst(self, mode, label):
        for row in self.rows[mode]:
            if row[0] == "worst" and row[1] == label:
                return float(row[2])
        raise Missing(f"{self.folder}/{mode}.tsv has no worst {label}")

    # A slack, or the reason that there is none
    def net(self, mode, name):
        for row in self.rows[mode]:
            if row[0] == "net" and row[1] == name:
                if row[3] == "absent":
                    return "no net"
                if row[3] == "unconstrained":
                    return "untimed"
                return float(row[3])
        raise Missing(f"{self.folder}/{mode}.tsv has no row for net {name}")


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

def slack(value):
    return f"{value:+.3f}"


def plain(value):
    return f"{value:.3f}"


# Each row is a label, a source, and a function of (run, own checks, paths)
# that returns the value and its text
def table_rows(nets):
    rows = [("Sign-off verdict", "report",
             lambda run, own, paths: (run.report["verdict"], run.report["verdict"]))]
    for mode in MODES:
        rows.append((f"Setup at ss, flop to flop, {mode} (ns)", "own timing",
                     lambda run, own, paths, mode=mode: number(paths.worst(mode, "flop_to_flop"), slack)))
    for mode in MODES:
        rows.append((f"Setup at ss, input to register, {mode} (ns)", "sign-off timing",
                     lambda run, own, paths, mode=mode: number(run.input_setup(mode), slack)))
    for mode in MODES:
        rows.append((f"Hold at ff, {mode} (ns)", "report",
                     lambda run, own, paths, mode=mode: number(run.figure(f"hold_slack_{mode}_{FAST}_ns"), slack)))
    for mode in MODES:
        rows.append((f"Recovery at ss, {mode} (ns)", "report",
                     lambda run, own, paths, mode=mode: number(run.item_value("slack", f"recovery/{mode}/{SLOW}", "ns"), slack)))
    for mode in ("hr", "lr"):
        rows.append((f"Removal at ff, {mode} (ns)", "report",
                     lambda run, own, paths, mode=mode: number(run.item_value("slack", f"removal/{mode}/{FAST}", "ns"), slack)))
    for label, name in (("Local skew, sample, ss", "skew.sample"),
                        ("Port register latency, ss", "port_latency"),
                        ("Insertion, sample, ss", "insertion.sample")):
        for mode in MODES:
            rows.append((f"{label}, {mode} (ns)", "clock-tree report",
                         lambda run, own, paths, mode=mode, name=name: number(own.tree_figure(mode, name), plain)))
    rows.append(("Mux high / low, timed, ss, hr (ns)", "clock-tree report",
                 lambda run, own, paths: pair(own.tree_figure("hr", "mux_high"), own.tree_figure("hr", "mux_low"))))
    rows.append(("Mux high / low, simulated, ss (ns)", "clock-switch test", simulated))
    rows.append(("Clock-pin slew at tt (ps)", "report",
                 lambda run, own, paths: number(run.figure("clock_slew_ps"), lambda value: f"{value:.2f}")))
    rows.append(("Worst slew at ss (ns), pins over", "report", lambda run, own, paths: electrical(run, "slew", "ns")))
    rows.append(("Worst load at ss (fF), pins over", "report", lambda run, own, paths: electrical(run, "capacitance", "fF")))
    for rail in ("vccd1", "vssd1"):
        rows.append((f"Static IR drop, {rail} (%)", "report",
                     lambda run, own, paths, rail=rail: number(run.item_value("ir", f"drop/{rail}", "%"),
                                                           lambda value: f"{value:.4f}")))
    rows.append(("DRC markers", "report", drc))
    rows.append(("LVS", "report", lvs))
    for net in nets:
        rows.append((f"Through {net}, hr / lr / shift (ns)", "own timing",
                     lambda run, own, paths, net=net: through(paths, net)))
    return rows


def number(value, style):
    return value, style(value)


def pair(high, low):
    return (high, low), f"{high:.3f} / {low:.3f}"


def simulated(run, own, paths):
    high, low, passed, seeds = own.simulated_phases()
    return (high, low), f"{high:.3f} / {low:.3f}, {passed} of {seeds} seeds pass"


def electrical(run, kind, unit):
    worst, over = run.worst_electrical(kind, unit)
    return (worst, over), f"{worst:g}, {over} over"


def drc(run, own, paths):
    count = run.figure("drc_violations")
    return count, f"{count}, {run.check('drc')['status']}"


def lvs(run, own, paths):
    check = run.check("lvs")
    items = check.get("items", [])
    if not items:
        raise Missing(f"{run.folder}/report.json has no LVS items")
    failed = [item["name"] for item in items if item["status"] != "pass"]
    text = "clean" if check["status"] == "pass" and not failed else f"{len(failed)} of {len(items)} items fail"
    return text, text


def through(paths, net):
    values = [paths.net(mode, net) for mode in MODES]
    return tuple(values), " / ".join(slack(value) if isinstance(value, float) else value for value in values)


# Differences of times, in rows that end with (ns), are given in ps below
# 1 ns. A net that only one layout holds is named as added or removed.
def change(before, after, in_ns):
    if before == after:
        return "same"
    if isinstance(before, tuple) and isinstance(after, tuple) and len(before) == len(after):
        parts = [change(old, new, in_ns) for old, new in zip(before, after)]
        return parts[0] if len(set(parts)) == 1 else " / ".join(parts)
    if before == "no net":
        return "net added"
    if after == "no net":
        return "net removed"
    if isinstance(before, (int, float)) and isinstance(after, (int, float)):
        difference = after - before
        if in_ns:
            return f"{difference * 1e3:+.1f} ps" if abs(difference) < 1 else f"{difference:+.3f} ns"
        return f"{difference:+.4g}"
    return "differs"


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def render(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in body] + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="sign-off output folder of the run before")
    parser.add_argument("--after", required=True, help="sign-off output folder of the run after")
    parser.add_argument("--before-label", required=True)
    parser.add_argument("--after-label", required=True)
    parser.add_argument("--before-own", help="own-check folder of the layout before")
    parser.add_argument("--after-own", help="own-check folder of the layout after")
    parser.add_argument("--nets", required=True, help="nets to time, one a line")
    parser.add_argument("--before-paths", help="eco_paths.tcl output of the layout before, instead of timing it")
    parser.add_argument("--after-paths", help="eco_paths.tcl output of the layout after, instead of timing it")
    parser.add_argument("--work", help="folder for the timing of both layouts")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--liberty", nargs="+", help="libraries that sign-off's timing reads")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one mode's timing")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    nets = read_nets(args.nets)
    sides = []
    try:
        for name, folder, own_folder, paths_folder, label in (
                ("before", args.before, args.before_own, args.before_paths, args.before_label),
                ("after", args.after, args.after_own, args.after_paths, args.after_label)):
            run = Run(folder)
            if paths_folder is None:
                if not args.work or not args.liberty:
                    fail(f"give --{name}-paths, or --work and --liberty to time the {name} layout")
                paths_folder = os.path.join(args.work, name)
                time_run(run, args, paths_folder, args.nets)
            own = Own(own_folder) if own_folder else None
            sides.append((run, own, Paths(paths_folder, run, nets), label))

        for net in nets:
            if all(paths.net(mode, net) == "no net" for _, _, paths, _ in sides for mode in MODES):
                fail(f"net {net} is in neither layout")

        body = []
        for label, source, measure in table_rows(nets):
            values, texts = [], []
            for run, own, paths, _ in sides:
                if own is None and source in ("clock-tree report", "clock-switch test"):
                    values.append(None)
                    texts.append("not run")
                    continue
                value, text = measure(run, own, paths)
                values.append(value)
                texts.append(text)
            difference = "n/a" if None in values else change(*values, label.endswith("(ns)"))
            body.append([label, texts[0], texts[1], difference, source])
    except Missing as missing:
        fail(str(missing))
    except subprocess.TimeoutExpired as expired:
        fail(f"timing ran out of time: {expired}")

    header = ["Figure", sides[0][3], sides[1][3], "Change", "Source"]
    with open(args.output, "w") as handle:
        handle.write(f".. Written by scripts/margins_table.py from {args.before} and {args.after}; "
                     f"not edited by hand.\n\n")
        handle.write(render(header, body) + "\n")
    print(open(args.output).read())


if __name__ == "__main__":
    main()
