#!/usr/bin/env python3
# ============================================================================
# rerouted_nets.py
# Nets whose wires differ between two routed layouts
# ============================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit(f"rerouted_nets: {message}")


# ----------------------------------------------------------------------------
# DEF nets
# ----------------------------------------------------------------------------

# Each net maps to its pins and the text of its wires. Names lose the DEF
# escapes, so that they read as the timer and the netlist give them.
def read_nets(path):
    nets = {}
    declared = None
    statement = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                declared = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                if statement:
                    fail(f"{path}: net statement without its end: {statement[0][:80]}")
                statement = [text]
            elif statement:
                statement.append(text)
            elif text:
                fail(f"{path}: unparsed line in NETS: {text[:80]}")
            if statement and text.endswith(";"):
                body = " ".join(statement)
                head, _, wires = body.partition("+ ROUTED")
                name = head.split()[1].replace("\\", "")
                pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
                nets[name] = (pins, wires)
                statement = []
    if declared is None:
        fail(f"{path}: no NETS section")
    if len(nets) != declared:
        fail(f"{path}: NETS declares {declared} nets, {len(nets)} read")
    return nets


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the layout before the change")
    parser.add_argument("--after", required=True, help="DEF of the layout after the change")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    before = read_nets(args.before)
    after = read_nets(args.after)

    rows = []
    for name in sorted(after):
        if name not in before:
            rows.append((name, "added"))
        elif before[name] != after[name]:
            rows.append((name, "changed"))
    for name in sorted(before):
        if name not in after:
            rows.append((name, "removed"))

    with open(args.output, "w") as handle:
        handle.write(f"# Written by scripts/rerouted_nets.py from {args.before} and {args.after}\n")
        for name, kind in rows:
            handle.write(f"{name}\t{kind}\n")

    counts = {kind: sum(1 for _, found in rows if found == kind) for kind in ("changed", "added", "removed")}
    print(f"rerouted nets: {len(rows)} ({counts['changed']} changed, {counts['added']} added, "
          f"{counts['removed']} removed) of {len(before)} and {len(after)} nets")


if __name__ == "__main__":
    main()
