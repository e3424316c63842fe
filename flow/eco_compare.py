#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import itertools
import os
import re
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from collections import defaultdict


class EcoError(Exception):
    pass


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = []
        self.clock_pins = set()
        self.functions = {}
        self.buses = {}
        self.family = name
        self.output_roles = {}
        self.classes = []
        self.gating = False


def liberty_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            yield line


GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
INLINE_ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        types = {}
        stack = []
        cell = None
        pin = None
        for line in liberty_lines(path):
            if "{" not in line and "}" not in line:
                if cell is None and not (stack and stack[-1][0] == "type"):
                    continue
                match = ATTRIBUTE.match(line)
                if not match:
                    continue
                key, value = match.group(1), match.group(2).strip()
                top = stack[-1][0] if stack else ""
                if top == "type" and key in ("bit_from", "bit_to"):
                    types.setdefault(stack[-1][1], {})[key] = int(value)
                elif top == "cell" and key == "clock_gating_integrated_cell":
                    cell.gating = True
                elif top in ("pin", "bus") and pin is not None:
                    if key == "direction":
                        pin["direction"] = value
                    elif key == "function":
                        pin["function"] = value
                    elif key == "clock" and value == "true":
                        pin["clock"] = True
                    elif key == "bus_type":
                        pin["bus_type"] = value
                continue
            match = GROUP.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cell = Cell(name)
                    cell.pins = []
                elif kind in ("pin", "bus") and len(stack) == 3 and cell is not None:
                    pin = {"name": name, "kind": kind}
                    cell.pins.append(pin)
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell.kind = "flop" if kind == "ff" else "latch"
                elif kind == "memory" and cell is not None:
                    cell.kind = "macro"
                for attribute in INLINE_ATTRIBUTE.finditer(line[match.end():]):
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if kind in ("pin", "bus") and pin is not None and key == "direction":
                        pin["direction"] = value
                closes = line[match.end():].count("}")
            else:
                closes = line.count("}") - line.count("{")
            for _ in range(closes):
                kind, name = stack.pop()
                if kind == "cell" and cell is not None:
                    finish_cell(cell, types)
                    cells.setdefault(cell.name, cell)
                    cell = None
                elif kind in ("pin", "bus"):
                    pin = None if len(stack) < 3 else pin
        if stack:
            raise EcoError(f"{path}: unbalanced groups at end of file")
    assign_families(cells)
    return cells


def finish_cell(cell, types):
    if cell.gating:
        cell.kind = "gate"
    for pin in cell.pins:
        direction = pin.get("direction")
        if direction not in ("input", "output"):
            continue
        names = [pin["name"]]
        if pin["kind"] == "bus":
            bus_type = types.get(pin.get("bus_type"))
            if not bus_type:
                raise EcoError(f"{cell.name}: bus {pin['name']} has no known bus type")
            low, high = bus_type["bit_from"], bus_type["bit_to"]
            step = -1 if low > high else 1
            indices = list(range(low, high + step, step))
            cell.buses[pin["name"]] = indices
            names = [f"{pin['name']}[{i}]" for i in indices]
        for name in names:
            if direction == "input":
                cell.inputs.append(name)
                if pin.get("clock"):
                    cell.clock_pins.add(name)
            else:
                cell.outputs.append(name)
                if "function" in pin:
                    cell.functions[name] = pin["function"]
    if cell.kind == "comb":
        if not cell.outputs:
            cell.kind = "physical"
        elif any(out not in cell.functions for out in cell.outputs):
            cell.kind = "macro"
    del cell.pins


