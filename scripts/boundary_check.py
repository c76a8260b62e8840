#!/usr/bin/env python3
# ============================================================================
# boundary_check.py
# Wires and vias against the die edge clearance
# ============================================================================

"""List every wire and via shape of a routed DEF that lies closer to the die
edge than the minimum spacing of its layer, and fail on any that is not a
pin shape of the block's abstract."""

import argparse
import re
import sys


def fail(message):
    """A layout or file that the check cannot read stops it with exit code 2."""
    print(message, file=sys.stderr)
    sys.exit(2)


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

def read_tech(path):
    """Layer types, default widths, minimum spacings and fixed vias."""
    layers = {}
    vias = {}
    lines = open(path).read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index].split("#")[0].strip()
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
            name = words[1]
            layer = {"type": None, "width": None, "spacing": None}
            index += 1
            while not lines[index].strip().startswith("END " + name):
                body = lines[index].split("#")[0].split()
                if body[:1] == ["TYPE"]:
                    layer["type"] = body[1]
                elif body[:1] == ["WIDTH"] and layer["width"] is None:
                    layer["width"] = float(body[1])
                elif body[:1] == ["SPACING"] and layer["spacing"] is None:
                    layer["spacing"] = float(body[1])
                elif body[:1] == ["WIDTH"] and body[1] == "0" and layer["spacing"] is None:
                    layer["spacing"] = float(body[2])
                index += 1
            layers[name] = layer
        elif len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            shapes = []
            current = None
            index += 1
            while not lines[index].strip().startswith("END " + name):
                body = lines[index].split("#")[0].replace(";", " ").split()
                if body[:1] == ["LAYER"]:
                    current = body[1]
                elif body[:1] == ["RECT"]:
                    x1, y1, x2, y2 = (float(value) for value in body[1:5])
                    shapes.append((current, (x1, y1, x2, y2)))
                index += 1
            vias[name] = shapes
        index += 1
    return layers, vias


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def statements(lines):
    """Yield DEF statements ending in ';' with their tokens."""
    tokens = []
    for line in lines:
        for token in line.replace("(", " ( ").replace(")", " ) ").split():
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)


def section(text, name):
    match = re.search(r"^%s\b.*?;\s*$(.*?)^END %s\b" % (name, name), text, re.M | re.S)
    if not match:
        fail("boundary: no %s section in the DEF" % name)
    return match.group(1).split("\n")


