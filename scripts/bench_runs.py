#!/usr/bin/env python3
# ============================================================================
# bench_runs.py
# Testbench runs judged against their expected failures
# ============================================================================
"""Run a built testbench once for each run and judge every log."""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

RUN_SECONDS = 300


def read_expected(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 2)
        if len(fields) != 3 or not re.fullmatch(r"\d+\+?", fields[1]):
            sys.exit(f"{path}:{number}: unreadable line: {line}")
        rows.append({
            "run": fields[0],
            "count": int(fields[1].rstrip("+")),
            "at_least": fields[1].endswith("+"),
            "pattern": re.compile(fields[2]),
        })
    return rows


def design_runs(path):
    runs = []
    for plusarg in json.loads(Path(path).read_text())["bench"]["plusargs"]:
        match = re.fullmatch(r"\+test=(\w+)", plusarg)
        if not match:
            sys.exit(f"{path}: unreadable bench plusarg: {plusarg}")
        runs.append(match.group(1))
    if not runs:
        sys.exit(f"{path}: no bench runs")
    return runs


def passed(text):
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    return bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text


def judge(name, text, rows):
    problems = []
    errors = [line for line in text.splitlines() if line.startswith("ERROR ")]
    if not rows:
        if not passed(text):
            last = text.strip().splitlines()[-1] if text.strip() else "empty log"
            problems.append("failed: " + (errors[0] if errors else last))
        return problems

    if passed(text):
        problems.append("passed, expected to fail")
    counts = [0] * len(rows)
    for line in errors:
        matches = [index for index, row in enumerate(rows) if row["pattern"].search(line)]
        if not matches:
            problems.append("unexpected: " + line)
        for index in matches:
            counts[index] += 1
    for row, count in zip(rows, counts):
        wanted = count >= row["count"] if row["at_least"] else count == row["count"]
        if not wanted:
            bound = "at least " if row["at_least"] else ""
            problems.append(f"{count} times, expected {bound}{row['count']}: {row['pattern'].pattern}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--logs", required=True, help="folder for one log per run")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--runs", nargs="+")
    source.add_argument("--design", help="design file whose bench plusargs name the runs")
    parser.add_argument("--period", default="11.111", help="clk_hr period in ns")
    parser.add_argument("--expected", help="list of run, count and message of each expected failure")
    parser.add_argument("--same-runs", metavar="DESIGN",
                        help="design file whose bench list the runs must equal, name for name")
    arguments = parser.parse_args()

    runs = arguments.runs or design_runs(arguments.design)
    if arguments.same_runs:
        reference = design_runs(arguments.same_runs)
        if runs != reference:
            added = [name for name in runs if name not in reference]
            missing = [name for name in reference if name not in runs]
            sys.exit(f"{len(runs)} bench runs, expected the {len(reference)} of {arguments.same_runs}"
                     f" in the same order (added: {' '.join(added) or 'none'},"
                     f" missing: {' '.join(missing) or 'none'})")
    rows = read_expected(arguments.expected) if arguments.expected else []
    unknown = sorted({row["run"] for row in rows} - set(runs) - {"*"})
    if unknown:
        sys.exit(f"{arguments.expected}: no such run: {' '.join(unknown)}")

    logs = Path(arguments.logs)
    logs.mkdir(parents=True, exist_ok=True)
    failed = 0
    for name in runs:
        log = logs / f"{name}.log"
        command = [arguments.binary, f"+test={name}", f"+period_ns={arguments.period}"]
        start = time.monotonic()
        try:
            with log.open("w") as output:
                subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
            text = log.read_text(errors="replace")
        except (OSError, subprocess.TimeoutExpired) as error:
            text = f"BENCH FAIL\n{error}\n"
        seconds = time.monotonic() - start

        expected = [row for row in rows if row["run"] in (name, "*")]
        problems = judge(name, text, expected)
        verdict = "PASS" if passed(text) else "FAIL"
        note = "as expected" if not problems else "NOT AS EXPECTED"
        print(f"{name:<16} {verdict} {seconds:6.2f} s  {note}")
        for problem in problems:
            print(f"  {problem}")
        failed += bool(problems)

    print(f"runs: {len(runs)}, not as expected: {failed}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