# BOOLEAN FUNCTIONS

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise EcoError(f"bad function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise EcoError(f"bad function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def truth_table(tree, inputs):
    rows = []
    for bits in itertools.product((0, 1), repeat=len(inputs)):
        rows.append(evaluate(tree, dict(zip(inputs, bits))))
    return tuple(rows)


def classify_cell(cell):
    # role of each output: ("buffer", pin), ("inverter", pin), ("const", v) or ("logic",)
    tables = {}
    for out in cell.outputs:
        tree = parse_function(cell.functions[out])
        table = truth_table(tree, cell.inputs)
        tables[out] = table
        role = ("logic",)
        if len(set(table)) == 1:
            role = ("const", table[0])
        else:
            for pin in cell.inputs:
                column = truth_table(("var", pin), cell.inputs)
                if table == column:
                    role = ("buffer", pin)
                elif table == tuple(1 - v for v in column):
                    role = ("inverter", pin)
        cell.output_roles[out] = role
    # inputs that can be swapped without changing any output form symmetric classes
    parent = {pin: pin for pin in cell.inputs}

    def find(pin):
        while parent[pin] != pin:
            pin = parent[pin]
        return pin

    for first, second in itertools.combinations(cell.inputs, 2):
        swapped = [second if p == first else first if p == second else p for p in cell.inputs]
        if all(truth_table(parse_function(cell.functions[out]), swapped) == tables[out]
               for out in cell.outputs):
            parent[find(second)] = find(first)
    classes = defaultdict(list)
    for pin in cell.inputs:
        classes[find(pin)].append(pin)
    cell.classes = [classes[key] for key in sorted(classes, key=cell.inputs.index)]
    cell.tables = tables


FAMILY = re.compile(r"^(.+?)x(\d+p\d+|p\d+|\d+)f?_(ASAP7_75t)_(L|R|SL|SRAM)$")


def assign_families(cells):
    for cell in cells.values():
        if cell.kind == "comb":
            classify_cell(cell)
        match = FAMILY.match(cell.name)
        cell.family = match.group(1) if match else cell.name
    # a family shares pins and functions, or its cells go by their own names
    members = defaultdict(list)
    for cell in cells.values():
        members[cell.family].append(cell)
    for family, group in members.items():
        first = group[0]
        for cell in group[1:]:
            same = cell.kind == first.kind and cell.inputs == first.inputs \
                and cell.outputs == first.outputs
            if same and cell.kind == "comb":
                same = cell.tables == first.tables
            if not same:
                for other in group:
                    other.family = other.name
                break


# STRUCTURAL VERILOG

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<const>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise EcoError(f"unreadable netlist text at {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value, kind = value[1:], "name"
        tokens.append((kind, value))
    if position != len(text):
        raise EcoError("unreadable netlist text at its end")
    return tokens


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports = {}          # bit name -> input or output
        self.ranges = {}         # vector name -> list of indices, MSB first
        self.instances = {}      # name -> (master, {pin bit: net bit})
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        with open(path) as handle:
            text = handle.read()
        self.parse(tokenize(text))
        self.connect(cells)

    def parse(self, tokens):
        position = 0

        def expect(value):
            nonlocal position
            if tokens[position][1] != value:
                raise EcoError(f"{self.path}: expected {value!r}, found {tokens[position][1]!r}")
            position += 1

        while tokens[position][1] != "module":
            position += 1
        while tokens[position][1] != ";":
            position += 1
        position += 1
        declared = []
        while tokens[position][1] != "endmodule":
            keyword = tokens[position][1]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                indices = None
                if tokens[position][1] == "[":
                    high, low = int(tokens[position + 1][1]), int(tokens[position + 3][1])
                    step = -1 if high >= low else 1
                    indices = list(range(high, low + step, step))
                    position += 5
                while True:
                    name = tokens[position][1]
                    position += 1
                    if indices is not None:
                        self.ranges[name] = indices
                    if keyword in ("input", "output", "inout"):
                        declared.append((keyword, name))
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                raise EcoError(f"{self.path}: assign statements are not expected")
            else:
                master = keyword
                name = tokens[position + 1][1]
                position += 2
                expect("(")
                pins = {}
                while tokens[position][1] != ")":
                    expect(".")
                    pin = tokens[position][1]
                    position += 1
                    expect("(")
                    bits, position = self.parse_expression(tokens, position)
                    expect(")")
                    pins[pin] = bits
                    if tokens[position][1] == ",":
                        position += 1
                expect(")")
                expect(";")
                if name in self.instances:
                    raise EcoError(f"{self.path}: instance {name} appears twice")
                self.instances[name] = (master, pins)
        for direction, name in declared:
            if direction == "inout":
                raise EcoError(f"{self.path}: inout port {name} is not expected")
            for bit in self.bits_of(name):
                self.ports[bit] = direction

    def bits_of(self, name):
        if name in self.ranges:
            return [f"{name}[{i}]" for i in self.ranges[name]]
        return [name]

    def parse_expression(self, tokens, position):
        kind, value = tokens[position]
        if value == ")":
            return [], position
        if value == "{":
            bits = []
            position += 1
            while True:
                part, position = self.parse_expression(tokens, position)
                bits.extend(part)
                if tokens[position][1] == ",":
                    position += 1
                    continue
                if tokens[position][1] != "}":
                    raise EcoError(f"{self.path}: bad concatenation")
                return bits, position + 1
        if kind == "const":
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            if re.search(r"[xXzZ]", digits):
                raise EcoError(f"{self.path}: constant {value} has unknown bits")
            number = int(digits[1:].replace("_", ""), base)
            width = int(width) if width else 32
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(width))], position + 1
        if kind != "name":
            raise EcoError(f"{self.path}: unexpected {value!r} in a connection")
        position += 1
        if position < len(tokens) and tokens[position][1] == "[":
            high = int(tokens[position + 1][1])
            if tokens[position + 2][1] == ":":
                low = int(tokens[position + 3][1])
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)], position + 5
            return [f"{value}[{high}]"], position + 3
        return self.bits_of(value), position

    def connect(self, cells):
        self.masters = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise EcoError(f"{self.path}: no library cell {master} for {name}")
            self.masters[name] = cell
            bit_pins = {}
            for pin, bits in pins.items():
                if pin in cell.buses:
                    indices = cell.buses[pin]
                    if len(bits) != len(indices):
                        raise EcoError(f"{self.path}: {name}/{pin} has {len(bits)} bits")
                    for index, bit in zip(indices, bits):
                        bit_pins[f"{pin}[{index}]"] = bit
                elif len(bits) == 1:
                    bit_pins[pin] = bits[0]
                elif bits:
                    raise EcoError(f"{self.path}: {name}/{pin} takes one bit")
            for pin, net in bit_pins.items():
                if pin in cell.outputs:
                    self.drivers[net].append((name, pin))
                elif pin in cell.inputs:
                    self.loads[net].append((name, pin))
                else:
                    raise EcoError(f"{self.path}: {master} has no signal pin {pin}")
            self.instances[name] = (master, bit_pins)
        for bit, direction in self.ports.items():
            if direction == "input":
                self.drivers[bit].append(("", bit))
            else:
                self.loads[bit].append(("", bit))


