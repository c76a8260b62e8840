#!/usr/bin/env python3
# ============================================================================
# spef_coupling.py
# Coupling of chosen nets by neighbour, two extractions
# ============================================================================

import argparse
import sys


def fail(message):
    sys.exit(f"spef_coupling: {message}")


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

# Total, grounded and coupled capacitance (pF) of the wanted nets, with the
# coupling summed by the net of the other node. A node on a cell pin is named
# by the pin, so the pins of every net are read to find its net. Names lose
# their escapes.
def read_spef(path, wanted):
    names = {}
    found = {}
    pin_nets = {}
    net = None
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line[:2].startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1].replace("\\", ""))
                current = net if net in wanted else None
                if current:
                    found[current] = {"total": float(fields[2]), "ground": 0.0, "nodes": {}}
                section = None
                continue
            if net is None:
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*END"):
                net = current = None
            elif line.startswith("*I ") and section == "conn":
                pin_nets[node_name(line.split()[1], names)] = net
            elif line.startswith("*"):
                section = None
            elif current is None:
                continue
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    found[current]["ground"] += float(fields[2])
                elif len(fields) == 4:
                    node = node_name(fields[2], names)
                    nodes = found[current]["nodes"]
                    nodes[node] = nodes.get(node, 0.0) + float(fields[3])
                else:
                    fail(f"{path}: unparsed capacitance line in {current}: {line.strip()}")
    missing = sorted(set(wanted) - set(found))
    if missing:
        fail(f"{path}: no parasitics for {', '.join(missing)}")
    for figures in found.values():
        figures["coupled"] = {}
        for node, value in figures.pop("nodes").items():
            other = pin_nets.get(node, node.rsplit(":", 1)[0])
            figures["coupled"][other] = figures["coupled"].get(other, 0.0) + value
    return found


def node_name(text, names):
    head, _, tail = text.partition(":")
    return names.get(head, head).replace("\\", "") + (":" + tail if tail else "")


def read_rerouted(path):
    kinds = {}
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            fields = line.rstrip("\n").split("\t")
            kinds[fields[0]] = fields[1] if len(fields) > 1 else "listed"
    return kinds


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="SPEF of the layout before the change")
    parser.add_argument("--after", required=True, help="SPEF of the layout after the change")
    parser.add_argument("--net", action="append", required=True)
    parser.add_argument("--rerouted", help="nets that the change rerouted, from rerouted_nets.py")
    parser.add_argument("--least", type=float, default=0.05, help="smallest change listed (fF)")
    args = parser.parse_args()

    wanted = set(args.net)
    before = read_spef(args.before, wanted)
    after = read_spef(args.after, wanted)
    kinds = read_rerouted(args.rerouted) if args.rerouted else {}

    for net in args.net:
        old, new = before[net], after[net]
        print(f"{net}: total {old['total'] * 1e3:.2f} -> {new['total'] * 1e3:.2f} fF, "
              f"grounded {old['ground'] * 1e3:.2f} -> {new['ground'] * 1e3:.2f} fF")
        neighbours = set(old["coupled"]) | set(new["coupled"])
        changes = [(new["coupled"].get(other, 0.0) - old["coupled"].get(other, 0.0), other)
                   for other in neighbours if other != net]
        for change, other in sorted(changes, key=lambda item: -abs(item[0])):
            if abs(change) * 1e3 < args.least:
                continue
            print(f"  {other:50s} {old['coupled'].get(other, 0.0) * 1e3:7.2f} -> "
                  f"{new['coupled'].get(other, 0.0) * 1e3:7.2f} fF  {kinds.get(other, '-')}")


if __name__ == "__main__":
    main()