def def_vias(text, dbu):
    """Vias of the DEF's VIAS section, in microns, by layer."""
    vias = {}
    for tokens in statements(section(text, "VIAS")):
        if tokens[:1] != ["-"]:
            continue
        name = tokens[1]
        fields = {}
        rects = []
        index = 2
        while index < len(tokens):
            if tokens[index] == "+":
                key = tokens[index + 1]
                if key == "RECT":
                    layer = tokens[index + 2]
                    numbers = [int(value) for value in tokens[index + 3:index + 11] if value not in "()"]
                    rects.append((layer, tuple(value / dbu for value in numbers)))
                    index += 11
                    continue
                values = []
                index += 2
                while index < len(tokens) and tokens[index] != "+":
                    values.append(tokens[index])
                    index += 1
                fields[key] = values
            else:
                fail("boundary: unread via field %s in %s" % (tokens[index], name))
        if "VIARULE" in fields:
            cut_x, cut_y = (int(value) / dbu for value in fields["CUTSIZE"])
            bottom, cut, top = fields["LAYERS"]
            space_x, space_y = (int(value) / dbu for value in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) / dbu for value in fields["ENCLOSURE"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            if "ORIGIN" in fields or "OFFSET" in fields or "PATTERN" in fields:
                fail("boundary: via %s has an origin, offset or pattern, which is not read" % name)
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            rects.append((cut, (-half_x, -half_y, half_x, half_y)))
            rects.append((bottom, (-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)))
            rects.append((top, (-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)))
        if not rects:
            fail("boundary: via %s has no shapes" % name)
        vias[name] = rects
    return vias


def nondefault_rules(text, dbu):
    rules = {}
    match = re.search(r"^NONDEFAULTRULES\b.*?;\s*$(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if not match:
        return rules
    for tokens in statements(match.group(1).split("\n")):
        if tokens[:1] != ["-"]:
            continue
        widths = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index + 2] == "WIDTH":
                widths[tokens[index + 1]] = int(tokens[index + 3]) / dbu
        rules[tokens[1]] = widths
    return rules


def pins(text, dbu):
    """Pin shapes by net and layer, in microns."""
    shapes = []
    for tokens in statements(section(text, "PINS")):
        if tokens[:1] != ["-"]:
            continue
        net = tokens[tokens.index("NET") + 1]
        local = []
        place = None
        orient = "N"
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "LAYER":
                numbers = [int(value) for value in tokens[index + 2:index + 10] if value not in "()"]
                local.append((tokens[index + 1], numbers))
                index += 10
                continue
            if token in ("FIXED", "PLACED", "COVER"):
                place = (int(tokens[index + 2]), int(tokens[index + 3]))
                orient = tokens[index + 5]
            if token in ("POLYGON", "VIA"):
                fail("boundary: pin %s has a %s, which is not read" % (tokens[1], token))
            index += 1
        if local and place is None:
            fail("boundary: pin %s has shapes but no place" % tokens[1])
        if orient != "N":
            fail("boundary: pin %s is turned %s, which is not read" % (tokens[1], orient))
        for layer, (x1, y1, x2, y2) in local:
            shapes.append((net, layer, ((place[0] + x1) / dbu, (place[1] + y1) / dbu,
                                        (place[0] + x2) / dbu, (place[1] + y2) / dbu)))
    return shapes


class Router:
    """Shapes of routed wiring, regular or special."""

    def __init__(self, layers, vias, dbu):
        self.layers = layers
        self.vias = vias
        self.dbu = dbu

    def via_shapes(self, name, x, y):
        if name not in self.vias:
            fail("boundary: unknown via %s" % name)
        return [(layer, (x + x1, y + y1, x + x2, y + y2)) for layer, (x1, y1, x2, y2) in self.vias[name]]

    def wiring(self, tokens, special, widths):
        """Shapes of one net's routing tokens, from the first ROUTED on."""
        shapes = []
        index = 0
        layer = None
        width = None
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
                if token == "NOSHIELD":
                    fail("boundary: shielded wiring is not read")
                layer = tokens[index + 1]
                if self.layers.get(layer, {}).get("type") != "ROUTING":
                    fail("boundary: wiring on %s, not a routing layer" % layer)
                index += 2
                if special:
                    width = int(tokens[index]) / self.dbu
                    index += 1
                else:
                    width = widths.get(layer, self.layers[layer]["width"])
                last = None
                continue
            if token in ("TAPER",):
                width = self.layers[layer]["width"]
                index += 1
                continue
            if token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                if token == "STYLE":
                    fail("boundary: wiring styles are not read")
                index += 2
                continue
            if token == "+" and tokens[index + 1] in ("SHAPE", "MASK"):
                index += 3
                continue
            if token == "+" and tokens[index + 1] in ("RECT", "POLYGON", "VIA"):
                fail("boundary: special %s shapes are not read" % tokens[index + 1])
            if token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
                index += 1
                continue
            if token == "+":
                break
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0]) / self.dbu
                y = last[1] if values[1] == "*" else int(values[1]) / self.dbu
                extension = None if len(values) < 3 else int(values[2]) / self.dbu
                point = (x, y, extension)
                if last is not None:
                    shapes.append((layer, self.segment(last, point, width, special)))
                last = point
                index = end + 1
                continue
            if token == "RECT":
                numbers = [int(value) / self.dbu for value in tokens[index + 1:index + 7] if value not in "()"]
                shapes.append((layer, (last[0] + numbers[0], last[1] + numbers[1],
                                       last[0] + numbers[2], last[1] + numbers[3])))
                index += 7
                continue
            if token == "VIRTUAL":
                end = tokens.index(")", index)
                values = tokens[index + 2:end]
                x = last[0] if values[0] == "*" else int(values[0]) / self.dbu
                y = last[1] if values[1] == "*" else int(values[1]) / self.dbu
                last = (x, y, None)
                index = end + 1
                continue
            # A via at the last point, after which the wire goes on at the
            # via's other routing layer
            placed = self.via_shapes(token, last[0], last[1])
            shapes.extend(placed)
            others = [name for name, _ in placed if name != layer and self.layers.get(name, {}).get("type") == "ROUTING"]
            if others:
                layer = others[0]
                if not special:
                    width = widths.get(layer, self.layers[layer]["width"])
            index += 1
        return shapes

    def segment(self, start, end, width, special):
        # Regular wires extend half their width past each point, special
        # wires end flush unless a point gives its extension
        half = width / 2
        default = 0.0 if special else half
        start_extension = default if start[2] is None else start[2]
        end_extension = default if end[2] is None else end[2]
        (x1, y1), (x2, y2) = start[:2], end[:2]
        if x1 == x2 and y1 == y2:
            return (x1 - half, y1 - half, x1 + half, y1 + half)
        if y1 == y2:
            low, high = (start_extension, end_extension) if x1 <= x2 else (end_extension, start_extension)
            return (min(x1, x2) - low, y1 - half, max(x1, x2) + high, y1 + half)
        if x1 == x2:
            low, high = (start_extension, end_extension) if y1 <= y2 else (end_extension, start_extension)
            return (x1 - half, min(y1, y2) - low, x1 + half, max(y1, y2) + high)
        fail("boundary: diagonal wire from %s to %s" % (start, end))