# SIGNATURES
# A net's signature is a hash of the cells and leaves of its combinational cone. Buffers and
# inverter pairs are transparent, and the inputs of a symmetric class are taken in sorted order,
# so that sizing, buffering and pin swaps in the layout keep the signature.

def digest(*parts):
    return hashlib.blake2b(repr(parts).encode(), digest_size=16).digest()


class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}
        self.inverse = {}
        self.leaves = {}

    def leaf_of(self, net):
        drivers = self.netlist.drivers.get(net, [])
        if net in ("1'b0", "1'b1"):
            return ("const", int(net[-1]))
        if len(drivers) != 1:
            return ("unknown", self.netlist.path, net)
        instance, pin = drivers[0]
        if instance == "":
            return ("port", pin)
        cell = self.netlist.masters[instance]
        if cell.kind == "flop":
            return ("reg", instance, pin)
        if cell.kind == "gate":
            return ("gclk", instance)
        if cell.kind in ("macro", "latch"):
            return ("macro", instance, pin)
        role = cell.output_roles[pin]
        if role[0] == "const":
            return ("const", role[1])
        return None

    def of(self, root):
        stack = [root]
        visiting = set()
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            leaf = self.leaf_of(net)
            if leaf is not None:
                self.values[net] = digest(*leaf)
                self.leaves[self.values[net]] = leaf
                stack.pop()
                continue
            instance, pin = self.netlist.drivers[net][0]
            cell = self.netlist.masters[instance]
            connections = self.netlist.instances[instance][1]
            role = cell.output_roles[pin]
            inputs = [connections.get(p) for p in cell.inputs]
            missing = [n for n in inputs if n is not None and n not in self.values]
            if missing:
                if net in visiting:
                    raise EcoError(f"{self.netlist.path}: combinational loop through {net}")
                visiting.add(net)
                stack.extend(missing)
                continue
            stack.pop()
            visiting.discard(net)
            child = {p: self.values[n] if n is not None else digest("open") for p, n in
                     zip(cell.inputs, inputs)}
            if role[0] == "buffer":
                value = child[role[1]]
            elif role[0] == "inverter":
                source = child[role[1]]
                if source in self.inverse:
                    value = self.inverse[source]
                else:
                    value = digest("inv", source)
                    self.inverse[value] = source
            else:
                value = digest(cell.family, pin,
                               tuple(tuple(sorted(child[p] for p in group)) for group in cell.classes))
            self.values[net] = value
        return self.values[root]


# FUNCTIONAL MATCHING
# Cones that synthesis built differently are compared net by net in topological order. Nets of
# equal random simulation are candidates, and a candidate pair is proven by evaluating both
# local cones over every pattern of their support, cut at nets already proven equal. A pair that
# needs too wide a support or too many gates stays unproven, so it counts as changed.

SIMULATION_WIDTH = 256
MOST_SUPPORT = 14
MOST_DIAGRAM_SUPPORT = 96
MOST_DIAGRAM_NODES = 200000
MOST_GATES = 2000
CANDIDATES = 4


# DECISION DIAGRAMS
# Cones whose support is too wide for every pattern are compared as reduced ordered binary
# decision diagrams, built by the same compiled cell functions as the simulation.

class TooLarge(Exception):
    pass


class Diagrams:
    def __init__(self, limit):
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.cache = {}
        self.limit = limit

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        node = self.unique.get(key)
        if node is None:
            node = len(self.nodes)
            if node > self.limit:
                raise TooLarge()
            self.nodes.append(key)
            self.unique[key] = node
        return node

    def apply(self, operator, left, right):
        if operator == "and":
            if left == 0 or right == 0:
                return 0
            if left == 1:
                return right
            if right == 1 or left == right:
                return left
        elif operator == "or":
            if left == 1 or right == 1:
                return 1
            if left == 0:
                return right
            if right == 0 or left == right:
                return left
        else:
            if left == 0:
                return right
            if right == 0:
                return left
            if left == right:
                return 0
        if left > right:
            left, right = right, left
        key = (operator, left, right)
        result = self.cache.get(key)
        if result is None:
            level_left, low_left, high_left = self.nodes[left]
            level_right, low_right, high_right = self.nodes[right]
            level = min(level_left, level_right)
            if level_left != level:
                low_left = high_left = left
            if level_right != level:
                low_right = high_right = right
            result = self.make(level, self.apply(operator, low_left, low_right),
                               self.apply(operator, high_left, high_right))
            self.cache[key] = result
        return result


