#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import json
import random
import re
import sys
from pathlib import Path

SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_([A-Z]+)$")
REGISTER_SUFFIX = re.compile(r"^(.*?)\$_[A-Z0-9_]+_$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")
PORT_BUFFER = "BUFx2_ASAP7_75t_R"


class EcoError(Exception):
    """An input that the ECO cannot map."""


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.buses = {}

    def bits(self, pin):
        if pin not in self.buses:
            return [pin]
        first, last = self.buses[pin]
        step = -1 if first > last else 1
        return [f"{pin}[{index}]" for index in range(first, last + step, step)]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def liberty_statements(handle):
    """Lines of a Liberty file, with a group that opens and closes on one line split up."""
    for line in handle:
        text = line.strip()
        if ("{" in text and not text.endswith("{")) or ("}" in text and text != "}"):
            pieces = re.split(r'("(?:[^"\\]|\\.)*")', text)
            for index in range(0, len(pieces), 2):
                pieces[index] = pieces[index].replace("{", "{\n").replace(";", ";\n").replace("}", "\n}\n")
            for piece in "".join(pieces).splitlines():
                if piece.strip():
                    yield piece.strip()
        else:
            yield text


def read_liberty(paths, macro_paths):
    cells = {}
    for path in list(paths) + list(macro_paths):
        if not Path(path).is_file():
            raise EcoError(f"no Liberty file {path}")
        macro_file = path in macro_paths
        types = {}
        stack = []
        cell = None
        group_name = None
        with open_text(path) as handle:
            for text in liberty_statements(handle):
                head = re.match(r"^(\w+)\s*\((.*)\)\s*\{", text)
                if head:
                    kind, name = head.group(1), head.group(2).strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell":
                        cell = Cell(name)
                        cells[name] = cell
                        if macro_file:
                            cell.kind = "macro"
                    elif kind == "type":
                        group_name = name
                        types[name] = [None, None]
                    elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                        group_name = name
                    elif cell is not None and kind in ("ff", "ff_bank") and cell.kind == "comb":
                        cell.kind = "flop"
                    elif cell is not None and kind in ("latch", "latch_bank") and cell.kind == "comb":
                        cell.kind = "latch"
                    if text.endswith("}"):
                        stack.pop()
                    continue
                opened = text.count("{")
                closed = text.count("}")
                for _ in range(opened - closed):
                    stack.append(("", ""))
                if closed > opened:
                    for _ in range(closed - opened):
                        if not stack:
                            raise EcoError(f"{path}: unbalanced braces")
                        kind, name = stack.pop()
                        if kind == "cell":
                            cell = None
                    continue
                attribute = re.match(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if not attribute or not stack:
                    continue
                key, value = attribute.group(1), attribute.group(2).strip()
                kind = stack[-1][0]
                if kind == "type" and key in ("bit_from", "bit_to"):
                    types[group_name][0 if key == "bit_from" else 1] = int(value)
                elif cell is None:
                    continue
                elif kind == "cell" and key == "clock_gating_integrated_cell":
                    cell.kind = "gate"
                elif kind in ("pin", "bus") and len(stack) == 3:
                    if key == "direction":
                        cell.directions[group_name] = value
                    elif key == "function":
                        cell.functions[group_name] = value
                    elif key == "clock" and value == "true":
                        cell.clock_pins.add(group_name)
                    elif key == "bus_type":
                        if value not in types or None in types[value]:
                            raise EcoError(f"{path}: cell {cell.name} bus {group_name} has no range")
                        cell.buses[group_name] = tuple(types[value])
    return cells


# BOOLEAN FUNCTIONS

def parse_function(expression):
    """Syntax tree of a Liberty function: NOT binds first, then XOR, AND and OR."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise EcoError(f"cannot read function {expression}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        if position > len(tokens):
            raise EcoError(f"cannot read function {expression}")
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise EcoError(f"cannot read function {expression}")
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise EcoError(f"cannot read function {expression}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    # Two operands side by side are an AND, as a space is in Liberty.
    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise EcoError(f"cannot read function {expression}")
    return tree


def tree_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    return set().union(*(tree_pins(item) for item in tree[1:]))


def compile_function(tree, pins):
    """A Python function of (values, mask) that evaluates the tree on bit vectors."""
    def code(node):
        if node[0] == "pin":
            return f"v[{pins.index(node[1])}]"
        if node[0] == "constant":
            return "m" if node[1] else "0"
        if node[0] == "not":
            return f"(m ^ {code(node[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[node[0]]
        return f"({code(node[1])} {operator} {code(node[2])})"
    return eval(f"lambda v, m: {code(tree)}")


class Function:
    """An output's truth table with its groups of interchangeable inputs."""

    def __init__(self, cell, output):
        tree = parse_function(cell.functions[output])
        inputs = sorted(cell.inputs())
        for pin in tree_pins(tree):
            if pin not in inputs:
                raise EcoError(f"function of {cell.name}/{output} names {pin}, which is no input")
        table = self.table_of(compile_function(tree, inputs), len(inputs))
        rows = 1 << len(inputs)
        self.pins = [pin for index, pin in enumerate(inputs)
                     if any((table >> row & 1) != (table >> (row ^ (1 << index)) & 1) for row in range(rows))]
        self.evaluate = compile_function(tree, self.pins) if self.pins == inputs or not self.pins else None
        if self.evaluate is None:
            # A pin that the function ignores is held at 0 in the reduced table.
            fixed = {pin: ("constant", 0) for pin in inputs if pin not in self.pins}
            self.evaluate = compile_function(self.substitute(tree, fixed), self.pins)
        self.table = self.table_of(self.evaluate, len(self.pins))
        count = len(self.pins)
        parent = list(range(count))

        def root(index):
            while parent[index] != index:
                index = parent[index]
            return index

        for first in range(count):
            for second in range(first + 1, count):
                if root(first) != root(second) and self.swappable(first, second):
                    parent[root(second)] = root(first)
        groups = {}
        for index in range(count):
            groups.setdefault(root(index), []).append(index)
        self.groups = sorted(groups.values())
        self.key = (count, self.table, tuple(tuple(group) for group in self.groups))
        if count == 0:
            self.form = "one" if self.table & 1 else "zero"
        elif count == 1 and self.table == 0b10:
            self.form = "buffer"
        elif count == 1 and self.table == 0b01:
            self.form = "inverter"
        else:
            self.form = "logic"

    @staticmethod
    def table_of(evaluate, count):
        rows = 1 << count
        mask = (1 << rows) - 1
        vectors = [sum(1 << row for row in range(rows) if row >> index & 1) for index in range(count)]
        return evaluate(vectors, mask) & mask

    def substitute(self, tree, fixed):
        if tree[0] == "pin":
            return fixed.get(tree[1], tree)
        if tree[0] == "constant":
            return tree
        return (tree[0],) + tuple(self.substitute(item, fixed) for item in tree[1:])

    def swappable(self, first, second):
        for row in range(1 << len(self.pins)):
            if (row >> first & 1) != (row >> second & 1):
                swapped = row ^ (1 << first) ^ (1 << second)
                if (self.table >> row & 1) != (self.table >> swapped & 1):
                    return False
        return True


# NETLISTS

class Netlist:
    def __init__(self, path, top, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.read(path, top)

    def read(self, path, top):
        if not Path(path).is_file():
            raise EcoError(f"no netlist {path}")
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        modules = [index for index, token in enumerate(tokens) if token == "module"]
        chosen = [index for index in modules if tokens[index + 1] == top]
        if len(chosen) != 1:
            raise EcoError(f"{path}: no single module {top}")
        if len(modules) != 1:
            names = [tokens[index + 1] for index in modules if tokens[index + 1] != top]
            raise EcoError(f"{path}: not flat, it also holds {', '.join(names)}")
        self.tokens = tokens
        self.position = chosen[0] + 2
        self.widths = {}
        self.expect("(")
        while self.tokens[self.position] != ")":
            self.position += 1
        self.position += 1
        self.expect(";")
        assigns = []
        while True:
            token = self.next()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                target = self.expression()
                self.expect("=")
                source = self.expression()
                self.expect(";")
                if len(target) != len(source):
                    raise EcoError(f"{path}: assign of {len(source)} bits to {len(target)}")
                assigns.extend(zip(target, source))
            else:
                self.instance(token)
        self.connect(assigns)
        del self.tokens

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, token):
        if self.next() != token:
            raise EcoError(f"{self.path}: expected '{token}' near '{' '.join(self.tokens[self.position - 5:self.position + 5])}'")

    def name(self, token):
        return token[1:] if token.startswith("\\") else token

    def declaration(self, kind):
        width = None
        if self.tokens[self.position] == "[":
            self.next()
            first = int(self.next())
            self.expect(":")
            last = int(self.next())
            self.expect("]")
            width = (first, last)
        while True:
            name = self.name(self.next())
            self.widths[name] = width
            if kind in ("input", "output", "inout"):
                if kind == "inout":
                    raise EcoError(f"{self.path}: inout port {name}")
                for bit in self.expand(name, width):
                    self.ports[bit] = kind
            token = self.next()
            if token == ";":
                return
            if token != ",":
                raise EcoError(f"{self.path}: cannot read the declaration of {name}")

    def expand(self, name, width):
        if width is None:
            return [name]
        first, last = width
        step = -1 if first > last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    raise EcoError(f"{self.path}: cannot read a concatenation")
        constant = re.match(r"^(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)$", token)
        if constant:
            size, base, digits = int(constant.group(1)), constant.group(2).lower(), constant.group(3).replace("_", "")
            if re.search(r"[xXzZ]", digits):
                raise EcoError(f"{self.path}: constant {token} holds x or z")
            value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            return [f"1'b{value >> index & 1}" for index in range(size - 1, -1, -1)]
        name = self.name(token)
        if self.tokens[self.position] == "[":
            self.next()
            first = int(self.next())
            last = first
            if self.tokens[self.position] == ":":
                self.next()
                last = int(self.next())
            self.expect("]")
            return self.expand(name, (first, last)) if first != last else [f"{name}[{first}]"]
        return self.expand(name, self.widths.get(name))

    def instance(self, master):
        name = self.name(self.next())
        self.expect("(")
        pins = {}
        cell = self.cells.get(master)
        while self.tokens[self.position] != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            bits = self.expression() if self.tokens[self.position] != ")" else []
            self.expect(")")
            if self.tokens[self.position] == ",":
                self.next()
            if cell is None:
                raise EcoError(f"{self.path}: cell {master} of {name} is in no Liberty file")
            if pin not in cell.directions:
                raise EcoError(f"{self.path}: cell {master} has no pin {pin} ({name})")
            pin_bits = cell.bits(pin)
            if bits and len(bits) != len(pin_bits):
                raise EcoError(f"{self.path}: {name}/{pin} takes {len(pin_bits)} bits, given {len(bits)}")
            pins.update(zip(pin_bits, bits))
        self.next()
        self.expect(";")
        if name in self.instances:
            raise EcoError(f"{self.path}: instance {name} given twice")
        # Taps and fill have no Liberty view and no pins. Any other cell must be known.
        if cell is None and not pins:
            return
        self.instances[name] = (master, pins)

    def connect(self, assigns):
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            for bit, net in pins.items():
                pin = bit.split("[")[0]
                if cell.directions[pin] == "output":
                    if net in self.driver:
                        raise EcoError(f"{self.path}: net {net} has several drivers")
                    self.driver[net] = ("pin", name, bit)
                else:
                    self.loads.setdefault(net, []).append((name, bit))
        for target, source in assigns:
            if target in self.driver:
                raise EcoError(f"{self.path}: net {target} has several drivers")
            self.driver[target] = ("assign", source)
            self.loads.setdefault(source, []).append(("assign", target))

    def cell_of(self, instance):
        return self.cells[self.instances[instance][0]]


def register_base(name):
    match = REGISTER_SUFFIX.match(name)
    return match.group(1) if match else name


# STRUCTURAL HASH AND SIGNATURE
# Every cone gets an integer from one shared table, so the same structure in any of the
# three netlists has the same number. Cell size and threshold voltage are left out,
# buffers pass their input through, two inverters cancel, and inputs that the function
# lets swap are sorted.
# Synthesis of a patched RTL also restructures logic that the patch did not touch, so
# each net also gets a simulation signature: its value under the same random values of
# the cone's leaves in every netlist. Blocks of the patterns set the leaves with
# probabilities from 1/8 to 7/8, so that wide AND and OR terms also toggle.

PATTERN_BLOCK = 512
PATTERN_BLOCKS = ((1, "any"),) * 8 + ((2, "all"), (2, "either")) * 2 + ((3, "all"), (3, "either")) * 2
PATTERN_BITS = PATTERN_BLOCK * len(PATTERN_BLOCKS)
PATTERN_MASK = (1 << PATTERN_BITS) - 1
PATTERN_SPREAD = 48
PROOF_GATES = 400
PROOF_INPUTS = 16


class Shapes:
    def __init__(self, cells):
        self.cells = cells
        self.table = {}
        self.keys = []
        self.functions = {}
        self.leaf_patterns = {}

    def intern(self, key):
        number = self.table.get(key)
        if number is None:
            number = len(self.keys)
            self.table[key] = number
            self.keys.append(key)
        return number

    def function(self, master, output):
        key = (master, output)
        if key not in self.functions:
            cell = self.cells[master]
            if output not in cell.functions:
                raise EcoError(f"cell {master} gives {output} no function")
            self.functions[key] = Function(cell, output)
        return self.functions[key]

    def pattern(self, key):
        if key[0] == "constant":
            return PATTERN_MASK if key[1] == "1" else 0
        if key not in self.leaf_patterns:
            generator = random.Random("\0".join(key))
            value = 0
            for count, combine in PATTERN_BLOCKS:
                words = [generator.getrandbits(PATTERN_BLOCK) for _ in range(count)]
                block = words[0]
                for word in words[1:]:
                    block = block & word if combine == "all" else block | word
                value = value << PATTERN_BLOCK | block
            self.leaf_patterns[key] = value
        return self.leaf_patterns[key]

    @staticmethod
    def spread(signature):
        ones = bin(signature).count("1")
        return min(ones, PATTERN_BITS - ones) >= PATTERN_SPREAD

    def leaf(self, netlist, net):
        """Shape key of a net that ends a cone, or None where the cone goes on."""
        if net in ("1'b0", "1'b1"):
            return ("constant", net[-1])
        source = netlist.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return ("port", net)
        if source[0] == "assign":
            return None
        _, instance, pin = source
        cell = netlist.cell_of(instance)
        if cell.kind == "flop":
            return ("register", register_base(instance), pin)
        if cell.kind == "gate":
            return ("gate", instance, pin)
        if cell.kind in ("macro", "latch"):
            return (cell.kind, instance, pin)
        function = self.function(netlist.instances[instance][0], pin.split("[")[0])
        if function.form in ("one", "zero"):
            return ("constant", "1" if function.form == "one" else "0")
        return None

    def shapes(self, netlist):
        """Shape number and signature of every net."""
        shape = {}
        signature = {}
        open_nets = set()
        for start in set(netlist.driver) | set(netlist.loads):
            if start in shape:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in shape:
                    continue
                if expanded:
                    inputs = self.inputs(netlist, net)
                    shape[net], signature[net] = self.combine(netlist, net, [shape[item] for item in inputs],
                                                              [signature[item] for item in inputs])
                    open_nets.discard(net)
                    continue
                key = self.leaf(netlist, net)
                if key is not None:
                    shape[net] = self.intern(key)
                    signature[net] = self.pattern(key)
                    continue
                if net in open_nets:
                    raise EcoError(f"{netlist.path}: combinational loop through {net}")
                open_nets.add(net)
                stack.append((net, True))
                for item in set(self.inputs(netlist, net)):
                    if item not in shape:
                        stack.append((item, False))
        return shape, signature

    def inputs(self, netlist, net):
        source = netlist.driver[net]
        if source[0] == "assign":
            return [source[1]]
        _, instance, pin = source
        master, pins = netlist.instances[instance]
        function = self.function(master, pin.split("[")[0])
        missing = [item for item in function.pins if item not in pins]
        if missing:
            raise EcoError(f"{netlist.path}: {instance} leaves input {missing[0]} open")
        return [pins[item] for item in function.pins]

    def combine(self, netlist, net, children, values):
        source = netlist.driver[net]
        if source[0] == "assign":
            return children[0], values[0]
        _, instance, pin = source
        function = self.function(netlist.instances[instance][0], pin.split("[")[0])
        value = function.evaluate(values, PATTERN_MASK)
        if function.form == "buffer":
            return children[0], value
        if function.form == "inverter":
            inner = self.keys[children[0]]
            if inner[0] == "not":
                return inner[1], value
            return self.intern(("not", children[0])), value
        ordered = tuple(tuple(sorted(children[index] for index in group)) for group in function.groups)
        return self.intern(("logic", function.key, ordered)), value


# ENDPOINTS

def clock_source(netlist, net):
    """The clock gate or port at the root of a clock net, through buffers and inverters."""
    inverted = False
    for _ in range(64):
        source = netlist.driver.get(net)
        if source is None:
            return ("undriven", net, inverted)
        if source[0] == "port":
            return ("port", net, inverted)
        if source[0] == "assign":
            net = source[1]
            continue
        _, instance, pin = source
        master, pins = netlist.instances[instance]
        cell = netlist.cells[master]
        if cell.kind == "gate":
            return ("gate", instance, inverted)
        if cell.kind != "comb" or len(cell.inputs()) != 1:
            return ("logic", instance, inverted)
        if cell.functions.get(pin, "").replace(" ", "") in ("!A", "(!A)"):
            inverted = not inverted
        net = pins[cell.inputs()[0]]
    return ("deep", net, inverted)


def endpoints(netlist):
    """Every data input that ends a cone, keyed the same way in each netlist."""
    ends = {}
    clocks = {}
    registers = {}
    for instance, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        if cell.kind == "flop":
            base = register_base(instance)
            if base in registers:
                raise EcoError(f"{netlist.path}: registers {registers[base]} and {instance} share a name")
            registers[base] = instance
            owner = ("register", base)
            data = ["D"]
        elif cell.kind == "gate":
            owner = ("gate", instance)
            data = ["ENA"]
        elif cell.kind == "macro":
            owner = ("macro", instance)
            data = [bit for pin in cell.inputs() if pin not in cell.clock_pins for bit in cell.bits(pin)]
        elif cell.kind == "latch":
            raise EcoError(f"{netlist.path}: latch {instance} is not handled")
        else:
            continue
        for bit in data:
            if bit not in pins:
                raise EcoError(f"{netlist.path}: {instance} leaves {bit} open")
            ends[owner + (bit,)] = pins[bit]
        for pin in cell.clock_pins:
            clocks[owner] = clock_source(netlist, pins[pin]) if pin in pins else ("open",)
    for port, direction in netlist.ports.items():
        if direction == "output":
            ends[("port", port, port)] = port
    return ends, clocks, registers


# PATCH

class Patch:
    def __init__(self, args, cells, base, new, database):
        self.prefix = args.prefix
        self.cells = cells
        self.base = base
        self.new = new
        self.database = database
        self.shapes = Shapes(cells)
        self.base_shapes, self.base_signatures = self.shapes.shapes(base)
        self.new_shapes, self.new_signatures = self.shapes.shapes(new)
        self.database_shapes, self.database_signatures = self.shapes.shapes(database)
        self.added_cells = []
        self.added_names = set()
        self.added_nets = []
        self.net_of = {}
        self.reused = {}
        self.constants = 0

        # Nets of the database by shape and by signature, best first: a net that N0
        # also names, then the one nearest its source, and a port's own net last.
        base_names = {}
        for net, number in self.base_shapes.items():
            base_names.setdefault(number, set()).add(net)
        base_nets = set(self.base_shapes)
        by_shape = {}
        by_signature = {}
        for net, number in self.database_shapes.items():
            if self.shapes.keys[number][0] == "constant":
                continue
            if net in database.ports:
                rank = (2, 0, net)
            else:
                rank = (0 if net in base_nets else 1, self.buffer_depth(net), net)
            if number in base_names and (number not in by_shape or rank < by_shape[number][0]):
                by_shape[number] = (rank, net)
            signature = self.database_signatures[net]
            if Shapes.spread(signature) and (signature not in by_signature or rank < by_signature[signature][0]):
                by_signature[signature] = (rank, net)
        self.available = {number: net for number, (rank, net) in by_shape.items()}
        self.common_shapes = set(self.new_shapes.values()) & set(self.database_shapes.values())
        self.equivalent = {signature: net for signature, (rank, net) in by_signature.items()}

    def buffer_depth(self, net):
        depth = 0
        while depth < 64:
            source = self.database.driver.get(net)
            if source is None or source[0] != "pin":
                return depth
            master, pins = self.database.instances[source[1]]
            function = self.shapes.functions.get((master, source[2]))
            if function is None or function.form != "buffer":
                return depth
            net = pins[function.pins[0]]
            depth += 1
        return depth

    def fresh(self, name):
        return self.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name)

    def net_for(self, net):
        """The database net (existing or new) that carries N1's net."""
        if net in self.net_of:
            return self.net_of[net]
        work = [net]
        while work:
            current = work[-1]
            if current in self.net_of:
                work.pop()
                continue
            number = self.new_shapes.get(current)
            if number is None:
                raise EcoError(f"N1 net {current} has no driver and no loads")
            if number in self.available:
                self.net_of[current] = {"net": self.available[number]}
                self.reused[self.available[number]] = (current, "shape")
                work.pop()
                continue
            signature = self.new_signatures[current]
            if (Shapes.spread(signature) and signature in self.equivalent and current not in self.roots
                    and not self.reads(current, self.new_leaves)
                    and self.proved(current, self.equivalent[signature])):
                self.net_of[current] = {"net": self.equivalent[signature]}
                self.reused[self.equivalent[signature]] = (current, "signature")
                work.pop()
                continue
            key = self.shapes.keys[number]
            if key[0] == "constant" or current in ("1'b0", "1'b1"):
                self.net_of[current] = self.constant(key[1] if key[0] == "constant" else current[-1])
                work.pop()
                continue
            source = self.new.driver.get(current)
            if source is None:
                raise EcoError(f"N1 net {current} is undriven")
            if source[0] == "port":
                raise EcoError(f"input port {current} has no net in the database")
            if source[0] == "assign":
                inner = source[1]
                if inner not in self.net_of:
                    work.append(inner)
                    continue
                self.net_of[current] = self.net_of[inner]
                work.pop()
                continue
            _, instance, pin = source
            master, pins = self.new.instances[instance]
            cell = self.cells[master]
            if cell.kind == "flop":
                base = register_base(instance)
                if base in self.new_registers:
                    self.net_of[current] = {"net": self.new_net(current)}
                else:
                    raise EcoError(f"no database net carries {pin} of register {instance}")
                work.pop()
                continue
            if cell.kind != "comb":
                raise EcoError(f"no database net carries {pin} of {cell.kind} {instance}")
            pending = [pins[item] for item in cell.inputs() if item in pins and pins[item] not in self.net_of]
            if pending:
                work.extend(pending)
                continue
            self.copy_cell(instance)
            work.pop()
        return self.net_of[net]

    def new_net(self, net):
        name = self.fresh(net)
        if name in self.database_net_names or name in self.added_nets:
            raise EcoError(f"net {name} is already in the database")
        self.added_nets.append(name)
        return name

    def constant(self, value):
        tie = "TIEHIx1_ASAP7_75t_L" if value == "1" else "TIELOx1_ASAP7_75t_L"
        pin = "H" if value == "1" else "L"
        if tie not in self.cells:
            raise EcoError(f"no tie cell {tie} in the Liberty files")
        self.constants += 1
        name = f"{self.prefix}tie_{self.constants}"
        net = self.new_net(f"tie_{self.constants}")
        self.add_cell(name, tie, {pin: {"net": net}})
        return {"net": net}

    def copy_cell(self, instance):
        master, pins = self.new.instances[instance]
        cell = self.cells[master]
        connections = {}
        for pin, net in sorted(pins.items()):
            if cell.directions[pin.split("[")[0]] != "output":
                connections[pin] = self.net_of[net]
            elif net not in self.net_of:
                # An output whose net the database already carries stays open.
                self.net_of[net] = {"net": self.new_net(net)}
                connections[pin] = self.net_of[net]
        self.add_cell(self.fresh(instance), master, connections)

    def add_cell(self, name, master, connections):
        if name in self.database.instances or name in self.added_names:
            raise EcoError(f"cell {name} is already in the database")
        self.added_names.add(name)
        self.added_cells.append({"name": name, "master": master,
                                 "pins": {pin: value["net"] for pin, value in connections.items()}})

    def build(self, args):
        self.database_net_names = set(self.database.driver) | set(self.database.loads)
        base_ends, base_clocks, base_registers = endpoints(self.base)
        new_ends, new_clocks, new_registers = endpoints(self.new)
        database_ends, database_clocks, database_registers = endpoints(self.database)

        # REGISTERS
        added = sorted(set(new_registers) - set(base_registers))
        removed = sorted(set(base_registers) - set(new_registers))
        for base in added:
            if not any(fnmatch.fnmatchcase(base, pattern) for pattern in args.new_registers):
                raise EcoError(f"register {new_registers[base]} of N1 is missing from N0 and is not new in the patch "
                               f"(new registers must match {' '.join(args.new_registers) or 'nothing'})")
        for base in removed:
            if not any(fnmatch.fnmatchcase(base, pattern) for pattern in args.removed_registers):
                raise EcoError(f"register {base_registers[base]} of N0 is missing from N1 and is not removed by the patch "
                               f"(removed registers must match {' '.join(args.removed_registers) or 'nothing'})")
        for base, name in base_registers.items():
            if database_registers.get(base) != name:
                raise EcoError(f"register {name} of N0 is not in the database")
        self.new_registers = set(added)

        # OTHER ENDPOINT OWNERS
        for kind in ("gate", "macro"):
            base_owners = {key[1] for key in base_ends if key[0] == kind}
            new_owners = {key[1] for key in new_ends if key[0] == kind}
            database_owners = {key[1] for key in database_ends if key[0] == kind}
            for owner in sorted(new_owners ^ base_owners):
                raise EcoError(f"{kind} {owner} is in only one of N0 and N1")
            for owner in sorted(base_owners - database_owners):
                raise EcoError(f"{kind} {owner} of N0 is not in the database")
        base_ports = {port: direction for port, direction in self.base.ports.items()}
        if base_ports != self.new.ports:
            raise EcoError("N0 and N1 have different ports")
        missing = [port for port in base_ports if port not in self.database.ports]
        if missing:
            raise EcoError(f"port {missing[0]} of N0 is not in the database")

        # CLOCKS
        for owner, source in new_clocks.items():
            if owner in base_clocks and base_clocks[owner] != source:
                raise EcoError(f"the clock of {' '.join(owner)} changes from {base_clocks[owner][:2]} to {source[:2]}")

        # CHANGED ENDPOINTS
        # An endpoint is the same if its cone has the same shape. Failing that, it is taken
        # as the same if its signature is, with enough ones and zeros to tell cones apart,
        # unless it lies in the patch's scope or its cone reads a new register. The
        # equivalence check of the result proves this second kind.
        changed = []
        declared = []
        self.matched = {"shape": 0, "signature": 0}
        new_leaves = {self.shapes.table[key] for key in self.shapes.table
                      if key[0] == "register" and key[1] in self.new_registers}
        self.new_leaves = new_leaves
        self.read_memo = {}
        for key, net in sorted(new_ends.items()):
            owner = key[:2]
            if owner[0] == "register" and owner[1] in self.new_registers:
                changed.append(key)
                continue
            if key not in base_ends:
                raise EcoError(f"endpoint {' '.join(key)} of N1 is not in N0")
            signature = self.new_signatures[net]
            if self.new_shapes[net] == self.base_shapes[base_ends[key]]:
                self.matched["shape"] += 1
            elif (signature == self.base_signatures[base_ends[key]] and Shapes.spread(signature)
                  and not any(fnmatch.fnmatchcase(owner[1], pattern) for pattern in args.scope)
                  and not self.reads(net, new_leaves)):
                self.matched["signature"] += 1
            elif (any(fnmatch.fnmatchcase(owner[1], pattern) for pattern in args.same)
                  and not any(fnmatch.fnmatchcase(owner[1], pattern) for pattern in args.scope)
                  and not self.reads(net, new_leaves)):
                declared.append(" ".join(key))
            else:
                changed.append(key)

        # CONES
        # The root of a changed endpoint in the scope is never taken by its signature alone.
        self.roots = {new_ends[key] for key in changed
                      if any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.scope)}
        reconnections = []
        for key in changed:
            target = self.net_for(new_ends[key])
            if key[0] == "register":
                if key[1] in self.new_registers:
                    continue
                reconnections.append({"kind": "register", "cell": base_registers[key[1]], "pin": key[2],
                                      "net": target["net"], "was": database_ends[key]})
            elif key[0] in ("gate", "macro"):
                reconnections.append({"kind": key[0], "cell": key[1], "pin": key[2], "net": target["net"],
                                      "was": database_ends[key]})
            else:
                reconnections.append(self.port_reconnection(key[1], target["net"]))
            if reconnections and reconnections[-1]["net"] == reconnections[-1]["was"]:
                reconnections.pop()

        flops = []
        for base in added:
            name = new_registers[base]
            master, pins = self.new.instances[name]
            twin = SCAN_TWIN.match(master)
            if not twin:
                raise EcoError(f"new register {name} is a {master}, which has no SDFH twin")
            scan_master = f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"
            if scan_master not in self.cells:
                raise EcoError(f"no {scan_master} in the Liberty files for {name}")
            output = pins.get("QN")
            if output is not None and output in self.net_of:
                output_net = self.net_of[output]["net"]
            else:
                output_net = self.new_net(f"{name}_qn")
            source = new_clocks[("register", base)]
            if source[0] not in ("gate", "port") or source[2]:
                raise EcoError(f"new register {name} is clocked from {source[0]} {source[1]}")
            flops.append({"name": name, "master": scan_master, "D": self.net_for(pins["D"])["net"], "QN": output_net,
                          "clock": {source[0]: source[1]}, "scan_clock": self.scan_clock(source)})

        self.prune(reconnections, flops)
        renamed = [{"from": base_registers[base], "to": new_registers[base]}
                   for base in sorted(set(base_registers) & set(new_registers))
                   if base_registers[base] != new_registers[base]]
        return {
            "prefix": self.prefix,
            "base": str(args.base), "new": str(args.new), "database": str(args.database),
            "changed_endpoints": len(changed),
            "same_endpoints": self.matched,
            "declared_same": declared,
            "cells": self.added_cells,
            "nets": self.added_nets,
            "reconnections": reconnections,
            "new_registers": flops,
            "removed_registers": [base_registers[base] for base in removed],
            "renamed_registers": renamed,
            "reused_nets": [{"net": net, "for": source, "by": kind} for net, (source, kind) in sorted(self.reused.items())],
        }

    def cut_cone(self, netlist, shapes, root, common):
        """Gates of the cone of root in order, cut where a net's shape is in common."""
        order = []
        cut = {}
        seen = set()
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            if (net != root and shapes[net] in common) or self.shapes.leaf(netlist, net) is not None:
                cut[net] = shapes[net]
                continue
            if len(order) + len(stack) > PROOF_GATES:
                return None
            stack.append((net, True))
            stack.extend((item, False) for item in set(self.shapes.inputs(netlist, net)))
        return order, cut

    def cone_value(self, netlist, cone, values, mask):
        order, cut = cone
        value = {net: values[number] for net, number in cut.items()}
        for net in order:
            inputs = [value[item] for item in self.shapes.inputs(netlist, net)]
            source = netlist.driver[net]
            if source[0] == "assign":
                value[net] = inputs[0]
            else:
                function = self.shapes.function(netlist.instances[source[1]][0], source[2].split("[")[0])
                value[net] = function.evaluate(inputs, mask)
        return value[order[-1]] if order else next(iter(value.values()))

    def proved(self, net, database_net):
        """Whether net of N1 equals the database net for every value of the nets where
        their cones meet, tried exhaustively. A signature alone can miss a difference that
        only a few values of many inputs show."""
        common = self.common_shapes
        first = self.cut_cone(self.new, self.new_shapes, net, common)
        second = self.cut_cone(self.database, self.database_shapes, database_net, common)
        if first is None or second is None:
            return False
        inputs = sorted(set(first[1].values()) | set(second[1].values()))
        if len(inputs) > PROOF_INPUTS:
            return False
        rows = 1 << len(inputs)
        mask = (1 << rows) - 1
        values = {number: sum(1 << row for row in range(rows) if row >> index & 1)
                  for index, number in enumerate(inputs)}
        return self.cone_value(self.new, first, values, mask) == self.cone_value(self.database, second, values, mask)

    def reads(self, net, leaves):
        """Whether the N1 cone of net holds one of the leaves."""
        if net in self.read_memo:
            return self.read_memo[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.read_memo:
                continue
            if self.new_shapes[current] in leaves:
                self.read_memo[current] = True
                continue
            if self.shapes.leaf(self.new, current) is not None:
                self.read_memo[current] = False
                continue
            inputs = self.shapes.inputs(self.new, current)
            if expanded:
                self.read_memo[current] = any(self.read_memo[item] for item in inputs)
                continue
            stack.append((current, True))
            stack.extend((item, False) for item in inputs if item not in self.read_memo)
        return self.read_memo[net]

    def prune(self, reconnections, flops):
        """Leave the outputs of copied cells open where nothing of the patch reads them."""
        read = {item["net"] for item in reconnections} | {flop["D"] for flop in flops}
        for cell in self.added_cells:
            inputs = self.cells[cell["master"]].inputs()
            read |= {net for pin, net in cell["pins"].items() if pin.split("[")[0] in inputs}
        driven_by_flops = {flop["QN"] for flop in flops}
        unread = {net for net in self.added_nets if net not in read and net not in driven_by_flops}
        for cell in self.added_cells:
            cell["pins"] = {pin: net for pin, net in cell["pins"].items() if net not in unread}
        self.added_nets = [net for net in self.added_nets if net not in unread]

    def scan_clock(self, source):
        # The same domains as the chains: s_axi_aclk behind the AXI4-Lite clock gate,
        # otherwise the port at the root.
        while source[0] == "gate":
            if source[1].startswith("u_axi_clock"):
                return "s_axi_aclk"
            master, pins = self.new.instances[source[1]]
            clock = [pin for pin in self.cells[master].clock_pins][0]
            source = clock_source(self.new, pins[clock])
        if source[0] != "port":
            raise EcoError(f"no clock port at the root of {source[1]}")
        return source[1]

    def port_reconnection(self, port, net):
        """Drive an output port from net: through the flow's port buffer if it has one."""
        source = self.database.driver.get(port)
        if source is None or source[0] != "pin":
            raise EcoError(f"output port {port} has no driving cell in the database")
        _, instance, pin = source
        master, pins = self.database.instances[instance]
        function = self.shapes.function(master, pin.split("[")[0])
        if function.form == "buffer" and instance not in self.base.instances:
            return {"kind": "port", "port": port, "cell": instance, "pin": function.pins[0], "net": net,
                    "was": pins[function.pins[0]]}
        if PORT_BUFFER not in self.cells:
            raise EcoError(f"no {PORT_BUFFER} for port {port}")
        buffer = self.fresh(f"{port}_buffer")
        self.add_cell(buffer, PORT_BUFFER, {"A": {"net": net}})
        return {"kind": "port", "port": port, "cell": buffer, "pin": "Y", "net": port, "was": None,
                "old_driver": instance, "old_pin": pin}


# EDIT FILE

def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.:/\-]+", text):
        return text
    if "{" in text or "}" in text:
        raise EcoError(f"name {text} cannot be quoted for Tcl")
    return "{" + text + "}"