def nets(text, router, rules, name):
    """(net, layer, rect, special) for every routed shape of a section."""
    special = name == "SPECIALNETS"
    for tokens in statements(section(text, name)):
        if tokens[:1] != ["-"]:
            continue
        net = tokens[1]
        widths = {}
        if "NONDEFAULTRULE" in tokens:
            rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
            if rule not in rules:
                fail("boundary: net %s names an unknown rule %s" % (net, rule))
            widths = rules[rule]
        if "ROUTED" not in tokens and "FIXED" not in tokens and "COVER" not in tokens:
            continue
        starts = [index for index, token in enumerate(tokens) if token in ("ROUTED", "FIXED", "COVER") and tokens[index - 1] == "+"]
        for layer, rect in router.wiring(tokens[starts[0]:], special, widths):
            yield net, layer, rect, special


# ----------------------------------------------------------------------------
# Clearance
# ----------------------------------------------------------------------------

def edge_parts(rect, die, clearance):
    """The parts of a shape inside the band along each die edge."""
    x1, y1, x2, y2 = rect
    left, bottom, right, top = die
    bands = {
        "west":  (left, bottom, left + clearance, top),
        "east":  (right - clearance, bottom, right, top),
        "south": (left, bottom, right, bottom + clearance),
        "north": (left, top - clearance, right, top),
    }
    parts = []
    for edge, (bx1, by1, bx2, by2) in bands.items():
        part = (max(x1, bx1), max(y1, by1), min(x2, bx2), min(y2, by2))
        if part[0] < part[2] and part[1] < part[3]:
            distance = {"west": x1 - left, "east": right - x2, "south": y1 - bottom, "north": top - y2}[edge]
            parts.append((edge, distance, part))
    return parts


def covered(part, rects):
    """True if one rectangle of the list holds the part."""
    eps = 1e-6
    return any(r[0] <= part[0] + eps and r[1] <= part[1] + eps and r[2] >= part[2] - eps and r[3] >= part[3] - eps
               for r in rects)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--strap-layers", nargs="*", default=["met4", "met5"],
                        help="layers whose supply straps the abstract lists as pins")
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", help="file for the names of the failing nets")
    args = parser.parse_args()

    layers, vias = read_tech(args.tech_lef)
    text = open(args.def_file).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die_match:
        fail("boundary: no rectangular DIEAREA")
    die = tuple(int(value) / dbu for value in die_match.groups())
    vias.update(def_vias(text, dbu))
    rules = nondefault_rules(text, dbu)
    router = Router(layers, vias, dbu)

    pin_rects = {}
    for net, layer, rect in pins(text, dbu):
        pin_rects.setdefault((net, layer), []).append(rect)

    rows = []
    counts = {"shapes": 0, "pin": 0, "strap": 0, "fail": 0}
    failing_nets = set()
    for section_name in ("SPECIALNETS", "NETS"):
        for net, layer, rect, special in nets(text, router, rules, section_name):
            counts["shapes"] += 1
            if layers.get(layer, {}).get("spacing") is None:
                fail("boundary: no minimum spacing read for %s" % layer)
            clearance = layers[layer]["spacing"]
            for edge, distance, part in edge_parts(rect, die, clearance):
                if covered(part, pin_rects.get((net, layer), [])):
                    verdict = "pin"
                elif special and layer in args.strap_layers:
                    verdict = "strap"
                else:
                    verdict = "FAIL"
                    failing_nets.add(net)
                counts["fail" if verdict == "FAIL" else verdict] += 1
                rows.append((verdict, net, layer, edge, distance, clearance, rect))

    with open(args.report, "w") as report:
        report.write("%-6s %-40s %-6s %-6s %9s %9s  %s\n" % ("result", "net", "layer", "edge", "distance", "clearance", "shape (um)"))
        for verdict, net, layer, edge, distance, clearance, rect in sorted(rows, key=lambda row: (row[0] != "FAIL", row[1], row[6])):
            report.write("%-6s %-40s %-6s %-6s %9.3f %9.3f  %.3f %.3f %.3f %.3f\n"
                         % (verdict, net, layer, edge, distance, clearance, *rect))
        report.write("shapes read %d, within clearance %d: %d pin shapes, %d supply straps, %d failing on %d nets\n"
                     % (counts["shapes"], len(rows), counts["pin"], counts["strap"], counts["fail"], len(failing_nets)))
        report.write("boundary check %s\n" % ("FAIL" if failing_nets else "PASS"))
    if args.nets:
        with open(args.nets, "w") as names:
            names.writelines(name + "\n" for name in sorted(failing_nets))

    print("boundary: %d shapes within clearance, %d failing on %d nets: %s"
          % (len(rows), counts["fail"], len(failing_nets), " ".join(sorted(failing_nets)[:10])))
    print("boundary check %s" % ("FAIL" if failing_nets else "PASS"))
    if counts["shapes"] == 0:
        fail("boundary: no routed shape read")
    return 1 if failing_nets else 0


if __name__ == "__main__":
    sys.exit(main())
