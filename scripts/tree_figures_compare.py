#!/usr/bin/env python3
# ============================================================================
# tree_figures_compare.py
# Hand-off clock-tree figures against sign-off's clock figures
# ============================================================================

import argparse
import csv
import json
import os
import sys

MODE_CLOCKS = {
    "hr": ["clk_hr", "clk_lr", "clk_sys", "clk_ring"],
    "lr": ["clk_hr", "clk_lr", "clk_sys", "clk_ring"],
    "shift": ["scan_clk", "clk_hr", "clk_lr", "clk_sys", "clk_ring"],
}
SAMPLE_CLOCK = {"hr": "clk_hr", "lr": "clk_lr", "shift": "scan_clk"}
CORNERS = ["ss_100C_1v60", "ff_n40C_1v95", "tt_025C_1v80"]
PORT_REGISTERS = "u_input_stage.port_"

#   figure          header
FIGURES = [
    ("insertion_min", "Earliest"),
    ("insertion_max", "Latest"),
    ("mean", "Mean"),
    ("spread", "Spread"),
    ("port_latency", "Port register"),
]


class Problem(Exception):
    pass


# ----------------------------------------------------------------------------
# Sign-off figures
# ----------------------------------------------------------------------------

def signoff_sinks(folder, mode, corner):
    """Latency of every register clock pin, by clock, from the timing folder"""
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        raise Problem(f"{path} is missing")
    sinks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "sink":
                continue
            if len(fields) != 4:
                raise Problem(f"{path}:{number}: sink row with {len(fields)} fields")
            try:
                sinks.setdefault(fields[1], {})[fields[2]] = float(fields[3])
            except ValueError:
                raise Problem(f"{path}:{number}: latency {fields[3]} is not a number")
    if not sinks:
        raise Problem(f"{path} has no sink rows")
    return sinks


def signoff_figures(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Problem(f"{path} is missing")
    with open(path) as handle:
        report = json.load(handle)
    if "clocks" not in report.get("checks", {}):
        raise Problem(f"{path} has no clocks check")
    figures = {}
    for mode, clocks in MODE_CLOCKS.items():
        for corner in CORNERS:
            sinks = signoff_sinks(folder, mode, corner)
            for clock in clocks:
                pins = sinks.get(clock)
                if not pins:
                    raise Problem(f"sign-off has no sink of {clock} in mode {mode} at {corner}")
                name = f"clock_arrival_{clock}_{mode}_{corner}_ns"
                if name not in report["figures"]:
                    raise Problem(f"{path} has no figure {name}")
                values = list(pins.values())
                row = {
                    "insertion_min": min(values),
                    "insertion_max": max(values),
                    "mean": float(report["figures"][name]),
                    "spread": max(values) - min(values),
                    "port_latency": None,
                }
                if clock == SAMPLE_CLOCK[mode]:
                    ports = [value for pin, value in pins.items() if pin.startswith(PORT_REGISTERS)]
                    if not ports:
                        raise Problem(f"sign-off has no converter port register on {clock} in mode {mode} at {corner}")
                    row["port_latency"] = max(ports)
                figures[(mode, clock, corner)] = row
    return report.get("name", os.path.basename(folder)), figures


# ----------------------------------------------------------------------------
# Hand-off figures
# ----------------------------------------------------------------------------

def handoff_figures(path):
    if not os.path.isfile(path):
        raise Problem(f"{path} is missing")
    figures = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            key = (row["mode"], row["clock"], row["corner"])
            values = {}
            for name, _ in FIGURES:
                text = row.get(name)
                if text is None:
                    raise Problem(f"{path} has no column {name}")
                values[name] = None if text == "-" else float(text)
            figures[key] = values
    return figures


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def rst_table(header, body):
    widths = [max(len(line[index]) for line in header + body) for index in range(len(header[0]))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule] + [line(cells) for cells in header] + [rule] + [line(cells) for cells in body] + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="tree_figures.csv of the hand-off")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
    parser.add_argument("--run", required=True, help="name of the hand-off run")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns")
    args = parser.parse_args()

    try:
        handed = handoff_figures(args.handoff)
        signoff_name, signed = signoff_figures(args.signoff)
    except (Problem, OSError, ValueError, KeyError) as error:
        print(f"tree comparison: {error}")
        print("TREECOMPARE FAIL")
        return 1

    problems = []
    body = []
    worst = 0.0
    for (mode, clock, corner), reference in signed.items():
        row = handed.get((mode, clock, corner))
        if row is None:
            problems.append(f"{mode} {clock} {corner} has no hand-off row")
            continue
        cells = [mode, clock, corner]
        largest = 0.0
        for name, _ in FIGURES:
            ours, theirs = row[name], reference[name]
            if theirs is None and ours is None:
                cells.append("-")
                continue
            if theirs is None or ours is None:
                problems.append(f"{mode} {clock} {corner} {name} is {ours} in the hand-off and {theirs} at sign-off")
                cells.append("?")
                continue
            gap = abs(ours - theirs)
            largest = max(largest, gap)
            if gap > args.tolerance + 1e-9:
                problems.append(f"{mode} {clock} {corner} {name} {ours:.3f} against {theirs:.3f}, "
                                f"{gap * 1000:.1f} ps over {args.tolerance * 1000:.0f} ps")
            cells.append(f"{ours:.3f} / {theirs:.3f}")
        worst = max(worst, largest)
        cells.append(f"{largest * 1000:.1f}")
        body.append(cells)
    for key in handed:
        if key not in signed:
            problems.append(f"{' '.join(key)} has no sign-off figures")

    header = [
        ["Mode", "Clock", "Corner"] + [title for _, title in FIGURES] + ["Largest"],
        ["", "", ""] + ["(ns)" if name != "port_latency" else "latency (ns)" for name, _ in FIGURES] + ["gap (ps)"],
    ]
    text = [
        ".. Written by scripts/tree_figures_compare.py from the hand-off table and",
        f".. the sign-off run {signoff_name}. Do not edit.",
        "",
        f"The table below sets the clock-tree figures of the {args.run} (first value)",
        f"against those of sign-off run {signoff_name} (second value), taken from its sink",
        "latencies and mean clock arrivals. Spread is the latest less the earliest",
        "register latency of the clock.",
        "",
    ]
    text.extend(rst_table(header, body))
    with open(args.rst, "w") as handle:
        handle.write("\n".join(text) + "\n")

    for problem in problems:
        print(f"tree comparison: {problem}")
    print(f"tree comparison: {len(body)} rows, largest gap {worst * 1000:.1f} ps, {len(problems)} problems")
    print("TREECOMPARE " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
