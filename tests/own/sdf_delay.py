#!/usr/bin/env python3
# ============================================================================
# sdf_delay.py
# Copy of an SDF with one cell's rise delays lengthened
# ============================================================================

import argparse
import re
import sys

TRIPLE = re.compile(r"\(([\d.]*):([\d.]*):([\d.]*)\)")


def later(match, extra):
    values = [f"{float(value) + extra:.3f}" if value else "" for value in match.groups()]
    return "(" + ":".join(values) + ")"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--instance", required=True, help="instance as the SDF writes it")
    parser.add_argument("--rise", type=float, required=True, help="ns added to every rise delay")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = open(args.sdf).read().split("\n")
    target = f"(INSTANCE {args.instance})"
    inside = False
    changed = 0
    for number, line in enumerate(lines):
        if line.strip().startswith("(INSTANCE"):
            inside = line.strip() == target
        elif inside and line.strip().startswith("(IOPATH"):
            first = TRIPLE.search(line)
            if not first:
                sys.exit(f"{args.sdf}:{number + 1}: no rise delay")
            lines[number] = line[:first.start()] + later(first, args.rise) + line[first.end():]
            changed += 1
    if changed == 0:
        sys.exit(f"{args.sdf}: no IOPATH of {args.instance}")
    open(args.output, "w").write("\n".join(lines))
    print(f"{args.output}: {changed} rise delays of {args.instance} {args.rise:+.3f} ns")


if __name__ == "__main__":
    main()
