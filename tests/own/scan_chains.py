#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain lengths from a netlist, and faulty copies
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
ENABLE_GATE = "u_scan_enable_gate"

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^)]*?)\s*\)")
BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.loads = defaultdict(list)
        for match in INSTANCE.finditer(text):
            cell, name = match.group(1), match.group(2).strip()
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            self.cells[name] = cell
            self.pins[name] = pins
            self.spans[name] = match.span(3)
            for pin, net in pins.items():
                if pin not in ("Q", "Q_N", "X", "Y", "GCLK"):
                    self.loads[net].append((name, pin))

    def scan_flops(self):
        return [name for name, pins in self.pins.items() if "SCD" in pins]

    def end_gate(self, chain):
        for name in self.cells:
            if name.startswith(f"\\g_scan_out[{chain}]."):
                return name
        raise SystemExit(f"no scan output gate for chain {chain}")

    def next_stop(self, net, end_gate):
        """Scan flops or the output gate reached from net through buffers."""
        stops = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads[net]:
                cell = self.cells[name]
                if pin == "SCD":
                    stops.append((name, inverted))
                elif name == end_gate and pin == "B":
                    stops.append((None, inverted))
                # Gates that antenna repair hangs on a net drive nothing
                elif BUFFER.search(cell) and pin == "A" and "X" in self.pins[name]:
                    queue.append((self.pins[name]["X"], inverted))
                elif INVERTER.search(cell) and pin == "A" and "Y" in self.pins[name]:
                    queue.append((self.pins[name]["Y"], inverted ^ 1))
        return stops

    def trace(self, chain):
        end_gate = self.end_gate(chain)
        net = f"scan_in[{chain}]"
        flops = []
        inverted = 0
        while True:
            stops = self.next_stop(net, end_gate)
            if len(stops) != 1:
                places = [stop[0] or "scan_out" for stop in stops]
                raise SystemExit(f"chain {chain}: after {len(flops)} flops net {net} reaches "
                                 f"{len(stops)} chain inputs {places[:4]}")
            name, parity = stops[0]
            inverted ^= parity
            if name is None:
                return flops, inverted
            if name in flops:
                raise SystemExit(f"chain {chain}: loops back to {name}")
            flops.append(name)
            net = self.pins[name]["Q"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lengths", help="write each chain's length and inversion")
    parser.add_argument("--broken", help="write a copy with one link of --chain skipped")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--stuck-enable", help="write a copy with scan_en tied high at the shift enable gate")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        netlist = Netlist(source.read())

    chains = [netlist.trace(chain) for chain in range(CHAINS)]
    flops = netlist.scan_flops()
    stitched = {name for members, _ in chains for name in members}
    for chain, (members, inverted) in enumerate(chains):
        print(f"chain {chain}: {len(members)} flops{', inverted' if inverted else ''}, "
              f"head {members[0] if members else '-'}, tail {members[-1] if members else '-'}")
    loose = [name for name in flops if name not in stitched]
    print(f"{len(flops)} scan flops, {len(stitched)} in chains, {len(loose)} outside")
    for name in loose[:10]:
        print(f"  outside every chain: {name}")

    if arguments.lengths:
        with open(arguments.lengths, "w") as output:
            for members, inverted in chains:
                output.write(f"{len(members)} {inverted}\n")

    # The flop at the position takes its scan data from two flops back, so
    # the chain loses one flop and still reaches its output.
    if arguments.broken:
        members = chains[arguments.chain][0]
        victim = members[arguments.position]
        skipped = members[arguments.position - 2]
        start, end = netlist.spans[victim]
        block = netlist.text[start:end]
        new_net = netlist.pins[skipped]["Q"]
        block, count = re.subn(r"\.SCD\(\s*(\\\S+\s|[^)]*?)\s*\)", lambda _: f".SCD({new_net} )", block)
        if count != 1:
            raise SystemExit(f"no SCD pin on {victim}")
        with open(arguments.broken, "w") as output:
            output.write(netlist.text[:start] + block + netlist.text[end:])
        print(f"broken copy: {victim} in chain {arguments.chain} takes {new_net}, "
              f"chain now {len(members) - 1} flops")

    # scan_en tied high at the gate leaves scan_mode alone to enable the
    # shift, so the chains shift on capture edges too
    if arguments.stuck_enable:
        start, end = netlist.spans[ENABLE_GATE]
        block, count = re.subn(r"\.B\(\s*scan_en\s*\)", ".B(1'b1)", netlist.text[start:end])
        if count != 1:
            raise SystemExit(f"scan_en is not on pin B of {ENABLE_GATE}")
        with open(arguments.stuck_enable, "w") as output:
            output.write(netlist.text[:start] + block + netlist.text[end:])
        print(f"stuck copy: pin B of {ENABLE_GATE} tied high")

    return 1 if loose else 0


if __name__ == "__main__":
    sys.exit(main())
