#!/usr/bin/env python3
# ============================================================================
# pin_map.py
# Pin map by edge from a layout's DEF
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

EDGES = ("west", "south", "east", "north")


def read_pins(path):
    units = None
    die = None
    pins = []
    pin = None
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                start = re.match(r"\s+- (\S+) \+ NET \S+(.*)", line)
                if start:
                    pin = {"name": start.group(1), "special": "SPECIAL" in start.group(2),
                           "shapes": [], "layer": None}
                    pins.append(pin)
                    continue
                shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if shape and pin is not None:
                    pin["layer"] = shape.group(1)
                    pin["shapes"].append(shape.group(1))
                place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if place and pin is not None:
                    pin["x"] = int(place.group(1))
                    pin["y"] = int(place.group(2))
    if units is None or die is None or not pins:
        sys.exit(f"pin_map: no units, die area or pins in {path}")
    return units, die, pins


def edge_of(pin, die):
    left, bottom, right, top = die
    gaps = {"west": pin["x"] - left, "east": right - pin["x"],
            "south": pin["y"] - bottom, "north": top - pin["y"]}
    return min(gaps, key=gaps.get)


def bus_of(name):
    match = re.match(r"(.+)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def runs_along(pins, edge, units):
    along = "y" if edge in ("west", "east") else "x"
    ordered = sorted(pins, key=lambda pin: pin[along])
    groups = []
    for pin in ordered:
        bus, bit = bus_of(pin["name"])
        last = groups[-1] if groups else None
        if (last and last["bus"] == bus and bit is not None and last["bits"][-1] is not None
                and abs(bit - last["bits"][-1]) == 1 and pin["layer"] == last["layer"]
                and (len(last["bits"]) < 2 or bit - last["bits"][-1] == last["bits"][-1] - last["bits"][-2])):
            last["bits"].append(bit)
            last["positions"].append(pin[along])
        else:
            groups.append({"bus": bus, "bits": [bit], "positions": [pin[along]], "layer": pin["layer"]})
    rows = []
    for group in groups:
        bits = group["bits"]
        if bits[0] is None:
            name = group["bus"]
        elif len(bits) == 1:
            name = f"{group['bus']}[{bits[0]}]"
        else:
            name = f"{group['bus']}[{bits[0]}:{bits[-1]}]"
        first = group["positions"][0] / units
        last = group["positions"][-1] / units
        pitch = (last - first) / (len(bits) - 1) if len(bits) > 1 else None
        rows.append((name, group["layer"], first, last, pitch))
    return rows


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="pin map by edge")
    parser.add_argument("def_file")
    parser.add_argument("--run", required=True, help="run that made the layout, named in the output")
    arguments = parser.parse_args()

    units, die, pins = read_pins(arguments.def_file)
    signal = [pin for pin in pins if not pin["special"]]
    supply = [pin for pin in pins if pin["special"]]
    missing = [pin["name"] for pin in signal if "x" not in pin or pin["layer"] is None]
    if missing:
        sys.exit(f"pin_map: pins without a place or layer: {' '.join(missing[:10])}")

    by_edge = defaultdict(list)
    for pin in signal:
        by_edge[edge_of(pin, die)].append(pin)

    print(f".. Written by scripts/pin_map.py from the layout of run {arguments.run}; not edited by hand.")
    print()
    rows = []
    for edge in EDGES:
        for name, layer, first, last, pitch in runs_along(by_edge[edge], edge, units):
            span = f"{first:.2f}" if first == last else f"{first:.2f} to {last:.2f}"
            rows.append((edge, name, layer, span, f"{pitch:.2f}" if pitch else ""))
    header = ("Edge", "Pins", "Layer", "Position (um)", "Pitch (um)")
    print(table(rows, header))
    print()

    supply_rows = []
    for pin in supply:
        for layer in sorted(set(pin["shapes"])):
            supply_rows.append((pin["name"], layer, str(pin["shapes"].count(layer))))
    print(table(supply_rows, ("Supply", "Layer", "Shapes")))
    print()
    print(f"{len(signal)} signal pins, die {die[2] / units:.2f} x {die[3] / units:.2f} um")


if __name__ == "__main__":
    main()