class Function:
    __slots__ = ("diagrams", "node")

    def __init__(self, diagrams, node):
        self.diagrams = diagrams
        self.node = node

    def combine(self, operator, other):
        if isinstance(other, int):
            other = Function(self.diagrams, 1 if other else 0)
        return Function(self.diagrams, self.diagrams.apply(operator, self.node, other.node))

    def __and__(self, other):
        return self.combine("and", other)

    def __or__(self, other):
        return self.combine("or", other)

    def __xor__(self, other):
        return self.combine("xor", other)

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


def compile_function(text, inputs):
    def emit(tree):
        kind = tree[0]
        if kind == "var":
            return f"v[{inputs.index(tree[1])}]"
        if kind == "const":
            return "mask" if tree[1] else "0"
        if kind == "not":
            return f"(mask ^ {emit(tree[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({emit(tree[1])} {operator} {emit(tree[2])})"
    return eval(f"lambda v, mask: {emit(parse_function(text))}")


class Graph:
    def __init__(self, netlist, signatures):
        self.netlist = netlist
        self.leaf = {}
        self.gate = {}
        self.evaluators = {}
        nets = set(netlist.drivers) | set(netlist.loads)
        for net in nets:
            leaf = signatures.leaf_of(net)
            if leaf is not None:
                self.leaf[net] = leaf
                continue
            instance, pin = netlist.drivers[net][0]
            cell = netlist.masters[instance]
            connections = netlist.instances[instance][1]
            key = (cell.name, pin)
            if key not in self.evaluators:
                self.evaluators[key] = compile_function(cell.functions[pin], cell.inputs)
            self.gate[net] = (self.evaluators[key], [connections.get(p) for p in cell.inputs],
                              instance, pin)
        self.order = self.topological()

    def topological(self):
        order = []
        state = {}
        for root in self.gate:
            if root in state:
                continue
            stack = [(root, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if net in state:
                    if state[net] == 1:
                        raise EcoError(f"{self.netlist.path}: combinational loop through {net}")
                    continue
                state[net] = 1
                stack.append((net, True))
                for child in self.gate[net][1]:
                    if child in self.gate and state.get(child) != 2:
                        stack.append((child, False))
        return order

    def simulate(self, leaf_value):
        mask = (1 << SIMULATION_WIDTH) - 1
        values = {net: leaf_value(leaf) for net, leaf in self.leaf.items()}
        for net in self.order:
            function, inputs, _, _ = self.gate[net]
            values[net] = function([values[n] if n is not None else 0 for n in inputs], mask)
        self.values = values


def leaf_pattern(leaf):
    if leaf[0] == "const":
        return (1 << SIMULATION_WIDTH) - 1 if leaf[1] else 0
    seed = hashlib.blake2b(repr(leaf).encode(), digest_size=SIMULATION_WIDTH // 8).digest()
    return int.from_bytes(seed, "little")


def truth_columns(count):
    width = 1 << count
    columns = []
    for i in range(count):
        block = (1 << (1 << i)) - 1
        period = 1 << (i + 1)
        column = 0
        for start in range(1 << i, width, period):
            column |= block << start
        columns.append(column)
    return columns, (1 << width) - 1


class Matcher:
    def __init__(self, patched, reference, skip_reference=lambda net: False):
        self.patched = patched
        self.reference = reference
        self.classes_patched = {}
        self.classes_reference = {}
        self.members = defaultdict(list)
        self.next_class = 0
        self.columns = {}
        self.proofs = 0
        leaf_classes = {}
        for graph, classes in ((patched, self.classes_patched), (reference, self.classes_reference)):
            for net, leaf in graph.leaf.items():
                if leaf[0] == "unknown":
                    continue
                if leaf not in leaf_classes:
                    leaf_classes[leaf] = self.new_class()
                classes[net] = leaf_classes[leaf]
                if graph is reference:
                    self.members[classes[net]].append(net)
        self.by_value = defaultdict(list)
        for net in reference.order:
            if not skip_reference(net):
                self.by_value[reference.values[net]].append(net)
        for net in patched.order:
            for candidate in self.by_value.get(patched.values[net], [])[:CANDIDATES]:
                if self.prove(net, candidate):
                    break

        # buffer trees of the reference join the class of their root
        for net in reference.order:
            _, inputs, instance, pin = reference.gate[net]
            role = reference.netlist.masters[instance].output_roles[pin]
            if net in self.classes_reference or role[0] != "buffer" or skip_reference(net):
                continue
            source = reference.netlist.instances[instance][1].get(role[1])
            if source in self.classes_reference:
                self.classes_reference[net] = self.classes_reference[source]
                self.members[self.classes_reference[net]].append(net)

    def new_class(self):
        self.next_class += 1
        return self.next_class

    def join(self, net, candidate):
        known = self.classes_reference.get(candidate)
        if known is None:
            known = self.classes_patched.get(net) or self.new_class()
            self.classes_reference[candidate] = known
            self.members[known].append(candidate)
        self.classes_patched.setdefault(net, known)

    def cone(self, graph, classes, root, allowed):
        gates = []
        support = set()
        seen = set()
        stack = [(root, False)]
        while stack:
            net, done = stack.pop()
            if done:
                gates.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            if net is None:
                continue
            if net != root and net in classes and (
                    allowed is None or classes[net] in allowed or net not in graph.gate):
                support.add(classes[net])
                continue
            if net not in graph.gate:
                if net not in classes:
                    return None
                support.add(classes[net])
                continue
            if len(gates) + len(stack) > MOST_GATES:
                return None
            stack.append((net, True))
            for child in graph.gate[net][1]:
                stack.append((child, False))
        return gates, support

    def evaluate(self, graph, classes, gates, root, variables, mask):
        values = {}
        for net in gates:
            function, inputs, _, _ = graph.gate[net]
            arguments = []
            for child in inputs:
                if child is None:
                    arguments.append(0)
                elif child in values:
                    arguments.append(values[child])
                else:
                    arguments.append(variables[classes[child]])
            values[net] = function(arguments, mask)
        if root in values:
            return values[root]
        return variables[classes[root]]

    def same(self, net, candidate, left, right, deep):
        support = sorted(left[1] | right[1])
        if len(support) > MOST_SUPPORT:
            return deep and self.same_diagrams(net, candidate, left, right)
        if len(support) not in self.columns:
            self.columns[len(support)] = truth_columns(len(support))
        columns, mask = self.columns[len(support)]
        variables = dict(zip(support, columns))
        self.proofs += 1
        return self.evaluate(self.patched, self.classes_patched, left[0], net, variables, mask) == \
            self.evaluate(self.reference, self.classes_reference, right[0], candidate, variables, mask)

    def same_diagrams(self, net, candidate, left, right):
        support = left[1] | right[1]
        if len(support) > MOST_DIAGRAM_SUPPORT:
            return False
        order = []
        for graph, classes, gates in ((self.patched, self.classes_patched, left[0]),
                                      (self.reference, self.classes_reference, right[0])):
            for gate in gates:
                for child in graph.gate[gate][1]:
                    if child in classes and classes[child] in support and classes[child] not in order:
                        order.append(classes[child])
        order += sorted(support - set(order))
        diagrams = Diagrams(MOST_DIAGRAM_NODES)
        variables = {c: Function(diagrams, diagrams.make(level, 0, 1)) for level, c in enumerate(order)}
        true = Function(diagrams, 1)
        self.proofs += 1
        try:
            first = self.evaluate(self.patched, self.classes_patched, left[0], net, variables, true)
            second = self.evaluate(self.reference, self.classes_reference, right[0], candidate,
                                   variables, true)
        except (TooLarge, RecursionError):
            return False
        return first.node == second.node

    def prove(self, net, candidate, deep=False):
        if net in self.classes_patched and \
                self.classes_patched[net] == self.classes_reference.get(candidate):
            return True
        if self.patched.values.get(net) != self.reference.values.get(candidate):
            return False
        # Both sides are cut at the same classes, so that no cut hides a relation between them.
        # Cut nets can still depend on each other, so a mismatch is tried again with the cones
        # taken down to their leaves.
        allowed = None
        for _ in range(6):
            left = self.cone(self.patched, self.classes_patched, net, allowed)
            right = self.cone(self.reference, self.classes_reference, candidate, allowed)
            if left is None or right is None:
                break
            if left[1] == right[1]:
                break
            common = left[1] & right[1]
            if allowed is not None and common == allowed:
                break
            allowed = common
        if left is None or right is None or not self.same(net, candidate, left, right, deep):
            left = self.cone(self.patched, self.classes_patched, net, set())
            right = self.cone(self.reference, self.classes_reference, candidate, set())
            if left is None or right is None or not self.same(net, candidate, left, right, deep):
                return False
        self.join(net, candidate)
        return True


# SAT PROOFS
# Endpoints that neither structure nor the local proofs settle are written as two
# combinational networks over the same leaves and proven with ABC's cec. A batch that fails is
# split into single endpoints to find the ones that differ.

SAT_BATCH = 150
SAT_SECONDS = 120
SAT_CONFLICTS = 200000
SAT_WORKERS = 8


class BlifWriter:
    def __init__(self, graph, names):
        self.graph = graph
        self.names = names          # leaf -> shared input name
        self.ids = {}
        self.lines = []

    def net(self, net):
        if net is None:
            return "const_0"
        leaf = self.graph.leaf.get(net)
        if leaf is not None:
            if leaf[0] == "const":
                return f"const_{leaf[1]}"
            if leaf[0] in ("unknown", "gclk"):
                raise EcoError(f"net {net} has no usable leaf")
            if leaf not in self.names:
                self.names[leaf] = f"leaf_{len(self.names)}"
            return self.names[leaf]
        if net not in self.ids:
            self.ids[net] = f"w{len(self.ids)}"
            self.emit(net)
        return self.ids[net]

    def emit(self, root):
        stack = [root]
        while stack:
            net = stack[-1]
            _, inputs, instance, pin = self.graph.gate[net]
            open_children = list(dict.fromkeys(n for n in inputs if n is not None and
                                               n in self.graph.gate and n not in self.ids))
            if open_children:
                for child in open_children:
                    self.ids[child] = f"w{len(self.ids)}"
                    stack.append(child)
                continue
            stack.pop()
            table = self.graph.netlist.masters[instance].tables[pin]
            names = [self.net(n) for n in inputs]
            width = len(names)
            ones = [row for row, value in enumerate(table) if value]
            zeros = [row for row, value in enumerate(table) if not value]
            rows, polarity = (ones, "1") if len(ones) <= len(zeros) else (zeros, "0")
            self.lines.append(f".names {' '.join(names)} {self.ids[net]}")
            for row in rows:
                bits = "".join(str((row >> (width - 1 - i)) & 1) for i in range(width))
                self.lines.append(f"{bits} {polarity}")
            if not rows:
                self.lines.append(f"{'-' * width} {'0' if polarity == '1' else '1'}")

    def text(self, outputs, inputs):
        body = [".model cone", f".inputs {' '.join(inputs)}",
                f".outputs {' '.join(name for name, _ in outputs)}",
                ".names const_0", ".names const_1", "1"]
        body += self.lines
        for name, source in outputs:
            body += [f".names {source} {name}", "1 1"]
        return "\n".join(body + [".end", ""])


def sat_equal(pairs, patched, reference, folder, tag):
    # pairs: list of (patched net, reference net); True only when ABC proves every output
    names = {}
    left, right = BlifWriter(patched, names), BlifWriter(reference, names)
    try:
        left_outputs = [(f"out_{i}", left.net(a)) for i, (a, _) in enumerate(pairs)]
        right_outputs = [(f"out_{i}", right.net(b)) for i, (_, b) in enumerate(pairs)]
    except EcoError:
        return False
    inputs = sorted(names.values()) or ["leaf_none"]
    files = []
    for side, writer, outputs in (("patched", left, left_outputs),
                                  ("reference", right, right_outputs)):
        file = os.path.join(folder, f"{tag}_{side}.blif")
        with open(file, "w") as handle:
            handle.write(writer.text(outputs, inputs))
        files.append(file)
    command = f"cec -T {SAT_SECONDS} -C {SAT_CONFLICTS} {files[0]} {files[1]}"
    try:
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True,
                                timeout=SAT_SECONDS * 2, env={**os.environ, "TMPDIR": "/tmp"})
    except subprocess.TimeoutExpired:
        return False
    for file in files:
        os.remove(file)
    return result.returncode == 0 and "Networks are equivalent" in result.stdout


def sat_prove(pairs, patched, reference):
    # returns the indices of pairs proven equal
    if not pairs:
        return set()
    if shutil.which("yosys-abc") is None:
        raise EcoError("yosys-abc is not on the path")
    folder = tempfile.mkdtemp(prefix="eco_cec_", dir="/tmp")
    batches = [list(range(start, min(start + SAT_BATCH, len(pairs))))
               for start in range(0, len(pairs), SAT_BATCH)]
    proven = set()
    with ThreadPoolExecutor(SAT_WORKERS) as pool:
        results = pool.map(lambda item: sat_equal([pairs[i] for i in item[1]], patched,
                                                  reference, folder, f"batch{item[0]}"),
                           enumerate(batches))
        failed = []
        for batch, equal in zip(batches, results):
            if equal:
                proven.update(batch)
            else:
                failed += batch
        singles = pool.map(lambda i: sat_equal([pairs[i]], patched, reference, folder,
                                               f"single{i}"), failed)
        proven.update(i for i, equal in zip(failed, singles) if equal)
    shutil.rmtree(folder, ignore_errors=True)
    return proven


# ENDPOINTS

def endpoints(netlist, kept_ports):
    points = {}
    clocks = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.masters[name]
        if cell.kind == "comb" or cell.kind == "physical":
            continue
        if cell.kind == "latch":
            raise EcoError(f"{netlist.path}: latch {name} cannot be classified")
        kind = {"flop": "reg", "gate": "gate", "macro": "macro"}[cell.kind]
        for pin in cell.inputs:
            net = pins.get(pin)
            if pin in cell.clock_pins:
                clocks[(kind, name, pin)] = net
            elif net is not None:
                points[(kind, name, pin)] = net
    for bit, direction in netlist.ports.items():
        if direction == "output" and not any(fnmatch.fnmatchcase(bit, p) for p in kept_ports):
            points[("port", bit, "")] = bit
    return points, clocks


def clock_source(netlist, net):
    drivers = netlist.drivers.get(net, [])
    if len(drivers) != 1:
        raise EcoError(f"{netlist.path}: clock net {net} has {len(drivers)} drivers")
    instance, pin = drivers[0]
    if instance == "":
        return ("port", pin)
    if netlist.masters[instance].kind == "gate":
        return ("gate", instance)
    raise EcoError(f"{netlist.path}: clock net {net} is driven by {instance}/{pin}, "
                   "neither a port nor a clock gate")


# EDIT LIST

def tcl_word(text):
    if re.search(r"[{}\\\s\"]", text):
        raise EcoError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}" if re.search(r"[\[\]$;]", text) else text


def tcl_list(words):
    return " ".join(tcl_word(str(w)) for w in words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--keep-port", action="append", default=["scan_out*"])
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    base = Netlist(args.base, cells)
    patched = Netlist(args.patched, cells)
    layout = Netlist(args.layout, cells)

    for name, netlist in (("base", base), ("layout", layout)):
        if set(netlist.ports) != set(patched.ports) or any(
                netlist.ports[p] != patched.ports[p] for p in patched.ports):
            raise EcoError(f"the ports of the patched netlist differ from the {name} netlist")

    base_points, base_clocks = endpoints(base, args.keep_port)
    new_points, new_clocks = endpoints(patched, args.keep_port)
    kinds = lambda netlist, kind: {n for n, c in netlist.masters.items() if c.kind == kind}

    # registers, gates and macros pair by name
    base_registers, new_registers = kinds(base, "flop"), kinds(patched, "flop")
    added = sorted(new_registers - base_registers)
    removed = sorted(base_registers - new_registers)
    for kind in ("gate", "macro"):
        if kinds(base, kind) != kinds(patched, kind):
            difference = sorted(kinds(base, kind) ^ kinds(patched, kind))
            raise EcoError(f"{kind} instances differ: {' '.join(difference[:10])}")
    layout_registers = kinds(layout, "flop")
    missing = sorted(base_registers - layout_registers)
    if missing:
        raise EcoError(f"registers of the base netlist missing in the layout: {missing[:10]}")
    for name in sorted(new_registers & base_registers):
        if base.masters[name].family != patched.masters[name].family:
            raise EcoError(f"register {name} changed from {base.masters[name].name} "
                           f"to {patched.masters[name].name}")

    # changed cones
    # An endpoint is unchanged when its cone has the same signature, or else is proven equal.
    base_signatures = Signatures(base)
    new_signatures = Signatures(patched)
    layout_signatures = Signatures(layout)
    graphs = {}
    for name, netlist, signatures in (("base", base, base_signatures),
                                      ("patched", patched, new_signatures),
                                      ("layout", layout, layout_signatures)):
        graphs[name] = Graph(netlist, signatures)
        graphs[name].simulate(leaf_pattern)
    base_match = Matcher(graphs["patched"], graphs["base"])
    changed = []
    same_structure = same_function = 0
    for point, net in sorted(new_points.items()):
        if point[1] in added:
            changed.append(point)
        elif point not in base_points:
            raise EcoError(f"endpoint {point} has no counterpart in the base netlist")
        elif new_signatures.of(net) == base_signatures.of(base_points[point]):
            same_structure += 1
        elif base_match.prove(net, base_points[point], deep=True):
            same_function += 1
        else:
            changed.append(point)

    # Random simulation already separates most truly changed endpoints, and only those that
    # simulate alike go to the SAT proof.
    open_points = [p for p in changed if p[1] not in added and
                   graphs["patched"].values.get(new_points[p]) ==
                   graphs["base"].values.get(base_points[p])]
    proven = sat_prove([(new_points[p], base_points[p]) for p in open_points],
                       graphs["patched"], graphs["base"])
    same_sat = len(proven)
    proven_points = {open_points[i] for i in proven}
    changed = [p for p in changed if p not in proven_points]
    for point in base_points:
        if point not in new_points and point[1] not in removed:
            raise EcoError(f"endpoint {point} of the base netlist is gone from the patched one")

    reclocked = []
    for point, net in sorted(new_clocks.items()):
        source = clock_source(patched, net)
        if point[1] in added:
            continue
        if point not in base_clocks:
            raise EcoError(f"clock pin {point} has no counterpart in the base netlist")
        if source != clock_source(base, base_clocks[point]):
            if point[0] != "reg":
                raise EcoError(f"the clock of {point[1]} changed, which needs a new tree")
            reclocked.append((point[1], *source))

    # layout nets proven equal to patched nets, to keep logic that the new cones share
    def spare_or_tie(net):
        instance, pin = layout.drivers[net][0]
        return instance.startswith("spare_") or layout.masters[instance].output_roles[pin][0] == "const"

    layout_match = Matcher(graphs["patched"], graphs["layout"], spare_or_tie)

    def layout_net(net):
        group = layout_match.classes_patched.get(net)
        best = None
        others = []
        for candidate in layout_match.members.get(group, []):
            if candidate not in graphs["layout"].gate:
                continue
            _, _, instance, pin = graphs["layout"].gate[candidate]
            others += [instance, pin]
            rank = 0 if layout.masters[instance].output_roles[pin][0] == "logic" else 1
            if best is None or rank < best[0]:
                best = (rank, instance, pin)
        return best if best is None else (*best, others[:128])

    # walk the changed cones of the patched netlist
    net_ids = {}
    leaves, reused, new_cells = [], [], []
    emitted = set()
    resolved = set()
    alternatives = []

    def net_id(net):
        if net not in net_ids:
            net_ids[net] = f"n{len(net_ids)}"
        return net_ids[net]

    pending = [new_points[p] for p in changed]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = new_signatures.leaf_of(net)
        if leaf is not None:
            if leaf[0] == "unknown":
                raise EcoError(f"net {net} of the patched netlist has no single driver")
            if leaf[0] == "gclk":
                raise EcoError(f"net {net} takes a gated clock into logic")
            if leaf[0] == "reg" and leaf[1] in removed:
                raise EcoError(f"net {net} reads removed register {leaf[1]}")
            leaves.append((net_id(net), *leaf))
            resolved.add(net_id(net))
            continue
        kept = layout_net(net)
        if kept is not None:
            _, instance, pin, others = kept
            reused.append((net_id(net), instance, pin, layout.instances[instance][0]))
            if len(others) > 2:
                alternatives.append((net_id(net), others))
            resolved.add(net_id(net))
            continue
        instance, pin = patched.drivers[net][0]
        if instance in emitted:
            continue
        emitted.add(instance)
        master, connections = patched.instances[instance]
        cell = patched.masters[instance]
        inputs = []
        for p in cell.inputs:
            if p in connections:
                inputs += [p, net_id(connections[p])]
                pending.append(connections[p])
        outputs = []
        for p in cell.outputs:
            if p in connections:
                outputs += [p, net_id(connections[p])]
        new_cells.append((instance, master, cell.family, inputs, outputs))

    # An output of a new cell whose net is kept or a leaf stays open.
    for index, (instance, master, family, inputs, outputs) in enumerate(new_cells):
        outputs = [n if i % 2 == 0 or n not in resolved else "-" for i, n in enumerate(outputs)]
        new_cells[index] = (instance, master, family, inputs, outputs)

    # the edit list
    with open(args.out + ".new", "w") as out:
        out.write("set eco_registers_added {\n")
        for name in added:
            master, connections = patched.instances[name]
            source = clock_source(patched, connections[next(iter(patched.masters[name].clock_pins))])
            out.write(f"    {{{tcl_list([name, master, *source])}}}\n")
        out.write("}\n")
        out.write(f"set eco_registers_removed {{\n")
        for name in removed:
            out.write(f"    {tcl_word(name)}\n")
        out.write("}\n")
        out.write("set eco_reclocked {\n")
        for item in reclocked:
            out.write(f"    {{{tcl_list(item)}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for point in changed:
            kind, name, pin = point
            out.write(f"    {{{tcl_list([kind, name, pin or '-', net_id(new_points[point])])}}}\n")
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for item in leaves:
            out.write(f"    {{{tcl_list(item)}}}\n")
        out.write("}\n")
        out.write("set eco_reused {\n")
        for item in reused:
            out.write(f"    {{{tcl_list(item)}}}\n")
        out.write("}\n")
        out.write("set eco_alternatives {\n")
        for id, others in alternatives:
            out.write(f"    {{{id} {{{tcl_list(others)}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for instance, master, family, inputs, outputs in new_cells:
            out.write(f"    {{{tcl_list([instance, master, family])} {{{tcl_list(inputs)}}} "
                      f"{{{tcl_list(outputs)}}}}}\n")
        out.write("}\n")

    os.replace(args.out + ".new", args.out)

    # report
    def groups(names):
        buses = defaultdict(list)
        for name in names:
            match = re.match(r"^(.*)\[(\d+)\](.*)$", name)
            key = (match.group(1) + "[]" + match.group(3)) if match else name
            buses[key].append(int(match.group(2)) if match else None)
        lines = []
        for key, bits in sorted(buses.items()):
            lines.append(f"{key} ({len(bits)})" if bits[0] is not None else key)
        return lines

    register_changes = sorted({p[1] for p in changed if p[0] == "reg" and p[1] not in added})
    with open(args.report, "w") as report:
        report.write(f"endpoints: {len(new_points)} compared, {same_structure} with the same "
                     f"structure, {same_function} proven equal ({base_match.proofs} local proofs), "
                     f"{same_sat} proven equal by SAT ({len(open_points)} tried), "
                     f"{len(changed)} changed\n")
        report.write(f"registers: {len(added)} added, {len(removed)} removed, "
                     f"{len(register_changes)} with a changed cone, {len(reclocked)} reclocked\n")
        report.write(f"cone nets: {len(leaves)} leaves, {len(reused)} kept from the layout, "
                     f"{len(new_cells)} new cells\n")
        for title, names in (("added", added), ("removed", removed),
                             ("changed cone", register_changes),
                             ("other endpoints", [f"{p[0]} {p[1]} {p[2]}".strip()
                                                  for p in changed if p[0] != "reg"])):
            report.write(f"\n{title}:\n")
            for line in groups(names):
                report.write(f"    {line}\n")
    with open(args.report) as report:
        print(report.read(), end="")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"eco_compare: {error}", file=sys.stderr)
        sys.exit(1)
