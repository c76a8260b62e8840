#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Changed register cones between two netlists
# ============================================================================
"""Compare the release layout's netlist with a new synthesis, register by
register, and write the smallest edit of the layout that gives every
register, macro input and output port its new function.

Each net gets a signature from bit-parallel simulation of the logic between
cut points (register and latch outputs, macro outputs, input ports). Cut
points take the same random words in both netlists, drawn with several
biases so that wide AND and OR terms are seen both ways. Points whose
signatures differ are the changed ones. Their new cones are taken from the
new netlist until they reach a net that the layout already has, and an old
gate that only changed points read is rewired in place of a copy. The edit
is applied to the old netlist and simulated again: every point must then
match, or the script fails. Equivalence is proved later on the result.
"""

import argparse
import fnmatch
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_pins = set()
        self.bus_pins = {}
        self.area = 0.0


def parse_function(text, pin=None, inverse=None, conjoin=None, exclusive_or=None, disjoin=None,
                   zero="0", one="MASK"):
    """Liberty function to an expression, Python over PINS by default."""
    pin = pin or (lambda name: f"PINS['{name}']")
    inverse = inverse or (lambda a: f"(MASK ^ {a})")
    conjoin = conjoin or (lambda a, b: f"({a} & {b})")
    exclusive_or = exclusive_or or (lambda a, b: f"({a} ^ {b})")
    disjoin = disjoin or (lambda a, b: f"({a} | {b})")
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!&|^+*()']|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = inverse(primary())
        elif token == "(":
            result = expression()
            take()
        elif token == "0":
            result = zero
        elif token == "1":
            result = one
        else:
            result = pin(token)
        while peek() == "'":
            take()
            result = inverse(result)
        return result

    def conjunction():
        result = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            result = conjoin(result, primary())
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = exclusive_or(result, conjunction())
        return result

    def expression():
        result = exclusive()
        while peek() in ("|", "+"):
            take()
            result = disjoin(result, exclusive())
        return result

    return expression()


def smt_function(text):
    """Liberty function to an SMT-LIB template over {PIN} fields."""
    return parse_function(text, pin=lambda name: "{" + name + "}", inverse=lambda a: f"(not {a})",
                          conjoin=lambda a, b: f"(and {a} {b})", exclusive_or=lambda a, b: f"(xor {a} {b})",
                          disjoin=lambda a, b: f"(or {a} {b})", zero="false", one="true")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        pin_direction = None
        depth = 0
        cell_depth = pin_depth = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', stripped)
                if match and depth == 1:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    cell_depth = depth
                match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', stripped)
                if match and cell is not None and pin is None:
                    pin = match.group(2)
                    pin_direction = None
                    pin_depth = depth
                    if match.group(1) == "bus":
                        cell.bus_pins[pin] = True
                match = re.match(r"area\s*:\s*([0-9.]+)", stripped)
                if match and cell is not None and pin is None:
                    cell.area = float(match.group(1))
                if cell is not None and re.match(r"(ff|latch|statetable)\s*\(", stripped):
                    cell.sequential = True
                if pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                    if match:
                        pin_direction = match.group(1)
                        if pin_direction == "input":
                            cell.inputs.append(pin)
                        elif pin_direction == "output":
                            cell.outputs.setdefault(pin, None)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match and pin_direction == "output":
                        cell.outputs[pin] = match.group(1)
                    if re.match(r'clock\s*:\s*"?true', stripped):
                        cell.clock_pins.add(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    for cell in cells.values():
        if any(function is None for function in cell.outputs.values()):
            cell.sequential = True
        cell.evaluate = {}
        if not cell.sequential:
            cell.smt = {}
            for output, function in cell.outputs.items():
                cell.evaluate[output] = eval(f"lambda PINS, MASK: {parse_function(function)}")
                cell.smt[output] = smt_function(function)
    return cells


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},.;:]")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.instances = {}


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    index = 0

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def bits(expression):
        result = []
        for part in expression:
            kind = part[0]
            if kind == "const":
                result.extend(part[1])
            elif kind == "net":
                name, msb, lsb = part[1], part[2], part[3]
                if msb is None and name in netlist.ranges:
                    msb, lsb = netlist.ranges[name]
                if msb is None:
                    result.append(name)
                else:
                    step = -1 if msb >= lsb else 1
                    result.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
        return result

    def constant(token):
        width, value = token.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
        return ["1'b1" if number >> bit & 1 else "1'b0" for bit in range(int(width) - 1, -1, -1)]

    def expression():
        nonlocal index
        parts = []
        token = tokens[index]
        if token == "{":
            index += 1
            while tokens[index] != "}":
                parts.extend(expression())
                if tokens[index] == ",":
                    index += 1
            index += 1
            return parts
        if "'" in token:
            index += 1
            return [("const", constant(token))]
        name = name_of(token)
        index += 1
        msb = lsb = None
        if index < len(tokens) and tokens[index] == "[":
            msb = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                lsb = int(tokens[index + 3])
                index += 5
            else:
                lsb = msb
                index += 3
                return [("net", f"{name}[{msb}]", None, None)]
        return [("net", name, msb, lsb)]

    while index < len(tokens):
        token = tokens[index]
        if token in ("input", "output", "inout", "wire"):
            index += 1
            msb = lsb = None
            if tokens[index] == "[":
                msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = name_of(tokens[index])
                    if msb is not None:
                        netlist.ranges[name] = (msb, lsb)
                    if token != "wire":
                        netlist.ports[name] = token
                index += 1
            index += 1
        elif token in ("module", "endmodule"):
            index += 1
            if token == "module":
                while tokens[index] != ";":
                    index += 1
                index += 1
        elif token == "assign":
            raise SystemExit(f"{path}: assign statements are not read")
        elif index + 2 < len(tokens) and tokens[index + 2] == "(":
            master = token
            name = name_of(tokens[index + 1])
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    index += 3
                    if tokens[index] == ")":
                        connection = []
                    else:
                        connection = bits(expression())
                    pins[pin] = connection
                    index += 1
                elif tokens[index] == ",":
                    index += 1
                else:
                    raise SystemExit(f"{path}: cannot read instance {name} at {tokens[index]}")
            index += 2
            netlist.instances[name] = (master, pins)
        else:
            raise SystemExit(f"{path}: unexpected token {token}")
    return netlist