def escaped(name):
    """Database spelling of a name from Verilog: brackets inside a name are escaped."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def database_name(name, ports):
    if name in ports:
        return name
    return escaped(name)


def write_edit(plan, path, ports, chains):
    lines = [
        "set block [ord::get_db_block]",
        "set db [ord::get_db]",
        "set ::eco_cells {}",
        "set ::eco_nets {}",
        "set ::eco_released {}",
        "set ::eco_endpoints {}",
        f"set ::eco_prefix {plan['prefix']}",
        "",
        "proc eco_find {kind name} {",
        "  set object [[ord::get_db_block] find$kind $name]",
        "  if {$object eq \"NULL\"} {",
        "    set object [[ord::get_db_block] find$kind [string map {\\\\ {}} $name]]",
        "  }",
        "  if {$object eq \"NULL\"} {",
        "    error \"eco edit: no $kind $name in the database\"",
        "  }",
        "  return $object",
        "}",
        "",
        "proc eco_master {name} {",
        "  set master [[ord::get_db] findMaster $name]",
        "  if {$master eq \"NULL\"} {",
        "    error \"eco edit: no master $name\"",
        "  }",
        "  return $master",
        "}",
        "",
        "proc eco_pin {cell pin} {",
        "  set iterm [[eco_find Inst $cell] findITerm $pin]",
        "  if {$iterm eq \"NULL\"} {",
        "    error \"eco edit: $cell has no pin $pin\"",
        "  }",
        "  return $iterm",
        "}",
        "",
        "proc eco_move {iterm net} {",
        "  set old [$iterm getNet]",
        "  if {$old ne \"NULL\"} {",
        "    lappend ::eco_released $old",
        "    $iterm disconnect",
        "  }",
        "  $iterm connect $net",
        "  lappend ::eco_nets $net",
        "  lappend ::eco_endpoints $iterm",
        "}",
        "",
    ]
    added = set(plan["nets"])

    def net_word(net):
        if net in added:
            return f"$eco_net({tcl_word(net)})"
        return f"[eco_find Net {tcl_word(database_name(net, ports))}]"

    lines.append("# NETS")
    for net in plan["nets"]:
        lines.append(f"set eco_net({tcl_word(net)}) [odb::dbNet_create $block {tcl_word(net)}]")
        lines.append(f"lappend ::eco_nets $eco_net({tcl_word(net)})")
    lines.append("")

    lines.append("# CELLS")
    for cell in plan["cells"]:
        lines.append(f"set eco_cell [odb::dbInst_create $block [eco_master {cell['master']}] {tcl_word(cell['name'])}]")
        lines.append("lappend ::eco_cells $eco_cell")
        for pin, net in sorted(cell["pins"].items()):
            lines.append(f"[$eco_cell findITerm {tcl_word(pin)}] connect {net_word(net)}")
    lines.append("")

    lines.append("# NEW REGISTERS")
    lines.append("set ::eco_flops {}")
    for flop in plan["new_registers"]:
        name = tcl_word(escaped(flop["name"]))
        lines.append(f"set eco_cell [odb::dbInst_create $block [eco_master {flop['master']}] {name}]")
        lines.append("lappend ::eco_cells $eco_cell")
        lines.append(f"[$eco_cell findITerm D] connect {net_word(flop['D'])}")
        lines.append(f"[$eco_cell findITerm QN] connect {net_word(flop['QN'])}")
        kind, source = next(iter(flop["clock"].items()))
        lines.append(f"lappend ::eco_flops [list $eco_cell {kind} {tcl_word(escaped(source))} {flop['scan_clock']}]")
    lines.append("")

    lines.append("# ENDPOINTS")
    for item in plan["reconnections"]:
        if item["kind"] == "port" and item["was"] is None:
            lines.append(f"set pin [eco_pin {tcl_word(escaped(item['old_driver']))} {tcl_word(item['old_pin'])}]")
            lines.append("lappend ::eco_released [$pin getNet]")
            lines.append("$pin disconnect")
            lines.append(f"eco_move [eco_pin {tcl_word(item['cell'])} Y] [eco_find Net {tcl_word(item['port'])}]")
        else:
            lines.append(f"eco_move [eco_pin {tcl_word(escaped(item['cell']))} {tcl_word(item['pin'])}] "
                         f"{net_word(item['net'])}")
    lines.append("")

    lines.append("# SCAN CHAINS")
    lines.append("set ::eco_chains {")
    renamed = {item["from"]: item["to"] for item in plan["renamed_registers"]}
    for chain in chains:
        names = " ".join(tcl_word(renamed.get(name, name)) for name in chain["flops"])
        lines.append(f"  {{{tcl_word(chain['scan_in'])} {tcl_word(chain['scan_out'])} {chain['clock']} {{{names}}}}}")
    lines.append("}")
    lines.append("")

    lines.append("# REMOVED AND RENAMED REGISTERS")
    lines.append("set ::eco_removed_flops {}")
    for name in plan["removed_registers"]:
        lines.append(f"lappend ::eco_removed_flops [eco_find Inst {tcl_word(escaped(name))}]")
    for item in plan["renamed_registers"]:
        lines.append(f"[eco_find Inst {tcl_word(escaped(item['from']))}] rename {tcl_word(escaped(item['to']))}")
    Path(path).write_text("\n".join(lines) + "\n")


def read_chains(path, plan):
    try:
        chains = json.loads(Path(path).read_text())["chains"]
    except (OSError, ValueError, KeyError) as error:
        raise EcoError(f"cannot read the scan chains in {path}: {error}")
    stitched = {name for chain in chains for name in chain["flops"]}
    for name in plan["removed_registers"]:
        if name not in stitched:
            raise EcoError(f"removed register {name} is in no scan chain")
    clocks = {chain["clock"] for chain in chains}
    for flop in plan["new_registers"]:
        if flop["scan_clock"] not in clocks:
            raise EcoError(f"new register {flop['name']} is clocked by {flop['scan_clock']}, which has no chain")
    return chains


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="N0, the netlist the database was built from")
    parser.add_argument("--new", required=True, help="N1, the netlist of the changed RTL")
    parser.add_argument("--database", required=True, help="netlist written from the database")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--new-registers", nargs="*", default=[])
    parser.add_argument("--removed-registers", nargs="*", default=[])
    parser.add_argument("--scope", nargs="*", default=[],
                        help="registers, gates, macros and ports whose changed cones are copied whatever their signature")
    parser.add_argument("--same", nargs="*", default=[],
                        help="registers, gates, macros and ports taken as unchanged where shape and signature can't "
                             "tell, for the equivalence check of the result to prove")
    parser.add_argument("--chains", required=True, help="scan_chains.json of the database")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--edit", required=True)
    return parser.parse_args()


def main():
    args = parse_arguments()
    try:
        cells = read_liberty(args.libs, args.macro_libs)
        base = Netlist(args.base, args.top, cells)
        new = Netlist(args.new, args.top, cells)
        database = Netlist(args.database, args.top, cells)
        patch = Patch(args, cells, base, new, database)
        plan = patch.build(args)
        chains = read_chains(args.chains, plan)
        write_edit(plan, args.edit, database.ports, chains)
    except EcoError as error:
        sys.exit(f"eco_cones.py: {error}")
    Path(args.plan).write_text(json.dumps(plan, indent=1) + "\n")
    reused = [item["by"] for item in plan["reused_nets"]]
    print(f"eco_cones.py: {plan['same_endpoints']['shape']} endpoints of the same shape, "
          f"{plan['same_endpoints']['signature']} of the same signature"
          + (f", {len(plan['declared_same'])} taken as the same by --same" if plan["declared_same"] else ""))
    print(f"eco_cones.py: {plan['changed_endpoints']} endpoints changed, {len(plan['cells'])} cells and "
          f"{len(plan['new_registers'])} registers added, {len(plan['removed_registers'])} registers removed, "
          f"{reused.count('shape')} nets reused by shape and {reused.count('signature')} by signature, "
          f"{len(plan['reconnections'])} pins reconnected")


if __name__ == "__main__":
    main()
