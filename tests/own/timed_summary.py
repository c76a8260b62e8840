#!/usr/bin/env python3
# ============================================================================
# timed_summary.py
# Summary line and verdict of one timed clock-switch run
# ============================================================================

import argparse
import re
import sys

MIN_PHASE = 5.5

RUN = re.compile(r"^RUN \w+ seed (\d+): (\d+) restarts, (\d+) beats, \d+ cut beats, (\d+) leg starts,"
                 r".* ([\d.]+) us$", re.M)
PHASES = re.compile(r"^PHASES seed (\d+): mux high ([\d.]+) low ([\d.]+) ns, far pin high ([\d.]+) "
                    r"low ([\d.]+) ns, (\d+) far phases$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--seed", required=True)
    parser.add_argument("--seconds", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--model", type=int, required=True)
    parser.add_argument("--checks", type=int, required=True)
    args = parser.parse_args()

    text = open(args.log, errors="replace").read()
    faults = []
    if args.status != 0:
        faults.append(f"simulator exit {args.status}")
    if "\nOWN PASS" not in text or "\nOWN FAIL" in text:
        faults.append("testbench")
    if args.model != 0:
        faults.append("model")
    if args.checks != 0:
        faults.append("annotation or timing checks")

    run = RUN.search(text)
    phases = PHASES.search(text)
    if not run or not phases:
        faults.append("no summary from the testbench")
        figures = "no figures"
    else:
        high, low, far_high, far_low = (float(value) for value in phases.group(2, 3, 4, 5))
        if min(high, low) < MIN_PHASE:
            faults.append(f"mux phase under {MIN_PHASE} ns")
        figures = (f"mux high {high:.3f} low {low:.3f} ns, far pin high {far_high:.3f} low {far_low:.3f} ns, "
                   f"{run.group(2)} restarts, {run.group(3)} beats, {run.group(4)} leg starts, "
                   f"{run.group(5)} us")

    verdict = "PASS" if not faults else "FAIL (" + ", ".join(faults) + ")"
    print(f"{args.corner} seed {args.seed}: {figures}, {args.seconds} s, {verdict}")
    sys.exit(0)


if __name__ == "__main__":
    main()
