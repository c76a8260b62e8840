#!/usr/bin/env python3
# ============================================================================
# tree_figures_table.py
# Hand-off table of the clock tree figures
# ============================================================================

import argparse
import csv
import re
import sys

# ----------------------------------------------------------------------------
# Rows and columns
# ----------------------------------------------------------------------------

MODE_CLOCKS = {
    "hr": ["clk_hr", "clk_lr", "clk_sys", "clk_ring"],
    "lr": ["clk_hr", "clk_lr", "clk_sys", "clk_ring"],
    "shift": ["scan_clk", "clk_hr", "clk_lr", "clk_sys", "clk_ring"],
}
SAMPLE_CLOCK = {"hr": "clk_hr", "lr": "clk_lr", "shift": "scan_clk"}
CORNERS = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95", "typical": "tt_025C_1v80"}

TIMES = ["insertion_min", "insertion_max", "mean", "spread", "skew", "port_latency", "slew",
         "mux_high", "mux_low", "far_high", "far_low"]
COUNTS = ["buffers", "delay_cells"]
SAMPLE_ONLY = ["port_latency", "mux_high", "mux_low", "far_high", "far_low"]

#   header lines                          figures
RST_COLUMNS = [
    (["Mode"], None),
    (["Clock"], None),
    (["Corner"], None),
    (["Insertion", "earliest", "(ns)"], ["insertion_min"]),
    (["Insertion", "latest", "(ns)"], ["insertion_max"]),
    (["Mean", "arrival", "(ns)"], ["mean"]),
    (["Spread", "(ns)"], ["spread"]),
    (["Local", "skew", "(ns)"], ["skew"]),
    (["Port", "register", "latency", "(ns)"], ["port_latency"]),
    (["Worst", "slew", "(ns)"], ["slew"]),
    (["Buffers", "and", "inverters"], ["buffers"]),
    (["Delay", "cells"], ["delay_cells"]),
    (["Mux output", "high / low", "(ns)"], ["mux_high", "mux_low"]),
    (["Far register", "high / low", "(ns)"], ["far_high", "far_low"]),
]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def read_corner(path, corner):
    rows = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row.get("corner") != corner:
                raise ValueError(f"{path}: row of corner {row.get('corner')}")
            rows[(row["mode"], row["clock"])] = row
    return rows


def check_row(row):
    """Problems of one row: an unmeasured, unparsed or misplaced figure."""
    problems = []
    sample = SAMPLE_CLOCK[row["mode"]] == row["clock"]
    for name in TIMES + COUNTS:
        value = row.get(name)
        where = f"{row['mode']} {row['clock']} {row['corner']} {name}"
        if value is None or value in ("", "none"):
            problems.append(f"{where} not measured")
        elif value == "-":
            if name not in SAMPLE_ONLY or sample:
                problems.append(f"{where} given as not applicable")
        elif name in COUNTS and not re.fullmatch(r"\d+", value):
            problems.append(f"{where} is not a count: {value}")
        elif name in TIMES and not re.fullmatch(r"-?\d+\.\d{3}", value):
            problems.append(f"{where} is not a time: {value}")
    return problems


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def cell_text(row, names):
    if names is None:
        return None
    values = [row[name] for name in names]
    if all(value == "-" for value in values):
        return "-"
    return " / ".join(values)


def rst_table(rows):
    body = []
    for row in rows:
        body.append([row["mode"], row["clock"], CORNERS[row["corner"]]] +
                    [cell_text(row, names) for _, names in RST_COLUMNS[3:]])
    header_depth = max(len(header) for header, _ in RST_COLUMNS)
    headers = [header + [""] * (header_depth - len(header)) for header, _ in RST_COLUMNS]
    widths = [max([len(line) for line in header] + [len(cells[index]) for cells in body])
              for index, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    lines = [rule]
    for depth in range(header_depth):
        lines.append(line([header[depth] for header in headers]))
    lines.append(rule)
    lines.extend(line(cells) for cells in body)
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--typical")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    corner_rows = {}
    problems = []
    for corner, path in (("slow", args.slow), ("fast", args.fast), ("typical", args.typical)):
        if path is None:
            problems.append(f"{corner} corner: no figures given")
            continue
        try:
            corner_rows[corner] = read_corner(path, corner)
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"{corner} corner: {error}")

    rows = []
    for mode, clocks in MODE_CLOCKS.items():
        for clock in clocks:
            for corner in CORNERS:
                row = corner_rows.get(corner, {}).get((mode, clock))
                if row is None:
                    if corner in corner_rows:
                        problems.append(f"{mode} {clock} {corner} has no row")
                    continue
                problems.extend(check_row(row))
                rows.append(row)
    for corner, found in corner_rows.items():
        for mode, clock in found:
            if clock not in MODE_CLOCKS.get(mode, []):
                problems.append(f"{mode} {clock} {corner} is not a row of the table")

    if problems:
        for problem in problems:
            print(f"tree figures: {problem}")
        print("TREEFIGURES TABLE FAIL")
        return 1

    fields = ["mode", "clock", "corner"] + TIMES[:7] + COUNTS + TIMES[7:]
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(fields)
        for row in rows:
            writer.writerow([CORNERS[row["corner"]] if name == "corner" else row[name]
                             for name in fields])

    text = [
        ".. Generated by make tree-figures (scripts/tree_figures.tcl and",
        ".. scripts/tree_figures_table.py). Do not edit.",
        "",
        f"The table below gives the clock tree figures of the {args.layout} for every",
        "clock in every mode at each corner, measured with propagated clocks on",
        "extracted parasitics. Insertion delay, mean arrival, spread and port",
        "register latency take each register's launching clock edge midway",
        "between its early and late arrival with the derates of the",
        "constraints, as sign-off does, and leave out the SRAM clock pins. The",
        "other figures are nominal.",
        "",
    ]
    text.extend(rst_table(rows))
    text.extend([
        "",
        "A dash marks a figure that does not apply. Only the clock that runs",
        "the sample domain in a mode reaches the converter port registers and",
        "passes the clock mux output, so the port register latency and the",
        "phases are given for that clock alone.",
    ])
    with open(args.rst, "w") as handle:
        handle.write("\n".join(text) + "\n")

    print(f"tree figures: {len(rows)} rows written to {args.rst} and {args.csv}")
    print("TREEFIGURES TABLE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