# ----------------------------------------------------------------------------
# Graph and simulation
# ----------------------------------------------------------------------------

SEGMENT_COUNT = 48
SEGMENT_SIZE = 96
BIASES = (-5, -3, -1, 0, 0, 1, 3, 5)
WIDTH = SEGMENT_COUNT * SEGMENT_SIZE
MASK = (1 << WIDTH) - 1


def random_word(key):
    """Same bits for the same cut point in every netlist. Each segment takes
    its own bias for each point: a positive bias ORs more words, a negative
    one ANDs them, so that long AND and OR terms turn both ways."""
    generator = random.Random(hashlib.sha256(key.encode()).digest())
    word = 0
    for _ in range(SEGMENT_COUNT):
        bias = generator.choice(BIASES)
        part = generator.getrandbits(SEGMENT_SIZE)
        for _ in range(abs(bias)):
            if bias > 0:
                part |= generator.getrandbits(SEGMENT_SIZE)
            else:
                part &= generator.getrandbits(SEGMENT_SIZE)
        word = (word << SEGMENT_SIZE) | part
    return word


class Design:
    """A netlist's logic: drivers, loads, cut points and compare points."""

    def __init__(self, netlist, cells):
        self.cells = cells
        self.gates = {}
        self.driver = {}
        self.loads = defaultdict(set)
        self.cut = {}
        self.points = {}
        for name, kind in netlist.ports.items():
            port_bits = [name] if name not in netlist.ranges else \
                [f"{name}[{bit}]" for bit in self._range(netlist.ranges[name])]
            for bit in port_bits:
                if kind == "input":
                    self.cut[bit] = f"port:{bit}"
                    self.driver[bit] = ("port", bit)
                else:
                    self.points[f"port:{bit}"] = bit
                    self.loads[bit].add(("port", bit))
        for instance, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None and not any(pins.values()):
                continue
            if cell is None:
                raise SystemExit(f"no Liberty cell {master} for {instance}")
            if not cell.outputs:
                continue
            inputs = {}
            outputs = {}
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                    if pin in cell.outputs:
                        outputs[key] = net
                    else:
                        inputs[key] = net
            self.gates[instance] = (master, inputs, outputs)
            for key, net in outputs.items():
                self.driver[net] = (instance, key)
                if cell.sequential:
                    self.cut[net] = f"{instance}/{key}"
            for key, net in inputs.items():
                self.loads[net].add((instance, key))
                if cell.sequential and key not in cell.clock_pins:
                    self.points[f"{instance}/{key}"] = net

    @staticmethod
    def _range(bounds):
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return range(msb, lsb + step, step)

    def cone_gates(self, net):
        """Combinational gates in a net's fan-in cone."""
        gates = set()
        stack = [net]
        while stack:
            source = self.driver.get(stack.pop())
            if source and source[0] != "port" and self.combinational(source[0]) and source[0] not in gates:
                gates.add(source[0])
                stack.extend(self.gates[source[0]][1].values())
        return gates

    def cone_nets(self, net, limit=400):
        """Nets of a net's fan-in cone, up to the limit."""
        nets = set()
        stack = [net]
        while stack and len(nets) < limit:
            current = stack.pop()
            if current in nets:
                continue
            nets.add(current)
            source = self.driver.get(current)
            if source and source[0] != "port" and self.combinational(source[0]):
                stack.extend(self.gates[source[0]][1].values())
        return nets

    def combinational(self, instance):
        return instance in self.gates and not self.cells[self.gates[instance][0]].sequential

    def simulate(self):
        values = {"1'b0": 0, "1'b1": MASK}
        for net, key in self.cut.items():
            values[net] = random_word(key)
        order = []
        state = {}
        for instance in self.gates:
            if not self.combinational(instance):
                continue
            stack = [(instance, False)]
            while stack:
                current, expanded = stack.pop()
                if expanded:
                    state[current] = 2
                    order.append(current)
                    continue
                if state.get(current):
                    continue
                state[current] = 1
                stack.append((current, True))
                for net in self.gates[current][1].values():
                    source = self.driver.get(net)
                    if source and source[0] != "port" and self.combinational(source[0]) \
                            and not state.get(source[0]):
                        stack.append((source[0], False))
        for instance in order:
            master, inputs, outputs = self.gates[instance]
            pins = {pin: values.get(net, 0) for pin, net in inputs.items()}
            for pin, net in outputs.items():
                values[net] = self.cells[master].evaluate[pin](pins, MASK)
        self.values = values
        return values


# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------


class Prover:
    """Equality of two nets' cones between cut points, by the SMT solver."""

    def __init__(self, solver, limit=4000, seconds=30):
        self.solver = solver
        self.limit = limit
        self.seconds = seconds
        self.calls = 0
        self.undecided = 0

    def cone(self, design, net, tag, lines, declared):
        """Definitions of a net's cone, inputs first. None when too large."""
        count = 0
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            symbol = f"|{tag}:{current}|"
            if symbol in declared and not expanded:
                continue
            if current in ("1'b0", "1'b1"):
                declared.add(symbol)
                value = "true" if current == "1'b1" else "false"
                lines.append(f"(define-fun {symbol} () Bool {value})")
                continue
            if current in design.cut:
                cut = f"|cut:{design.cut[current]}|"
                if cut not in declared:
                    declared.add(cut)
                    lines.append(f"(declare-const {cut} Bool)")
                declared.add(symbol)
                lines.append(f"(define-fun {symbol} () Bool {cut})")
                continue
            source = design.driver.get(current)
            if source is None or source[0] == "port" or not design.combinational(source[0]):
                declared.add(symbol)
                lines.append(f"(define-fun {symbol} () Bool false)")
                continue
            master, inputs, outputs = design.gates[source[0]]
            if expanded:
                declared.add(symbol)
                fields = {pin: f"|{tag}:{input_net}|" for pin, input_net in inputs.items()}
                body = design.cells[master].smt[source[1]].format(**fields)
                lines.append(f"(define-fun {symbol} () Bool {body})")
                continue
            count += 1
            if count > self.limit:
                return False
            stack.append((current, True))
            for input_net in inputs.values():
                if f"|{tag}:{input_net}|" not in declared:
                    stack.append((input_net, False))
        return True

    def equal(self, old, old_net, new, new_net):
        lines = []
        declared = set()
        if not self.cone(old, old_net, "old", lines, declared) or \
                not self.cone(new, new_net, "new", lines, declared):
            self.undecided += 1
            return False
        lines.append(f"(assert (not (= |old:{old_net}| |new:{new_net}|)))")
        lines.append("(check-sat)")
        self.calls += 1
        result = subprocess.run([self.solver, "-smt2", "-in", f"-T:{self.seconds}"], input="\n".join(lines),
                                capture_output=True, text=True)
        verdict = result.stdout.strip()
        if verdict not in ("sat", "unsat"):
            self.undecided += 1
        return verdict == "unsat"

    def always_one(self, old, old_net, new, new_net, key):
        """Whether a cut point is 1 wherever the two nets differ."""
        lines = []
        declared = set()
        if not self.cone(old, old_net, "old", lines, declared) or \
                not self.cone(new, new_net, "new", lines, declared):
            self.undecided += 1
            return False
        if f"|cut:{key}|" not in declared:
            lines.append(f"(declare-const |cut:{key}| Bool)")
        lines.append(f"(assert (not (= |old:{old_net}| |new:{new_net}|)))")
        lines.append(f"(assert (not |cut:{key}|))")
        lines.append("(check-sat)")
        self.calls += 1
        result = subprocess.run([self.solver, "-smt2", "-in", f"-T:{self.seconds}"], input="\n".join(lines),
                                capture_output=True, text=True)
        verdict = result.stdout.strip()
        if verdict not in ("sat", "unsat"):
            self.undecided += 1
        return verdict == "unsat"

    def holds(self, old, old_net, new, new_net, cube, own):
        """Whether the new net is the register's own value where every cut
        point of the cube is 1, and the old net elsewhere."""
        lines = []
        declared = set()
        if not self.cone(old, old_net, "old", lines, declared) or \
                not self.cone(new, new_net, "new", lines, declared):
            self.undecided += 1
            return False
        for key in list(cube) + [own]:
            if f"|cut:{key}|" not in declared:
                declared.add(f"|cut:{key}|")
                lines.append(f"(declare-const |cut:{key}| Bool)")
        own_symbol = f"|cut:{own}|"
        chosen = "(and " + " ".join(f"|cut:{key}|" for key in cube) + ")" if len(cube) > 1 else f"|cut:{cube[0]}|"
        lines.append(f"(assert (not (= |new:{new_net}| (ite {chosen} {own_symbol} |old:{old_net}|))))")
        lines.append("(check-sat)")
        self.calls += 1
        result = subprocess.run([self.solver, "-smt2", "-in", f"-T:{self.seconds}"], input="\n".join(lines),
                                capture_output=True, text=True)
        verdict = result.stdout.strip()
        if verdict not in ("sat", "unsat"):
            self.undecided += 1
        return verdict == "unsat"


# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------


class Edit:
    def __init__(self, old, new, old_values, new_values, changed, prefix, prover):
        self.prover = prover
        self.old = old
        self.new = new
        self.old_values = old_values
        self.new_values = new_values
        self.changed = changed
        self.prefix = prefix
        self.by_value = defaultdict(list)
        for net, value in old_values.items():
            if net in old.driver or net.startswith("1'b"):
                self.by_value[value].append(net)
        self.copied = {}
        self.new_cells = []
        self.rewired = {}
        self.fanout_memo = {}
        self.match_memo = {}
        self.repurposed = {}
        self.products = {}

    def old_match(self, net):
        """An old net proved equal to the new net, a gate's output first.
        Only nets with the same signature are tried."""
        if net in self.match_memo:
            return self.match_memo[net]
        candidates = self.by_value.get(self.new_values[net], [])

        def rank(candidate):
            source = self.old.driver.get(candidate)
            kind = self.old.gates.get(source[0], ("",))[0] if source else ""
            return ("buf" in kind or "inv" in kind or "clk" in kind, candidate)
        result = None
        stable = [candidate for candidate in candidates if candidate in self.old.cut
                  or not (self.fanout_points(candidate) or set()) <= self.changed]
        for candidate in sorted(stable, key=rank)[:3]:
            if self.prover.equal(self.old, candidate, self.new, net):
                result = candidate
                break
        self.match_memo[net] = result
        return result

    def fanout_points(self, net, limit=4000):
        """Compare points that an old net reaches through logic."""
        if net in self.fanout_memo:
            return self.fanout_memo[net]
        seen = set()
        points = set()
        stack = [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.old.loads.get(current, ()):
                if instance == "port":
                    points.add(f"port:{pin}")
                elif self.old.combinational(instance):
                    stack.extend(self.old.gates[instance][2].values())
                else:
                    points.add(f"{instance}/{pin}")
        result = points if not stack else None
        self.fanout_memo[net] = result
        return result

    def copy(self, net):
        """The new net's function in the layout, copying gates as needed."""
        match = self.old_match(net)
        if match is not None:
            return match
        if net in self.copied:
            return self.copied[net]
        source = self.new.driver.get(net)
        if source is None or source[0] == "port" or not self.new.combinational(source[0]):
            raise SystemExit(f"no old net for cut point {net}")
        master, inputs, outputs = self.new.gates[source[0]]
        cell_name = f"{self.prefix}_cell_{len(self.new_cells)}"
        connections = {}
        for pin, output_net in outputs.items():
            connections[pin] = f"{self.prefix}_net_{len(self.new_cells)}_{pin}"
            self.copied[output_net] = connections[pin]
        self.new_cells.append((cell_name, master, connections, source[0]))
        for pin, input_net in inputs.items():
            connections[pin] = self.copy(input_net)
        return self.copied[net]

    def support(self, design, net, limit=400):
        """Cut points of a net's cone, or None past the limit."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                return None
            if current in design.cut:
                found.add(design.cut[current])
                continue
            source = design.driver.get(current)
            if source and source[0] != "port" and design.combinational(source[0]):
                stack.extend(design.gates[source[0]][1].values())
        return found

    def hold_patch(self, point, hold_master, and_master):
        """A register whose new next state is its old one, or its own value
        where a product of changed registers is 1, keeps its old cone and
        gets a multiplexer at D. The product is read off the vectors on
        which the two next states differ, and then proved."""
        instance, pin = point.rsplit("/", 1)
        own = f"{instance}/Q"
        own_net = next((net for net, key in self.old.cut.items() if key == own), None)
        new_net = self.new.points[point]
        old_net = self.old.points[point]
        if own_net is None:
            return False
        differ = self.new_values[new_net] ^ self.old_values[old_net]
        if (self.new_values[new_net] ^ self.old_values[own_net]) & differ:
            return False
        changed_outputs = {f"{point.rsplit('/', 1)[0]}/Q" for point in self.changed}
        candidates = sorted((self.support(self.new, new_net) or set()) & changed_outputs)
        cube = [key for key in candidates
                if self.prover.always_one(self.old, old_net, self.new, new_net, key)]
        if not cube:
            return False

        # A product that an earlier register took serves if it is proved
        # here too, which keeps one tree for a whole counter
        shared = [known for known in self.products if set(known) <= set(cube)]
        for known in sorted(shared, key=len):
            if self.prover.holds(self.old, old_net, self.new, new_net, list(known), own):
                cube = list(known)
                break
        else:
            if not self.prover.holds(self.old, old_net, self.new, new_net, cube, own):
                return False
        condition = self.product(tuple(cube), and_master)
        cell_name = f"{self.prefix}_cell_{len(self.new_cells)}"
        output = f"{self.prefix}_net_{len(self.new_cells)}_X"
        self.new_cells.append((cell_name, hold_master, {"A0": old_net, "A1": own_net, "S": condition, "X": output},
                               "hold"))
        self.rewired[(instance, pin)] = output
        return True

    def product(self, cube, and_master):
        """AND of register outputs as a tree of four-input gates, shared."""
        if cube in self.products:
            return self.products[cube]
        nets = [next(net for net, cut in self.old.cut.items() if cut == key) for key in cube]
        while len(nets) > 1:
            grouped = []
            for start in range(0, len(nets), 4):
                group = nets[start:start + 4]
                if len(group) == 1:
                    grouped.append(group[0])
                    continue
                master = and_master.replace("4", str(len(group)), 1)
                cell_name = f"{self.prefix}_cell_{len(self.new_cells)}"
                output = f"{self.prefix}_net_{len(self.new_cells)}_X"
                pins = dict(zip("ABCD", group), X=output)
                self.new_cells.append((cell_name, master, pins, "product"))
                grouped.append(output)
            nets = grouped
        self.products[cube] = nets[0]
        return nets[0]

    def rectify(self, new_net, old_net):
        """An old net that carries the new net's function at this point."""
        if self.new_values[new_net] == self.old_values.get(old_net) and \
                self.prover.equal(self.old, old_net, self.new, new_net):
            return old_net
        match = self.old_match(new_net)
        if match is not None:
            return match
        new_source = self.new.driver.get(new_net)
        old_source = self.old.driver.get(old_net)
        if new_source and old_source and new_source[0] != "port" and old_source[0] != "port" \
                and self.new.combinational(new_source[0]) and self.old.combinational(old_source[0]):
            new_master, new_inputs, new_outputs = self.new.gates[new_source[0]]
            old_master, old_inputs, old_outputs = self.old.gates[old_source[0]]
            reached = self.fanout_points(old_net)
            taken = self.repurposed.get(old_net, new_net)
            if new_master == old_master and len(old_outputs) == 1 and reached \
                    and reached <= self.changed and new_source[1] == old_source[1] and taken == new_net \
                    and old_source[0] not in self.forbidden:
                self.repurposed[old_net] = new_net
                for pin, input_net in new_inputs.items():
                    result = self.rectify(input_net, old_inputs[pin])
                    if result != old_inputs[pin]:
                        key = (old_source[0], pin)
                        if self.rewired.get(key, result) != result:
                            raise SystemExit(f"{old_source[0]}/{pin} would take two nets")
                        self.rewired[key] = result
                return old_net
        return self.copy(new_net)


def read_placement(path):
    """Instance locations of a DEF, in database units."""
    places = {}
    inside = False
    pattern = re.compile(r"-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.search(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def localize(old, edit, places):
    """Take each old signal that the edit reads from the nearest copy of it
    behind the release buffers, so that no new load hangs on a far net."""

    def buffer(instance):
        master = old.gates.get(instance, ("",))[0]
        return re.search(r"__(clk)?buf_\d+$", master) is not None

    def copies(net):
        root = net
        while True:
            source = old.driver.get(root)
            if source and source[0] != "port" and buffer(source[0]):
                root = old.gates[source[0]][1]["A"]
            else:
                break
        # Buffers whose input the edit leaves alone still copy the root
        found = []
        stack = [root]
        while stack:
            current = stack.pop()
            found.append(current)
            for instance, pin in old.loads.get(current, ()):
                if instance != "port" and buffer(instance) and (instance, "A") not in edit.rewired \
                        and old.gates[instance][2]["X"] not in edit.repurposed:
                    stack.extend(old.gates[instance][2].values())
        return found

    def where(net, default):
        source = old.driver.get(net)
        if source and source[0] in places:
            return places[source[0]]
        return default

    # Where each new cell will stand: the mean of what it connects to
    drivers = {}
    for cell_name, master, connections, _ in edit.new_cells:
        for pin, net in connections.items():
            if pin in old.cells[master].outputs:
                drivers[net] = cell_name
    readers = defaultdict(list)
    for cell_name, master, connections, _ in edit.new_cells:
        for pin, net in connections.items():
            if pin not in old.cells[master].outputs:
                readers[net].append(cell_name)
    for (instance, pin), net in edit.rewired.items():
        readers[net].append(instance)
    centre = (sum(x for x, _ in places.values()) // len(places), sum(y for _, y in places.values()) // len(places))
    estimate = {}
    for _ in range(20):
        for cell_name, master, connections, _ in edit.new_cells:
            points = []
            for pin, net in connections.items():
                if net in drivers and drivers[net] != cell_name:
                    points.append(estimate.get(drivers[net]))
                elif pin not in old.cells[master].outputs:
                    points.append(where(net, None))
                for reader in readers.get(net, ()):
                    if reader != cell_name:
                        points.append(estimate.get(reader, places.get(reader)))
            points = [point for point in points if point is not None]
            if points:
                estimate[cell_name] = (sum(x for x, _ in points) // len(points),
                                       sum(y for _, y in points) // len(points))
            else:
                estimate.setdefault(cell_name, centre)

    # A port's own net is taken only where no buffer copies it, so that no
    # load is added ahead of the port buffer
    def distance(candidate, point):
        if old.driver.get(candidate, ("",))[0] == "port":
            return float("inf")
        place = where(candidate, point)
        return abs(place[0] - point[0]) + abs(place[1] - point[1])

    def nearest(net, point):
        if net not in old.driver or net in drivers:
            return net
        return min(copies(net), key=lambda candidate: distance(candidate, point))

    moved = 0
    for cell_name, master, connections, _ in edit.new_cells:
        for pin, net in list(connections.items()):
            if pin not in old.cells[master].outputs:
                choice = nearest(net, estimate[cell_name])
                moved += choice != net
                connections[pin] = choice
    for key, net in list(edit.rewired.items()):
        instance = key[0]
        if instance in places and not key[1] == "D":
            choice = nearest(net, places[instance])
            moved += choice != net
            edit.rewired[key] = choice
    return moved


def apply_edit(old, edit):
    """The old netlist's gates with the edit made, for a second simulation."""
    for cell_name, master, connections, _ in edit.new_cells:
        cell = old.cells[master]
        inputs = {pin: net for pin, net in connections.items() if pin not in cell.outputs}
        outputs = {pin: net for pin, net in connections.items() if pin in cell.outputs}
        old.gates[cell_name] = (master, inputs, outputs)
        for pin, net in outputs.items():
            old.driver[net] = (cell_name, pin)
        for pin, net in inputs.items():
            old.loads[net].add((cell_name, pin))
    for (instance, pin), net in edit.rewired.items():
        master, inputs, outputs = old.gates[instance]
        old.loads[inputs[pin]].discard((instance, pin))
        inputs[pin] = net
        old.loads[net].add((instance, pin))
        if instance in old.gates and not old.combinational(instance):
            old.points[f"{instance}/{pin}"] = net

    # Gates that nothing reads any more
    removed = []
    candidates = [instance for instance in old.gates if old.combinational(instance)]
    while candidates:
        next_round = []
        for instance in candidates:
            if instance not in old.gates or instance.startswith(edit.prefix):
                continue
            master, inputs, outputs = old.gates[instance]
            if any(old.loads.get(net) for net in outputs.values()):
                continue
            if not any(net in edit.touched for net in outputs.values()):
                continue
            removed.append((instance, master))
            del old.gates[instance]
            for pin, net in inputs.items():
                old.loads[net].discard((instance, pin))
                edit.touched.add(net)
                source = old.driver.get(net)
                if source and source[0] != "port" and old.combinational(source[0]):
                    next_round.append(source[0])
        candidates = next_round
    return removed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the layout")
    parser.add_argument("--new", required=True, help="netlist of the new synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--ignore", nargs="*", default=[],
                        help="points that the layout rewires on purpose (scan outputs)")
    parser.add_argument("--suspect", nargs="*", default=[],
                        help="points proved one by one even where the signatures agree")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--hold-cell", default="sky130_fd_sc_hd__mux2_1", help="multiplexer of a hold patch")
    parser.add_argument("--and-cell", default="sky130_fd_sc_hd__and4_1", help="four-input AND of its product")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--layout", required=True, help="DEF of the layout, for its placement")
    parser.add_argument("--plan", required=True, help="Tcl file of the edit")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    places = read_placement(arguments.layout)
    old_netlist = read_verilog(arguments.old)
    old = Design(old_netlist, cells)
    new = Design(read_verilog(arguments.new), cells)
    old_values = old.simulate()
    new_values = new.simulate()

    # Register by register
    for point in [point for point in new.points
                  if any(fnmatch.fnmatchcase(point, pattern) for pattern in arguments.ignore)]:
        del new.points[point]
    missing = sorted(set(new.points) - set(old.points))
    extra = sorted(set(old.points) - set(new.points))
    if missing:
        raise SystemExit(f"points of the new netlist that the layout lacks: {missing[:10]}")
    changed = {point for point in new.points
               if old_values.get(old.points[point]) != new_values.get(new.points[point])}

    # Signatures that agree may still hide a rare difference, so the points
    # of the patched modules are proved
    prover = Prover(arguments.solver)
    suspects = [point for point in new.points if point not in changed
                and any(fnmatch.fnmatchcase(point, pattern) for pattern in arguments.suspect)]
    for point in suspects:
        if not prover.equal(old, old.points[point], new, new.points[point]):
            changed.add(point)
    if prover.undecided:
        raise SystemExit(f"{prover.undecided} suspect points are undecided")

    # A gate that one point takes over may change a net that another point
    # kept. Such gates are left alone in the next attempt.
    forbidden = set()
    for attempt in range(8):
        old = Design(old_netlist, cells)
        edit = Edit(old, new, old_values, new_values, changed, arguments.prefix, prover)
        edit.forbidden = forbidden
        for point in sorted(changed):
            if not point.startswith("port:") and edit.hold_patch(point, arguments.hold_cell, arguments.and_cell):
                continue
            old_net = old.points[point]
            result = edit.rectify(new.points[point], old_net)
            if result != old_net:
                instance, pin = point.split(":", 1) if point.startswith("port:") else point.rsplit("/", 1)
                edit.rewired[(instance, pin)] = result

        localized = localize(old, edit, places)

        # Nets whose pins change, for the router
        edit.touched = set()
        for _, _, connections, _ in edit.new_cells:
            edit.touched.update(connections.values())
        for (instance, pin), net in edit.rewired.items():
            edit.touched.add(net)
            if instance == "port":
                raise SystemExit(f"output port {pin} would need a new driver")
            edit.touched.add(old.gates[instance][1][pin])

        removed = apply_edit(old, edit)
        touched = sorted(net for net in edit.touched if not net.startswith("1'b"))

        # The edited layout netlist must now match at every point
        after = old.simulate()
        mismatched = [point for point in new.points
                      if after.get(old.points[point]) != new_values[new.points[point]]]
        mismatched += [point for point in sorted(changed) if point not in mismatched
                       and not prover.equal(old, old.points[point], new, new.points[point])]
        taken = {old.driver[net][0] for net in edit.repurposed}
        blamed = set()
        for point in mismatched:
            blamed |= taken & old.cone_gates(old.points[point])
        if not mismatched or not blamed - forbidden:
            break
        forbidden |= blamed

    with open(arguments.plan, "w") as plan:
        plan.write("# Generated by scripts/eco_cones.py; do not edit\n")
        plan.write(f"# old {arguments.old}\n# new {arguments.new}\n\n")
        plan.write("set eco_new_cells {\n")
        for cell_name, master, connections, source in edit.new_cells:
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            plan.write(f"  {{{cell_name} {master} {{{pairs}}}}}\n")
        plan.write("}\n\nset eco_rewired {\n")
        for (instance, pin), net in sorted(edit.rewired.items()):
            plan.write(f"  {{{{{instance}}} {pin} {{{net}}}}}\n")
        plan.write("}\n\nset eco_removed {\n")
        for instance, _ in sorted(removed):
            plan.write(f"  {{{instance}}}\n")
        plan.write("}\n\nset eco_touched_nets {\n")
        for net in touched:
            plan.write(f"  {{{net}}}\n")
        plan.write("}\n")

    registers = sorted({point.rsplit("/", 1)[0] for point in changed if not point.startswith("port:")})

    # Bounds for the layout, which counts no filler. Repair may buffer each
    # net of the edit once, which adds a cell and a net, or the router may
    # move one other net for it.
    bound_added = len(edit.new_cells) + len(touched)
    bound_removed = len(removed)
    bound_rerouted = 2 * len(touched)
    with open(arguments.report, "w") as report:
        report.write("Generated by scripts/eco_cones.py\n\n")
        report.write(f"compare points          {len(new.points)}\n")
        report.write(f"layout-only points      {len(extra)}\n")
        report.write(f"suspect points proved   {len(suspects)}\n")
        report.write(f"solver calls            {prover.calls}\n")
        report.write(f"attempts                {attempt + 1}\n")
        report.write(f"changed points          {len(changed)}\n")
        report.write(f"changed registers       {len(registers)}\n")
        report.write(f"cells added             {len(edit.new_cells)}\n")
        report.write(f"hold multiplexers       {sum(1 for cell in edit.new_cells if cell[3] == 'hold')}\n")
        report.write(f"gate inputs rewired     {len(edit.rewired)}\n")
        report.write(f"inputs moved to copies  {localized}\n")
        report.write(f"cells removed           {len(removed)}\n")
        report.write(f"nets with changed pins  {len(touched)}\n")
        report.write(f"points unmatched after  {len(mismatched)}\n")
        report.write(f"bound cells_added       {bound_added}\n")
        report.write(f"bound cells_removed     {bound_removed}\n")
        report.write(f"bound nets_rerouted     {bound_rerouted}\n\n")
        for point in mismatched:
            report.write(f"  unmatched {point}\n")
        report.write("changed points\n")
        for point in sorted(changed):
            report.write(f"  {point}\n")
        report.write("\ncells added (new synthesis instance)\n")
        for cell_name, master, connections, source in edit.new_cells:
            report.write(f"  {cell_name:16} {master:28} {source}\n")
        report.write("\ngate inputs rewired\n")
        for (instance, pin), net in sorted(edit.rewired.items()):
            report.write(f"  {instance}/{pin} -> {net}\n")
        report.write("\ncells removed\n")
        for instance, master in sorted(removed):
            report.write(f"  {instance:40} {master}\n")
    print(open(arguments.report).read().split("\nchanged points\n")[0])
    if mismatched:
        raise SystemExit(f"the edit leaves {len(mismatched)} points unmatched")


if __name__ == "__main__":
    sys.exit(main())
