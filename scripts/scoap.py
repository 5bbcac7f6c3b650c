#!/usr/bin/env python3
"""SCOAP controllability and observability of a synthesised netlist, at the clamps, clock gates and plain flops."""

import argparse
import csv
import functools
import gzip
import hashlib
import heapq
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

INF = math.inf

# Measures at or above this call for a test point, unless --limit says otherwise.
DEFAULT_LIMIT = 100

# Opaque blocks: their outputs count as primary inputs and their inputs as observed.
OPAQUE_CC = 1
OPAQUE_SC = 0

SYNC_PATTERN = re.compile(r"(^|\.)u_\w*sync\w*\.")
CLAMP_PATTERN = re.compile(r"(^|\.)u_iso[._]")
CLAMP_CELLS = re.compile(r"^(AND2|OR2)x")


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|([!'&*|+^()]))")


def parse_function(text, where):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            fail(f"{where}: cannot read function '{text}'")
        position = match.end()
        if match.group(1):
            tokens.append(("var", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3):
            tokens.append(("op", match.group(3)))
    tokens.append(("end", None))
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        token = tokens[index]
        index += 1
        return token

    # Precedence from the Liberty format: ' and !, then ^, then & * and a space, then | +
    def parse_or():
        node = parse_and()
        while peek() in (("op", "|"), ("op", "+")):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            token = peek()
            if token in (("op", "&"), ("op", "*")):
                take()
                node = ("and", node, parse_xor())
            elif token[0] in ("var", "const") or token in (("op", "("), ("op", "!")):
                node = ("and", node, parse_xor())
            else:
                return node

    def parse_xor():
        node = parse_unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_unary())
        kind, value = take()
        if kind == "var":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        elif (kind, value) == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                fail(f"{where}: unbalanced parentheses in '{text}'")
        else:
            fail(f"{where}: cannot read function '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek()[0] != "end":
        fail(f"{where}: cannot read function '{text}'")
    return tree


def tree_variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            tree_variables(child, found)
    return found


def substitute(tree, name, replacement):
    if tree[0] == "var":
        return replacement if tree[1] == name else tree
    if tree[0] == "const":
        return tree
    return (tree[0],) + tuple(substitute(child, name, replacement) for child in tree[1:])


# Truth tables are integers with one bit a row; row r gives variable i the value (r >> i) & 1.
@functools.lru_cache(maxsize=None)
def variable_pattern(count, i):
    pattern = 0
    for row in range(1 << count):
        if (row >> i) & 1:
            pattern |= 1 << row
    return pattern


def truth_table(tree, variables):
    count = len(variables)
    full = (1 << (1 << count)) - 1

    def evaluate(node):
        kind = node[0]
        if kind == "var":
            return variable_pattern(count, variables.index(node[1]))
        if kind == "const":
            return full if node[1] else 0
        if kind == "not":
            return full & ~evaluate(node[1])
        left, right = evaluate(node[1]), evaluate(node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    return evaluate(tree)


def difference(table, count, i):
    """Rows where flipping variable i flips the function."""
    shift = 1 << i
    ones = variable_pattern(count, i)
    full = (1 << (1 << count)) - 1
    high = table & ones
    low = table & ~ones & full
    return ((high | (high >> shift)) ^ (low | (low << shift))) & full


@functools.lru_cache(maxsize=None)
def prime_cubes(count, table):
    """Prime implicants as tuples of (variable, value); the empty cube is a tautology."""
    if table == 0:
        return ()
    full = (1 << (1 << count)) - 1
    implicants = []

    def grow(start, literals, mask):
        if mask & ~table & full == 0:
            implicants.append(literals)
            return
        for i in range(start, count):
            pattern = variable_pattern(count, i)
            grow(i + 1, literals + ((i, 1),), mask & pattern)
            grow(i + 1, literals + ((i, 0),), mask & ~pattern & full)

    grow(0, (), full)
    implicants.sort(key=len)
    primes = []
    for cube in implicants:
        literals = set(cube)
        if not any(set(prime) <= literals for prime in primes):
            primes.append(cube)
    return tuple(primes)


# Liberty files

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|\\\s*\n|[{}();:,]|[^\s{}();:,"\\]+|\S')


def liberty_groups(text, where):
    """Statements of a Liberty text as nested (name, args, attributes, children)."""
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith("\\")]
    index = 0
    root = ("root", [], {}, [])
    stack = [root]
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                fail(f"{where}: unmatched closing brace")
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            # A simple attribute holds one word or string; some kits end it with the line, not ';'.
            if index + 2 >= len(tokens) or tokens[index + 2] in (";", "{", "}", "(", ")"):
                fail(f"{where}: attribute {name} has no value")
            stack[-1][2][name] = tokens[index + 2].strip('"')
            index += 3
        elif following == "(":
            end = index + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            if end >= len(tokens):
                fail(f"{where}: unterminated '{name} ('")
            args = [token.strip('"') for token in tokens[index + 2:end] if token != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                group = (name, args, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1][3].append((name, args, None, None))
        else:
            fail(f"{where}: cannot read '{name}'")
    if len(stack) != 1:
        fail(f"{where}: {len(stack) - 1} groups left open")
    return root


CELL_HEADER = re.compile(r'^[ \t]*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', re.M)
TYPE_GROUP = re.compile(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)\}', re.S)
COMMENT = re.compile(r"/\*.*?\*/", re.S)


class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.widths = {}
        self.state = None
        self.clock = None
        self.next_state = None
        self.clear = None
        self.preset = None
        self.enables = []
        self.functional_enables = []


def read_liberty(paths, wanted):
    """Models of the wanted cells and the names of every cell seen."""
    models = {}
    names = set()
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            fail(f"{path}: {error.strerror or error}")
        text = COMMENT.sub("", text)
        if text.count("{") != text.count("}"):
            fail(f"{path}: braces do not balance")
        types = {}
        for match in TYPE_GROUP.finditer(text):
            attributes = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", match.group(2)))
            try:
                types[match.group(1)] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            except (KeyError, ValueError):
                fail(f"{path}: bus type {match.group(1)} has no bit_from and bit_to")
        headers = list(CELL_HEADER.finditer(text))
        if not headers:
            fail(f"{path}: no cells")
        for number, header in enumerate(headers):
            name = header.group(1)
            names.add(name)
            if name not in wanted or name in models:
                continue
            end = headers[number + 1].start() if number + 1 < len(headers) else text.rfind("}")
            root = liberty_groups(text[header.start():end], f"{path}: cell {name}")
            cells = [group for group in root[3] if group[0] == "cell"]
            models[name] = cell_model(cells[0], types, f"{path}: cell {name}")
        del text
    return models, names


def expand_pins(group, types, where):
    name, args, attributes, children = group
    if name == "pin":
        return [(arg, attributes) for arg in args]
    bus_type = attributes.get("bus_type")
    if bus_type not in types:
        fail(f"{where}: bus {args[0]} has unknown type {bus_type}")
    first, last = types[bus_type]
    step = -1 if first > last else 1
    return [(f"{args[0]}[{bit}]", attributes) for bit in range(first, last + step, step)]


def cell_model(group, types, where):
    _, (name, *_), attributes, children = group
    pins = []
    widths = {}
    for child in children:
        if child[0] in ("pin", "bus") and child[2] is not None:
            expanded = expand_pins(child, types, where)
            pins.extend(expanded)
            if child[0] == "bus":
                widths[child[1][0]] = [pin for pin, _ in expanded]
    kinds = {child[0] for child in children}
    if "memory" in kinds:
        kind = "opaque"
    elif attributes.get("clock_gating_integrated_cell"):
        kind = "icg"
    elif "latch" in kinds or "latch_bank" in kinds or "ff_bank" in kinds:
        fail(f"{where}: latches and register banks are not modelled")
    elif "statetable" in kinds:
        fail(f"{where}: a state table outside a clock gate is not modelled")
    elif "ff" in kinds:
        kind = "ff"
    else:
        kind = "comb"
    cell = Cell(name, kind)
    cell.widths = widths
    for pin, pin_attributes in pins:
        direction = pin_attributes.get("direction")
        if direction == "input":
            cell.inputs.append(pin)
        elif direction == "output":
            cell.outputs.append(pin)
        elif direction == "inout":
            cell.inputs.append(pin)
            cell.outputs.append(pin)
        elif direction != "internal":
            fail(f"{where}: pin {pin} has no direction")
    if kind == "opaque":
        return cell

    if kind == "icg":
        for pin, pin_attributes in pins:
            if pin_attributes.get("clock_gate_clock_pin") == "true":
                cell.clock = pin
            if pin_attributes.get("clock_gate_enable_pin") == "true":
                cell.functional_enables.append(pin)
                cell.enables.append(pin)
            elif pin_attributes.get("clock_gate_test_pin") == "true":
                cell.enables.append(pin)
        gated = [pin for pin, pin_attributes in pins if pin_attributes.get("clock_gate_out_pin") == "true"]
        if not cell.clock or not cell.enables or len(gated) != 1:
            fail(f"{where}: clock gate without a clock, enable and gated output")
        enable = " | ".join(cell.enables)
        cell.functions[gated[0]] = parse_function(f"{cell.clock} & ({enable})", where)
        return cell

    if kind == "ff":
        ff = [child for child in children if child[0] == "ff"][0]
        state, state_bar = (ff[1] + [None, None])[:2]
        cell.state = state
        ff_attributes = ff[2]
        clock_tree = parse_function(ff_attributes.get("clocked_on", ""), where)
        clock_pins = tree_variables(clock_tree)
        if len(clock_pins) != 1:
            fail(f"{where}: clocked_on must name one pin")
        cell.clock = clock_pins[0]

        def state_function(attribute, default):
            if attribute not in ff_attributes:
                return ("const", default)
            tree = parse_function(ff_attributes[attribute], where)
            if state_bar:
                tree = substitute(tree, state_bar, ("not", ("var", state)))
            if cell.clock in tree_variables(tree):
                fail(f"{where}: {attribute} depends on the clock")
            return tree

        if "next_state" not in ff_attributes:
            fail(f"{where}: flop without next_state")
        cell.next_state = state_function("next_state", 0)
        cell.clear = state_function("clear", 0)
        cell.preset = state_function("preset", 0)

    for pin, pin_attributes in pins:
        if pin not in cell.outputs:
            continue
        text = pin_attributes.get("function")
        if text is None:
            fail(f"{where}: output {pin} has no function")
        tree = parse_function(text, where)
        if kind == "ff" and state_bar:
            tree = substitute(tree, state_bar, ("not", ("var", cell.state)))
        known = set(cell.inputs) | ({cell.state} if kind == "ff" else set())
        unknown = [variable for variable in tree_variables(tree) if variable not in known]
        if unknown:
            fail(f"{where}: function of {pin} uses {', '.join(unknown)}")
        cell.functions[pin] = tree
    return cell


# Verilog netlists

VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+\s*'\s*[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<symbol>[()\[\]{}.,;:=#])"
    r"|(?P<other>.)",
    re.S,
)


class Netlist:
    def __init__(self, module):
        self.module = module
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}


def verilog_tokens(text, path):
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            fail(f"{path}:{line}: unexpected character '{match.group()}'")
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value, match.start()


def read_verilog(path, top=None, ports_only=False):
    try:
        data = Path(path).read_bytes()
    except OSError as error:
        fail(f"{path}: {error.strerror or error}")
    digest = hashlib.sha256(data).hexdigest()[:12]
    text = data.decode(errors="replace")
    tokens = verilog_tokens(text, path)
    current = [None, None, 0]

    def line():
        return text.count("\n", 0, current[2]) + 1

    def take():
        try:
            current[0], current[1], current[2] = next(tokens)
        except StopIteration:
            fail(f"{path}: ends inside a module")
        return current[0], current[1]

    def expect(value):
        kind, got = take()
        if got != value:
            fail(f"{path}:{line()}: expected '{value}', found '{got}'")

    def number():
        kind, value = take()
        if kind != "number" or not value.isdigit():
            fail(f"{path}:{line()}: expected a number, found '{value}'")
        return int(value)

    modules = {}
    while True:
        try:
            kind, value, current[2] = next(tokens)
        except StopIteration:
            break
        if value != "module":
            fail(f"{path}:{line()}: expected 'module', found '{value}'")
        kind, name = take()
        netlist = Netlist(name)
        modules[name] = netlist
        kind, value = take()
        if value == "(":
            while value != ")":
                kind, value = take()
            expect(";")
        elif value != ";":
            fail(f"{path}:{line()}: malformed module header")
        while True:
            kind, value = take()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                read_declaration(value, netlist, take, number, line, path)
            elif ports_only and (value == "assign" or kind == "name"):
                if top is None or name == top:
                    return netlist
                while value != "endmodule":
                    kind, value = take()
                break
            elif value == "assign":
                read_assign(netlist, take, number, line, path)
            elif kind == "name":
                read_instance(value, netlist, take, number, line, path)
            else:
                fail(f"{path}:{line()}: unexpected '{value}'")
        if ports_only and (top is None or name == top):
            return netlist
    if not modules:
        fail(f"{path}: no module")
    if top is None:
        if len(modules) > 1:
            fail(f"{path}: {len(modules)} modules; name the top")
        top = next(iter(modules))
    if top not in modules:
        fail(f"{path}: no module {top}")
    modules[top].digest = digest
    return modules[top]


def read_declaration(direction, netlist, take, number, line, path):
    kind, value = take()
    if value == "wire":
        kind, value = take()
    bounds = None
    if value == "[":
        first = number()
        if take()[1] != ":":
            fail(f"{path}:{line()}: malformed range")
        last = number()
        if take()[1] != "]":
            fail(f"{path}:{line()}: malformed range")
        bounds = (first, last)
        kind, value = take()
    while True:
        if kind != "name":
            fail(f"{path}:{line()}: expected a name in a declaration, found '{value}'")
        if bounds:
            netlist.ranges[value] = bounds
        if direction != "wire":
            netlist.ports[value] = direction
        kind, value = take()
        if value == ";":
            return
        if value != ",":
            fail(f"{path}:{line()}: expected ',' or ';' in a declaration, found '{value}'")
        kind, value = take()


def bits_of(name, bounds):
    if bounds is None:
        return [name]
    first, last = bounds
    step = -1 if first > last else 1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def constant_bits(text, path, line):
    size, rest = text.replace(" ", "").split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if any(character in "xXzZ?" for character in digits):
        fail(f"{path}:{line}: constant {text} has unknown bits")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [f"1'b{(value >> bit) & 1}" for bit in range(int(size) - 1, -1, -1)]


def read_expression(netlist, take, number, line, path, first=None):
    """Bits of an expression, most significant first, and the token after it."""
    kind, value = first if first else take()
    if value == "{":
        bits = []
        kind, value = take()
        if kind == "number" and value.isdigit():
            count = int(value)
            if take()[1] != "{":
                fail(f"{path}:{line()}: malformed replication")
            inner, following = read_expression(netlist, take, number, line, path)
            if following != "}":
                fail(f"{path}:{line()}: malformed replication")
            if take()[1] != "}":
                fail(f"{path}:{line()}: malformed replication")
            return inner * count, take()[1]
        while True:
            part, following = read_expression(netlist, take, number, line, path, (kind, value))
            bits.extend(part)
            if following == "}":
                return bits, take()[1]
            if following != ",":
                fail(f"{path}:{line()}: expected ',' or '}}' in a concatenation, found '{following}'")
            kind, value = take()
    if kind == "number":
        if "'" not in value:
            fail(f"{path}:{line()}: unsized constant {value}")
        return constant_bits(value, path, line()), take()[1]
    if kind != "name":
        fail(f"{path}:{line()}: expected a net, found '{value}'")
    name = value
    kind, value = take()
    if value != "[":
        return bits_of(name, netlist.ranges.get(name)), value
    first_bit = number()
    kind, value = take()
    if value == ":":
        last_bit = number()
        expect_close = take()[1]
        if expect_close != "]":
            fail(f"{path}:{line()}: malformed part select")
        return bits_of(name, (first_bit, last_bit)), take()[1]
    if value != "]":
        fail(f"{path}:{line()}: malformed bit select")
    return [f"{name}[{first_bit}]"], take()[1]


def read_assign(netlist, take, number, line, path):
    left, following = read_expression(netlist, take, number, line, path)
    if following != "=":
        fail(f"{path}:{line()}: malformed assign")
    right, following = read_expression(netlist, take, number, line, path)
    if following != ";" or len(left) != len(right):
        fail(f"{path}:{line()}: malformed assign")
    for target, source in zip(left, right):
        netlist.aliases[target] = source


def read_instance(cell, netlist, take, number, line, path):
    kind, value = take()
    if value == "#":
        depth = 0
        while True:
            kind, value = take()
            depth += value == "("
            depth -= value == ")"
            if depth == 0:
                break
        kind, value = take()
    if kind != "name":
        fail(f"{path}:{line()}: expected an instance name after {cell}, found '{value}'")
    name = value
    if take()[1] != "(":
        fail(f"{path}:{line()}: expected '(' after instance {name}")
    connections = {}
    kind, value = take()
    while value != ")":
        if value != ".":
            fail(f"{path}:{line()}: instance {name} connects by position, which is not read")
        kind, pin = take()
        if take()[1] != "(":
            fail(f"{path}:{line()}: malformed connection of {name}.{pin}")
        kind, value = take()
        if value == ")":
            bits = []
        else:
            bits, following = read_expression(netlist, take, number, line, path, (kind, value))
            if following != ")":
                fail(f"{path}:{line()}: malformed connection of {name}.{pin}")
        connections[pin] = bits
        kind, value = take()
        if value == ",":
            kind, value = take()
        elif value != ")":
            fail(f"{path}:{line()}: expected ',' or ')' after {name}.{pin}, found '{value}'")
    if take()[1] != ";":
        fail(f"{path}:{line()}: expected ';' after instance {name}")
    netlist.instances.append((cell, name, connections))


# The level as a graph

class Design:
    def __init__(self, netlist, models, box_ports):
        self.netlist = netlist
        self.net_index = {}
        self.net_names = []
        self.drivers = {}
        self.loads = defaultdict(list)
        self.instances = []
        self.inputs = []
        self.outputs = []

        for port, direction in netlist.ports.items():
            for bit in bits_of(port, netlist.ranges.get(port)):
                net = self.net(bit)
                if direction in ("input", "inout"):
                    self.inputs.append(net)
                if direction in ("output", "inout"):
                    self.outputs.append(net)
        for net in self.inputs:
            self.drivers[net] = ("port", None)

        for cell_name, name, connections in netlist.instances:
            if cell_name in box_ports:
                cell = box_ports[cell_name]
            elif cell_name in models:
                cell = models[cell_name]
            else:
                fail(f"instance {name}: unknown cell {cell_name}")
            pins = {}
            for pin, bits in connections.items():
                expected = cell.widths.get(pin, [pin])
                if pin not in cell.widths and pin not in cell.inputs and pin not in cell.outputs:
                    fail(f"instance {name}: cell {cell_name} has no pin {pin}")
                if bits and len(bits) != len(expected):
                    fail(f"instance {name}: pin {pin} takes {len(expected)} bits, not {len(bits)}")
                for bit_pin, bit in zip(expected, bits):
                    pins[bit_pin] = self.net(bit)
            number = len(self.instances)
            self.instances.append((name, cell, pins))
            for pin in cell.inputs:
                if pin in pins:
                    self.loads[pins[pin]].append((number, pin))
                elif cell.kind != "opaque":
                    fail(f"instance {name}: input {pin} is unconnected")
            for pin in cell.outputs:
                if pin in pins:
                    net = pins[pin]
                    if net in self.drivers:
                        fail(f"net {self.net_names[net]} has more than one driver")
                    self.drivers[net] = (number, pin)

        for bit in ("1'b0", "1'b1"):
            if bit in self.net_index:
                self.drivers[self.net_index[bit]] = ("constant", None)
        for net, name in enumerate(self.net_names):
            if net not in self.drivers and self.loads.get(net):
                number, pin = self.loads[net][0]
                fail(f"net {name} has no driver (read by {self.instances[number][0]}/{pin})")
            if net not in self.drivers and net in self.outputs:
                fail(f"output {name} has no driver")

    def net(self, name):
        while name in self.netlist.aliases:
            name = self.netlist.aliases[name]
        if name not in self.net_index:
            self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_index[name]


def box_cell(name, path):
    netlist = read_verilog(path, top=name, ports_only=True)
    cell = Cell(name, "opaque")
    for port, direction in netlist.ports.items():
        bits = bits_of(port, netlist.ranges.get(port))
        if port in netlist.ranges:
            cell.widths[port] = bits
        if direction in ("input", "inout"):
            cell.inputs.extend(bits)
        if direction in ("output", "inout"):
            cell.outputs.extend(bits)
    return cell


# Scan swap of the flow: which plain flops become scan flops

TWIN = re.compile(r"^DFFHQNx([0-9])_ASAP7_75t_(\w+)$")
RESET_FLOP = re.compile(r"^DFFASRHQN")


def read_setup(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error.strerror or error}")
    chains = re.search(r"^\s*set\s+scan_chains\s+\{([^}]*)\}", text, re.M)
    limit = re.search(r"^\s*set\s+scan_chain_limit\s+(\d+)", text, re.M)
    if not chains or not limit:
        fail(f"{path}: no scan_chains or scan_chain_limit")
    words = chains.group(1).split()
    if len(words) % 2:
        fail(f"{path}: scan_chains is not a list of clock and count")
    return {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}, int(limit.group(1))


# The placed level's mux list: one line a reset flop, "flop clock slack plain|mux", names escaped as in DEF
MUX_LINE = re.compile(r"^(\S+) (\S+) (-?\d+(?:\.\d+)?|inf) (plain|mux)$")


def read_scan_muxes(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror or error}")
    decisions = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = MUX_LINE.match(line.strip())
        if not match:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        if name in decisions:
            fail(f"{path}:{number}: {name} is listed twice")
        decisions[name] = match.group(4)
    if not decisions:
        fail(f"{path}: lists no flop")
    return decisions


def scan_flops(design, cell_names, chains, limit, muxes):
    def master(number):
        return design.instances[number][1].name

    def has_twin(number):
        match = TWIN.match(master(number))
        return bool(match) and f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" in cell_names

    def pin_net(number, pin):
        return design.instances[number][2].get(pin)

    def clock_root(net):
        while net is not None:
            if net in design.inputs or net in design.outputs:
                return design.net_names[net]
            driver = design.drivers.get(net)
            if driver is None or driver[0] in ("port", "constant"):
                return ""
            name = master(driver[0])
            if name.startswith("ICG"):
                net = pin_net(driver[0], "CLK")
            elif re.match(r"^(BUF|INV|CKINV|CKBUF|HB)", name):
                net = pin_net(driver[0], "A")
            else:
                return ""
        return ""

    def source_flop(net):
        for _ in range(2):
            if net is None or net in design.inputs or net in design.outputs:
                return None
            driver = design.drivers.get(net)
            if driver is None or driver[0] in ("port", "constant"):
                return None
            name = master(driver[0])
            if re.match(r"^(DFF|SDF)", name):
                return driver[0]
            if not re.match(r"^(BUF|INV)", name):
                return None
            net = pin_net(driver[0], "A")
        return None

    domains = defaultdict(list)
    for number, (name, cell, pins) in enumerate(design.instances):
        if cell.kind != "ff" or not (has_twin(number) or cell.name.startswith("SDFH")):
            continue
        root = clock_root(pins.get("CLK"))
        if root in chains:
            domains[root].append(number)

    chosen = set()
    notes = []
    for root, members in domains.items():
        room = chains[root] * limit
        members.sort(key=lambda number: design.instances[number][0])
        over = len(members) - room
        if over > 0:
            member_set = set(members)
            sources = {}
            for number in members:
                source = source_flop(pin_net(number, "D"))
                if source is not None and source != number and source in member_set:
                    sources[number] = source
            kept, copies = [], []
            for number in members:
                if len(copies) < over and number in sources and sources[number] not in sources:
                    copies.append(number)
                else:
                    kept.append(number)
            left = len(kept) - room
            if left > 0:
                notes.append(f"{root}: {left} flops beyond {room} places stay plain")
                kept = kept[:room]
            notes.append(f"{root}: {len(copies)} copying flops stay plain")
            members = kept
        notes.append(f"{root}: {len(members)} scan flops")
        chosen.update(members)

    # Reset flops that the placed level put behind a scan mux
    reset_flops = {name: number for number, (name, cell, pins) in enumerate(design.instances)
                   if cell.kind == "ff" and RESET_FLOP.match(cell.name)}
    for name in sorted(muxes):
        if name not in reset_flops:
            fail(f"the mux list names {name}, which is no reset flop of {design.netlist.module}")
    muxed = [reset_flops[name] for name, decision in muxes.items() if decision == "mux"]
    chosen.update(muxed)
    notes.append(f"{len(muxed)} reset flops behind scan muxes")
    notes.append(f"{len(muxes) - len(muxed)} reset flops left plain for slack")
    return chosen, notes


# SCOAP measures

class Measures:
    def __init__(self, design, scan, holds):
        self.design = design
        self.scan = scan
        self.nets = len(design.net_names)
        self.states = {}
        for number, (name, cell, pins) in enumerate(design.instances):
            if cell.kind == "ff":
                self.states[number] = len(self.states)
        self.state_base = 2 * self.nets
        self.pulse_base = self.state_base + 2 * len(self.states)
        self.pulses = {}
        self.holds = holds

        self.edge_target = []
        self.edge_sources = []
        self.edge_cc = []
        self.edge_sc = []

    def net_node(self, net, value):
        return 2 * net + value

    def state_node(self, number, value):
        return self.state_base + 2 * self.states[number] + value

    def pulse_node(self, net):
        if net not in self.pulses:
            self.pulses[net] = len(self.pulses)
            self.pending.append(net)
        return self.pulse_base + self.pulses[net]

    def add(self, target, sources, cc, sc):
        self.edge_target.append(target)
        self.edge_sources.append(tuple(sources))
        self.edge_cc.append(cc)
        self.edge_sc.append(sc)

    def literal_nodes(self, cube, variables, lookup):
        nodes = []
        seen = {}
        for i, value in cube:
            key = lookup(variables[i])
            if seen.get(key[0], value) != value:
                return None
            seen[key[0]] = value
            nodes.append(key[1](value))
        return nodes

    def pin_lookup(self, number):
        name, cell, pins = self.design.instances[number]

        def lookup(variable):
            if cell.kind == "ff" and variable == cell.state:
                return ("state", lambda value: self.state_node(number, value))
            net = pins[variable]
            return (net, lambda value: self.net_node(net, value))

        return lookup

    def controllability_edges(self):
        design = self.design
        self.pending = []

        for net in design.inputs:
            name = design.net_names[net]
            held = self.holds.get(name)
            for value in (0, 1):
                if held is None or held == value:
                    self.add(self.net_node(net, value), (), 1, 0)
        for bit, value in (("1'b0", 0), ("1'b1", 1)):
            if bit in design.net_index:
                self.add(self.net_node(design.net_index[bit], value), (), 1, 0)

        for number, (name, cell, pins) in enumerate(design.instances):
            lookup = self.pin_lookup(number)
            if cell.kind == "opaque":
                for pin in cell.outputs:
                    if pin in pins:
                        for value in (0, 1):
                            self.add(self.net_node(pins[pin], value), (), OPAQUE_CC, OPAQUE_SC)
                continue

            step = 1 if cell.kind in ("comb", "icg") else 0
            for pin, tree in cell.functions.items():
                if pin not in pins:
                    continue
                variables = tree_variables(tree)
                count = len(variables)
                table = truth_table(tree, variables)
                full = (1 << (1 << count)) - 1
                for value, cover in ((1, table), (0, full & ~table)):
                    for cube in prime_cubes(count, cover):
                        nodes = self.literal_nodes(cube, variables, lookup)
                        if nodes is not None:
                            self.add(self.net_node(pins[pin], value), nodes, step, 0)

            if cell.kind == "ff":
                if number in self.scan:
                    for value in (0, 1):
                        self.add(self.state_node(number, value), (), 1, 0)
                    continue
                clock = self.pulse_node(pins[cell.clock])
                for cover, value, clocked in self.state_covers(cell):
                    variables, count, table = cover
                    for cube in prime_cubes(count, table):
                        nodes = self.literal_nodes(cube, variables, lookup)
                        if nodes is None:
                            continue
                        if clocked:
                            self.add(self.state_node(number, value), nodes + [clock], 0, 1)
                        else:
                            self.add(self.state_node(number, value), nodes, 0, 0)

        # A clock pulse costs both values of its net, or the pulse ahead of a buffer or clock gate.
        while self.pending:
            net = self.pending.pop()
            pulse = self.pulse_base + self.pulses[net]
            self.add(pulse, (self.net_node(net, 0), self.net_node(net, 1)), 0, 0)
            driver = design.drivers.get(net)
            if driver is None or driver[0] in ("port", "constant"):
                continue
            number, pin = driver
            name, cell, pins = design.instances[number]
            if cell.kind == "icg":
                ahead = self.pulse_node(pins[cell.clock])
                for enable in cell.enables:
                    self.add(pulse, (ahead, self.net_node(pins[enable], 1)), 0, 0)
            elif cell.kind == "comb":
                variables = tree_variables(cell.functions[pin])
                if len(variables) == 1:
                    self.add(pulse, (self.pulse_node(pins[variables[0]]),), 0, 0)

    @staticmethod
    @functools.lru_cache(maxsize=None)
    def covers_of(cell):
        variables = []
        for tree in (cell.next_state, cell.clear, cell.preset):
            tree_variables(tree, variables)
        count = len(variables)
        full = (1 << (1 << count)) - 1
        following = truth_table(cell.next_state, variables)
        clear = truth_table(cell.clear, variables)
        preset = truth_table(cell.preset, variables)
        quiet = full & ~clear & ~preset
        return variables, count, full, following, clear, preset, quiet

    def state_covers(self, cell):
        variables, count, full, following, clear, preset, quiet = self.covers_of(cell)
        return [
            ((variables, count, following & quiet), 1, True),
            ((variables, count, full & ~following & quiet), 0, True),
            ((variables, count, clear & ~preset & full), 0, False),
            ((variables, count, preset & ~clear & full), 1, False),
        ]

    def solve(self, constants):
        """Least cost of every node: Knuth's generalisation of Dijkstra to sums over alternatives."""
        total = self.pulse_base + len(self.pulses)
        value = [INF] * total
        done = bytearray(total)
        waiting = [len(sources) for sources in self.edge_sources]
        users = [[] for _ in range(total)]
        heap = []
        for edge, sources in enumerate(self.edge_sources):
            for node in sources:
                users[node].append(edge)
            if not sources:
                heap.append((constants[edge], self.edge_target[edge]))
        heapq.heapify(heap)
        while heap:
            cost, node = heapq.heappop(heap)
            if done[node]:
                continue
            done[node] = 1
            value[node] = cost
            for edge in users[node]:
                waiting[edge] -= 1
                if waiting[edge] == 0:
                    target = self.edge_target[edge]
                    if not done[target]:
                        candidate = constants[edge] + sum(value[source] for source in self.edge_sources[edge])
                        if candidate < value[target]:
                            value[target] = candidate
                            heapq.heappush(heap, (candidate, target))
        return value

    def controllability(self):
        self.controllability_edges()
        self.cc = self.solve(self.edge_cc)
        self.sc = self.solve(self.edge_sc)
        del self.edge_target, self.edge_sources, self.edge_cc, self.edge_sc

    def cost(self, cube, variables, lookup, measure):
        total = 0
        seen = {}
        for i, value in cube:
            key, node = lookup(variables[i])
            if seen.get(key, value) != value:
                return INF
            seen[key] = value
            total += measure[node(value)]
        return total

    def cheapest(self, count, table, variables, lookup, measure):
        return min((self.cost(cube, variables, lookup, measure) for cube in prime_cubes(count, table)), default=INF)

    def observability(self):
        """CO and SO of every net and flop state, by Dijkstra from the observed points back to the inputs."""
        design = self.design
        nodes = self.nets + len(self.states)
        edges = [[] for _ in range(nodes)]
        roots = set(design.outputs)

        def state(number):
            return self.nets + self.states[number]

        for number, (name, cell, pins) in enumerate(design.instances):
            lookup = self.pin_lookup(number)
            if cell.kind == "opaque":
                roots.update(pins[pin] for pin in cell.inputs if pin in pins)
                continue

            step = 1 if cell.kind in ("comb", "icg") else 0
            for pin, tree in cell.functions.items():
                if pin not in pins:
                    continue
                variables = tree_variables(tree)
                count = len(variables)
                table = truth_table(tree, variables)
                for i, variable in enumerate(variables):
                    sensitive = difference(table, count, i)
                    weights = [self.cheapest(count, sensitive, variables, lookup, measure) + (step if measure is self.cc else 0)
                               for measure in (self.cc, self.sc)]
                    target = state(number) if cell.kind == "ff" and variable == cell.state else pins[variable]
                    edges[pins[pin]].append((target, weights[0], weights[1]))

            if cell.kind != "ff":
                continue
            variables, count, full, following, clear, preset, quiet = self.covers_of(cell)
            measures = (self.cc, self.sc)
            if number in self.scan:
                roots.add(state(number))
                roots.update(pins[pin] for pin in cell.inputs if pin != cell.clock)
            else:
                clock = self.pulse_base + self.pulses[pins[cell.clock]]
                for i, variable in enumerate(variables):
                    if variable == cell.state:
                        continue
                    weights = []
                    for measure, frame in zip(measures, (0, 1)):
                        clocked = self.cheapest(count, difference(following, count, i) & quiet, variables, lookup, measure)
                        cleared = self.cheapest(count, difference(clear, count, i) & ~preset & full, variables, lookup,
                                                measure)
                        preset_cost = self.cheapest(count, difference(preset, count, i) & ~clear & full, variables,
                                                    lookup, measure)
                        weights.append(min(clocked + measure[clock] + frame,
                                           cleared + measure[self.state_node(number, 1)],
                                           preset_cost + measure[self.state_node(number, 0)]))
                    edges[state(number)].append((pins[variable], weights[0], weights[1]))

            # A missing clock edge shows only where the flop would have changed. On a chain member it shows as the
            # loaded value shifted out in place of the captured one, so a clock gate whose flops are all on chains
            # is still observed.
            weights = []
            for measure, frame in zip(measures, (0, 1)):
                rise = self.cheapest(count, following & quiet, variables, lookup, measure) + measure[self.state_node(number, 0)]
                fall = self.cheapest(count, full & ~following & quiet, variables, lookup, measure) + measure[self.state_node(number, 1)]
                weights.append(min(rise, fall) + frame)
            edges[state(number)].append((pins[cell.clock], weights[0], weights[1]))

        results = []
        for column in (1, 2):
            value = [INF] * nodes
            heap = [(0, root) for root in roots]
            heapq.heapify(heap)
            while heap:
                cost, node = heapq.heappop(heap)
                if cost >= value[node]:
                    continue
                value[node] = cost
                for edge in edges[node]:
                    candidate = cost + edge[column]
                    if candidate < value[edge[0]]:
                        heapq.heappush(heap, (candidate, edge[0]))
            results.append(value)
        self.co, self.so = results
        self.state_offset = self.nets

    def net_row(self, net):
        return (self.cc[2 * net], self.cc[2 * net + 1], self.sc[2 * net], self.sc[2 * net + 1],
                self.co[net], self.so[net])


# Report

def parent(name):
    depth = 0
    cut = -1
    for position, character in enumerate(name):
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        elif character == "." and depth == 0:
            cut = position
    return re.sub(r"\[\d+\]", "", name[:cut]) if cut >= 0 else ""


def fan_in_flops(design, net, limit=2000):
    """Flops, inputs and opaque outputs at the edge of a net's combinational fan-in."""
    found = []
    seen = {net}
    queue = [net]
    while queue:
        current = queue.pop()
        driver = design.drivers.get(current)
        if driver is None or driver[0] in ("port", "constant"):
            found.append(("input", design.net_names[current]))
            continue
        number, pin = driver
        name, cell, pins = design.instances[number]
        if cell.kind in ("ff", "opaque"):
            found.append((cell.kind, number))
            continue
        for variable in tree_variables(cell.functions[pin]):
            source = pins[variable]
            if source not in seen:
                seen.add(source)
                queue.append(source)
                if len(seen) > limit:
                    fail(f"fan-in of {design.net_names[net]} exceeds {limit} nets")
    return found


def named_source(design, net):
    """First net with a design name behind a chain of buffers and inverters."""
    for _ in range(50):
        name = design.net_names[net]
        if not re.fullmatch(r"_\d+_", name):
            return name
        driver = design.drivers.get(net)
        if driver is None or driver[0] in ("port", "constant"):
            return name
        cell, pins = design.instances[driver[0]][1:]
        if cell.kind != "comb" or len(tree_variables(cell.functions[driver[1]])) != 1:
            return name
        net = pins[tree_variables(cell.functions[driver[1]])[0]]
    return design.net_names[net]


def number_text(value):
    return "inf" if value == INF else str(int(value))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", help="module to analyse; the only one by default")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--box", action="append", default=[], metavar="CELL=VERILOG",
                        help="black box whose ports come from another netlist")
    parser.add_argument("--setup", required=True, help="level setup with scan_chains and scan_chain_limit")
    parser.add_argument("--scan-muxes", required=True, help="the placed level's scan_muxes.txt")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at a value in capture")
    parser.add_argument("--limit", type=float, default=DEFAULT_LIMIT)
    parser.add_argument("--points", required=True, help="CSV of every reported point")
    parser.add_argument("--summary", required=True, help="CSV of the summary tables")
    parser.add_argument("--worst", type=int, default=10, help="off-chain flops listed in the summary")
    arguments = parser.parse_args()

    try:
        run(arguments)
    except InputError as error:
        print(f"scoap: ERROR: {error}", file=sys.stderr)
        return 1
    return 0


def run(arguments):
    netlist = read_verilog(arguments.netlist, arguments.top)
    level = netlist.module
    boxes = {}
    for text in arguments.box:
        if "=" not in text:
            fail(f"--box {text}: expected CELL=VERILOG")
        cell, path = text.split("=", 1)
        boxes[cell] = box_cell(cell, path)
    wanted = {cell for cell, _, _ in netlist.instances} - set(boxes)
    models, cell_names = read_liberty(arguments.liberty, wanted)
    design = Design(netlist, models, boxes)
    del netlist.instances

    holds = {}
    for text in arguments.hold:
        port, _, value = text.partition("=")
        if value not in ("0", "1"):
            fail(f"--hold {text}: expected PORT=0 or PORT=1")
        if port not in design.net_index or design.net_index[port] not in design.inputs:
            fail(f"--hold {text}: {level} has no input {port}")
        holds[port] = int(value)

    chains, limit = read_setup(arguments.setup)
    muxes = read_scan_muxes(arguments.scan_muxes)
    scan, notes = scan_flops(design, cell_names, chains, limit, muxes)

    measures = Measures(design, scan, holds)
    measures.controllability()
    measures.observability()

    points = collect_points(design, measures, scan, arguments.limit)
    write_points(arguments.points, points)
    lines = summarise(arguments, design, measures, scan, notes, points, level)
    print("\n".join(lines[1:]))


def flop_point(design, measures, number, kind, limit):
    name, cell, pins = design.instances[number]
    data = pins[next(variable for variable in tree_variables(cell.next_state) if variable != cell.state)]
    output = next(iter(cell.functions))
    q = pins.get(output)
    cc0, cc1, sc0, sc1, _, _ = measures.net_row(data)
    driver = design.drivers.get(data)
    tied = driver[0] == "constant" or (driver[0] != "port" and design.instances[driver[0]][1].kind == "comb"
                                       and not tree_variables(design.instances[driver[0]][1].functions[driver[1]]))
    co = measures.co[q] if q is not None else INF
    so = measures.so[q] if q is not None else INF
    state = measures.states[number]
    q_cc0 = measures.cc[measures.state_base + 2 * state]
    q_cc1 = measures.cc[measures.state_base + 2 * state + 1]
    return {
        "kind": kind, "name": name, "group": parent(name) or design.netlist.module, "cell": cell.name,
        "net": design.net_names[q] if q is not None else "", "cc0": cc0, "cc1": cc1, "sc0": sc0, "sc1": sc1,
        "co": co, "so": so, "q_cc0": q_cc0, "q_cc1": q_cc1, "source": "tied D" if tied else "",
        "over": (co if tied else max(cc0, cc1, co)) >= limit,
    }


def net_point(design, measures, net, kind, name, cell, limit):
    cc0, cc1, sc0, sc1, co, so = measures.net_row(net)
    return {
        "kind": kind, "name": name, "group": parent(name) or design.netlist.module, "cell": cell,
        "net": design.net_names[net], "cc0": cc0, "cc1": cc1, "sc0": sc0, "sc1": sc1, "co": co, "so": so,
        "q_cc0": "", "q_cc1": "", "source": named_source(design, net), "over": max(cc0, cc1, co) >= limit,
    }


def collect_points(design, measures, scan, limit):
    points = []
    reported = set()

    # Clamp enables
    clamps = [number for number, (name, cell, pins) in enumerate(design.instances)
              if CLAMP_PATTERN.search(name) and CLAMP_CELLS.match(cell.name)]
    sharing = defaultdict(int)
    for number in clamps:
        name, cell, pins = design.instances[number]
        for pin in cell.inputs:
            sharing[pins[pin]] += 1
    enables = defaultdict(list)
    for number in clamps:
        name, cell, pins = design.instances[number]
        enable = max((pins[pin] for pin in cell.inputs), key=lambda net: sharing[net])
        enables[enable].append(number)
    for net, numbers in sorted(enables.items(), key=lambda item: -len(item[1])):
        point = net_point(design, measures, net, "clamp enable", design.net_names[net],
                          f"{len(numbers)} clamps", limit)
        points.append(point)
        for kind, source in fan_in_flops(design, net):
            if kind == "ff" and ("clamp enable flop", source) not in reported:
                reported.add(("clamp enable flop", source))
                points.append(flop_point(design, measures, source, "clamp enable flop", limit))

    # Clock gate enables
    for number, (name, cell, pins) in enumerate(design.instances):
        if cell.kind != "icg":
            continue
        for enable in cell.functional_enables:
            net = pins[enable]
            points.append(net_point(design, measures, net, "clock gate enable", f"{name}/{enable}", cell.name, limit))
            for kind, source in fan_in_flops(design, net):
                if kind == "ff" and ("clock gate enable flop", source) not in reported:
                    reported.add(("clock gate enable flop", source))
                    points.append(flop_point(design, measures, source, "clock gate enable flop", limit))

    # Flops off the chains
    for number, (name, cell, pins) in enumerate(design.instances):
        if cell.kind == "ff" and number not in scan:
            points.append(flop_point(design, measures, number, "off-chain flop", limit))
    return points


COLUMNS = ["kind", "name", "group", "cell", "net", "source", "cc0", "cc1", "sc0", "sc1", "co", "so", "q_cc0", "q_cc1", "over"]


def write_points(path, points):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(COLUMNS)
        for point in points:
            writer.writerow([cell_text(point[column]) for column in COLUMNS])


def cell_text(value):
    if isinstance(value, bool):
        return "yes" if value else "no"
    if isinstance(value, (int, float)):
        return number_text(value)
    return value


def summarise(arguments, design, measures, scan, notes, points, level):
    digest = design.netlist.digest
    rows = [["table", "name", "count", "cc0", "cc1", "sc0", "sc1", "co", "so", "note"]]

    def measure_row(table, point, note=""):
        rows.append([table, point["name"], "", *(number_text(point[column]) for column in ("cc0", "cc1", "sc0", "sc1", "co", "so")), note])

    # Distribution over every net: the worse of CC0 and CC1, and CO
    controls = [max(measures.cc[2 * net], measures.cc[2 * net + 1]) for net in range(measures.nets)]
    observes = measures.co[:measures.nets]
    bands = (("1 to 9", 1, 10), ("10 to 49", 10, 50), ("50 to 99", 50, 100), ("100 to 999", 100, 1000),
             ("1000 to 99999", 1000, 100000), ("100000 and over", 100000, INF), ("none", INF, None))
    for label, low, high in bands:
        def inside(value):
            return value == INF if high is None else low <= value < high
        rows.append(["nets", label, measures.nets, "", sum(map(inside, controls)), "", "", sum(map(inside, observes)), "",
                     "nets in the band by controllability and by observability"])
    rows.append(["nets", f"at or over {number_text(arguments.limit)}",
                 sum(1 for control, observe in zip(controls, observes) if max(control, observe) >= arguments.limit),
                 "", "", "", "", "", "", ""])

    for point in points:
        if point["kind"] in ("clamp enable", "clamp enable flop", "clock gate enable", "clock gate enable flop"):
            if point["kind"] == "clamp enable":
                note = f"{point['cell']}, from {point['source']}"
            elif point["kind"].endswith("flop"):
                note = f"output cc0 {number_text(point['q_cc0'])} cc1 {number_text(point['q_cc1'])}"
            else:
                note = f"from {point['source']}"
            measure_row(point["kind"], point, note)

    off_chain = [point for point in points if point["kind"] == "off-chain flop"]
    groups = defaultdict(list)
    for point in off_chain:
        groups[point["group"]].append(point)

    def badness(point):
        if point["source"] == "tied D":
            return point["co"]
        return max(point["cc0"], point["cc1"], point["co"])

    # A tied D is constant by design, so its controllability stays out of the group's worst.
    for group, members in sorted(groups.items(), key=lambda item: (-badness(max(item[1], key=badness)), item[0])):
        driven = [point for point in members if point["source"] != "tied D"] or [{"cc0": 0, "cc1": 0, "sc0": 0, "sc1": 0}]
        rows.append(["off-chain group", group, len(members),
                     number_text(max(point["cc0"] for point in driven)), number_text(max(point["cc1"] for point in driven)),
                     number_text(max(point["sc0"] for point in driven)), number_text(max(point["sc1"] for point in driven)),
                     number_text(max(point["co"] for point in members)), number_text(max(point["so"] for point in members)),
                     f"{sum(point['over'] for point in members)} at or over the limit"])
    for point in sorted(off_chain, key=lambda point: (-badness(point), point["name"]))[:arguments.worst]:
        measure_row("off-chain worst", point, " ".join(filter(None, (point["cell"], point["source"]))))

    flagged = [point for point in points if point["over"]]
    for point in flagged:
        if point["kind"] != "off-chain flop":
            measure_row("test point", point, point["kind"])
    over_groups = defaultdict(int)
    for point in flagged:
        if point["kind"] == "off-chain flop":
            over_groups[point["group"]] += 1
    for group, count in sorted(over_groups.items(), key=lambda item: -item[1]):
        rows.append(["test point", group, count, "", "", "", "", "", "", "off-chain flops at or over the limit"])
    for note in notes:
        rows.append(["scan swap", note, "", "", "", "", "", "", "", ""])
    synchronisers = [design.instances[number][0] for number in scan if SYNC_PATTERN.search(design.instances[number][0])]
    rows.append(["scan swap", "synchroniser stages on a chain", len(synchronisers), "", "", "", "", "", "", " ".join(sorted(synchronisers))])

    mux_digest = hashlib.sha256(Path(arguments.scan_muxes).read_bytes()).hexdigest()[:12]
    header = (f"# generated by scripts/scoap.py from {arguments.netlist} (sha256 {digest}) and "
              f"{arguments.scan_muxes} (sha256 {mux_digest}), limit {number_text(arguments.limit)}; do not edit")
    Path(arguments.summary).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.summary, "w", newline="") as handle:
        handle.write(header + "\n")
        csv.writer(handle).writerows(rows)

    lines = [header, f"scoap: {level}: {len(design.instances)} cells, {measures.nets} nets, {len(measures.states)} flops, {len(scan)} on chains"]
    for row in rows[1:]:
        lines.append("  ".join(str(cell) for cell in row if cell != ""))
    lines.append(f"scoap: {level}: {len(off_chain)} off-chain flops, {len(flagged)} points at or over {number_text(arguments.limit)}")
    return lines


if __name__ == "__main__":
    sys.exit(main())
