#!/usr/bin/env python3
# Dead logic check

import argparse
import gzip
import os
import re
import sys
import time
import traceback

PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
MACRO_PREFIX = ("fakeram7_", "fakeram_")
FUNCTIONAL_ZERO_PORTS = ("scan_en", "scan_mode")
SCAN_OUT_PORT = "scan_out"
SCAN_CLOCK_PORT = "scan_clk"
SCAN_PINS = ("SI", "SE")

started = time.monotonic()


class InputError(Exception):
    pass


def progress(text):
    print(f"[{time.monotonic() - started:7.1f} s] {text}", flush=True)


# ---------------------------------------------------------------------------
# Boolean functions as truth tables

# Bit r of a table is the output when input i takes bit i of r
def column_masks(count):
    rows = 1 << count
    full = (1 << rows) - 1
    masks = []
    for index in range(count):
        mask = 0
        for row in range(rows):
            if row >> index & 1:
                mask |= 1 << row
        masks.append(mask)
    return masks, full


EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|([!'()*&+|^]))")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise InputError(f"cannot read Liberty function '{text}'")
        position = match.end()
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        else:
            tokens.append(("op", match.group(3)))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        node = parse_and()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
            elif not (kind in ("name", "const") or (kind == "op" and value in "!(")):
                return node
            node = ("and", node, parse_xor())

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
        node = parse_primary()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def parse_primary():
        kind, value = take() if index < len(tokens) else (None, None)
        if kind == "name":
            return ("var", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise InputError(f"unbalanced Liberty function '{text}'")
            return node
        raise InputError(f"cannot read Liberty function '{text}'")

    tree = parse_or()
    if index != len(tokens):
        raise InputError(f"cannot read Liberty function '{text}'")
    return tree


def expression_names(tree, names):
    if tree[0] == "var":
        names.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            expression_names(child, names)
    return names


def evaluate_masks(tree, masks, full):
    kind = tree[0]
    if kind == "var":
        return masks[tree[1]]
    if kind == "const":
        return full if tree[1] else 0
    if kind == "not":
        return full & ~evaluate_masks(tree[1], masks, full)
    left = evaluate_masks(tree[1], masks, full)
    right = evaluate_masks(tree[2], masks, full)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Truth table of one expression over an ordered list of inputs
class Table:

    def __init__(self, tree, inputs):
        unknown = expression_names(tree, set()) - set(inputs)
        if unknown:
            raise InputError(f"function uses unknown names {sorted(unknown)}")
        self.inputs = list(inputs)
        self.columns, self.full = column_masks(len(self.inputs))
        self.table = evaluate_masks(tree, dict(zip(self.inputs, self.columns)), self.full)
        self.cache = {}

    def constrain(self, values, skip=None):
        mask = self.full
        for index, value in enumerate(values):
            if value is None or index == skip:
                continue
            mask &= self.columns[index] if value else ~self.columns[index]
        return mask

    def value(self, values):
        key = ("v", values)
        if key not in self.cache:
            mask = self.constrain(values)
            if self.table & mask == mask:
                result = 1
            elif self.table & mask == 0:
                result = 0
            else:
                result = None
            self.cache[key] = result
        return self.cache[key]

    def sensitive(self, values, index):
        key = ("s", values, index)
        if key not in self.cache:
            column = self.columns[index]
            mask = self.constrain(values, skip=index) & ~column & self.full
            low = self.table & ~column
            high = (self.table & column) >> (1 << index)
            self.cache[key] = bool((low ^ high) & mask)
        return self.cache[key]


# ---------------------------------------------------------------------------
# Liberty

class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.function = None
        self.gate_role = None
        self.bus_type = None


class CellType:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.pins = {}
        self.buses = {}
        self.sequential = None
        self.gating = False
        self.statetable = False
        self.memory = False
        self.ready = False

    # Resolve bus pins into bit pins and compile the functions once the cell is used
    def prepare(self, bus_types):
        if self.ready:
            return
        if self.area is None:
            raise InputError(f"{self.name}: no area in Liberty")
        for bus in self.buses.values():
            if bus.bus_type not in bus_types:
                raise InputError(f"{self.name}: bus {bus.name} has unknown type {bus.bus_type}")
            first, last = bus_types[bus.bus_type]
            step = -1 if first > last else 1
            bits = list(range(first, last + step, step))
            bus.bits = [f"{bus.name}[{bit}]" for bit in bits]
            for bit_name in bus.bits:
                pin = Pin(bit_name)
                pin.direction = bus.direction
                self.pins[bit_name] = pin
        self.inputs = sorted(name for name, pin in self.pins.items() if pin.direction == "input")
        self.outputs = sorted(name for name, pin in self.pins.items() if pin.direction in ("output", "inout"))
        self.input_index = {name: index for index, name in enumerate(self.inputs)}
        self.tables = {}
        self.trees = {}
        self.kind = "combinational"
        if self.memory or self.name.startswith(MACRO_PREFIX):
            self.kind = "macro"
        elif self.gating:
            self.kind = "clock_gate"
        elif self.sequential:
            self.kind = "flop" if self.sequential["group"] == "ff" else "latch"
        elif self.statetable:
            self.kind = "opaque"
        if self.kind == "combinational":
            for name in self.outputs:
                function = self.pins[name].function
                if function is None:
                    self.kind = "opaque"
                    break
                tree = parse_expression(function)
                self.trees[name] = tree
                self.tables[name] = Table(tree, self.inputs)
            if self.kind == "combinational" and not self.inputs and self.outputs:
                self.kind = "tie"
        if self.kind in ("flop", "latch"):
            self.prepare_sequential()
        if self.kind == "clock_gate":
            self.gate_pins = {role: [name for name in self.inputs if self.pins[name].gate_role == role]
                              for role in ("clock", "enable", "test")}
            if not self.gate_pins["clock"] or not self.gate_pins["enable"]:
                raise InputError(f"{self.name}: clock gate without clock or enable pin")
        self.ready = True

    def prepare_sequential(self):
        group = self.sequential
        state = group["variables"][0]
        inverse = group["variables"][1] if len(group["variables"]) > 1 else None
        self.state_inputs = self.inputs + group["variables"]
        self.scan_pins = [name for name in SCAN_PINS if name in self.input_index] if "SE" in self.input_index else []
        self.sequence_tables = {}
        for key in ("next_state", "data_in", "clear", "preset", "clocked_on", "enable"):
            if group.get(key):
                self.sequence_tables[key] = Table(parse_expression(group[key]), self.state_inputs)
        if "next_state" not in self.sequence_tables and "data_in" not in self.sequence_tables:
            raise InputError(f"{self.name}: sequential group without next_state or data_in")
        self.output_tables = {}
        for name in self.outputs:
            function = self.pins[name].function
            if function is None:
                raise InputError(f"{self.name}: output {name} has no function")
            names = [state] + ([inverse] if inverse else [])
            self.output_tables[name] = Table(parse_expression(function), names)


LIBERTY_GROUP = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
# The semicolon is optional at the end of a line, and some kit files leave it out.
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
INTERESTING_GROUPS = {"library", "cell", "pin", "bus", "ff", "latch", "type", "memory", "statetable"}
GATE_ROLES = {"clock_gate_clock_pin": "clock", "clock_gate_enable_pin": "enable",
              "clock_gate_test_pin": "test", "clock_gate_out_pin": "out"}


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def read_liberty(path, cells, bus_types):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    skip_depth = 0
    in_comment = False
    cell = None
    pin = None
    sequential = None
    pending_type = None
    with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
        for line in handle:
            if in_comment or "/*" in line:
                text = ""
                rest = line
                while rest:
                    if in_comment:
                        end = rest.find("*/")
                        if end < 0:
                            rest = ""
                        else:
                            in_comment = False
                            rest = rest[end + 2:]
                    else:
                        start = rest.find("/*")
                        if start < 0:
                            text += rest
                            rest = ""
                        else:
                            text += rest[:start]
                            in_comment = True
                            rest = rest[start + 2:]
                line = text
            if skip_depth:
                skip_depth += line.count("{") - line.count("}")
                continue
            if "{" in line:
                match = LIBERTY_GROUP.match(line)
                if not match:
                    raise InputError(f"{path}: cannot read group line '{line.strip()}'")
                kind, argument = match.group(1), unquote(match.group(2))
                parent = stack[-1][0] if stack else None
                wanted = kind in INTERESTING_GROUPS and (
                    (kind == "library" and parent is None)
                    or (kind in ("cell", "type") and parent == "library")
                    or (kind in ("pin", "bus", "ff", "latch", "memory", "statetable") and parent == "cell")
                    or (kind == "pin" and parent == "bus"))
                if not wanted:
                    skip_depth = 1 + line.count("{", match.end()) - line.count("}")
                    continue
                stack.append((kind, argument))
                if kind == "cell":
                    cell = CellType(argument)
                elif kind == "type":
                    pending_type = {"name": argument}
                elif kind in ("pin", "bus") and parent == "cell":
                    pin = Pin(argument)
                    if kind == "bus":
                        cell.buses[argument] = pin
                    else:
                        cell.pins[argument] = pin
                elif kind in ("ff", "latch"):
                    variables = [name.strip() for name in argument.split(",")]
                    sequential = {"group": kind, "variables": variables}
                    cell.sequential = sequential
                elif kind == "memory":
                    cell.memory = True
                elif kind == "statetable":
                    cell.statetable = True
                depth_change = line.count("{", match.end()) - line.count("}")
                if depth_change < 0:
                    stack.pop()
                continue
            if "}" in line:
                for _ in range(line.count("}")):
                    if not stack:
                        raise InputError(f"{path}: unbalanced braces")
                    kind, argument = stack.pop()
                    if kind == "cell":
                        if cell.name not in cells:
                            cells[cell.name] = cell
                        cell = None
                    elif kind == "type" and pending_type:
                        if "bit_from" in pending_type and "bit_to" in pending_type:
                            bus_types[pending_type["name"]] = (pending_type["bit_from"], pending_type["bit_to"])
                        pending_type = None
                    elif kind in ("ff", "latch"):
                        sequential = None
                    elif kind in ("pin", "bus") and stack and stack[-1][0] == "cell":
                        pin = None
                continue
            if ":" not in line or not stack:
                continue
            match = LIBERTY_ATTRIBUTE.match(line)
            if not match:
                continue
            name, value = match.group(1), unquote(match.group(2))
            kind = stack[-1][0]
            if kind == "cell":
                if name == "area":
                    cell.area = float(value)
                elif name == "clock_gating_integrated_cell":
                    cell.gating = True
            elif kind in ("pin", "bus") and pin is not None and stack[-2][0] == "cell":
                if name == "direction":
                    pin.direction = value
                elif name == "function":
                    pin.function = value
                elif name == "bus_type":
                    pin.bus_type = value
                elif name in GATE_ROLES and value == "true":
                    pin.gate_role = GATE_ROLES[name]
            elif kind in ("ff", "latch") and sequential is not None:
                sequential[name] = value
            elif kind == "type" and pending_type is not None and name in ("bit_from", "bit_to"):
                pending_type[name] = int(value)
    if stack or in_comment:
        raise InputError(f"{path}: file ends inside a group or comment")


def liberty_files(directory, corner):
    found = []
    for root, _, names in os.walk(directory):
        for name in names:
            if not (name.endswith(".lib") or name.endswith(".lib.gz")):
                continue
            if f"_{corner}_" in name or name.startswith(MACRO_PREFIX):
                found.append(os.path.join(root, name))
    return sorted(found)


# ---------------------------------------------------------------------------
# Netlist

NETLIST_TOKEN = re.compile(r"""
    \s*(?:
      (//[^\n]*|/\*.*?\*/)
    | (\\\S+)
    | (\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+)
    | ([A-Za-z_][A-Za-z0-9_$]*)
    | ([()\[\]{}:;,.\#=])
    | (\S)
    )""", re.X | re.S)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.net_ids = {}
        self.net_names = []
        self.instances = []
        self.assigns = []
        self.physical = 0

    def net(self, key):
        identity = self.net_ids.get(key)
        if identity is None:
            identity = len(self.net_names)
            self.net_ids[key] = identity
            self.net_names.append(key)
        return identity


class Instance:
    __slots__ = ("name", "cell_name", "connections", "line", "cell", "pins")

    def __init__(self, name, cell_name, connections, line):
        self.name = name
        self.cell_name = cell_name
        self.connections = connections
        self.line = line


def display(key):
    return key[1:] if key.startswith("\\") else key


def read_netlist(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    netlist = Netlist()
    tokens = NETLIST_TOKEN.finditer(text)
    current = [None]

    last = [0, 1]

    def line_of(position):
        if position < last[0]:
            last[0], last[1] = 0, 1
        last[1] += text.count("\n", last[0], position)
        last[0] = position
        return last[1]

    def advance():
        for match in tokens:
            if match.group(1) is not None:
                continue
            if match.group(6) is not None:
                raise InputError(f"{path}:{line_of(match.start(6))}: unexpected character '{match.group(6)}'")
            for group in (2, 3, 4, 5):
                if match.group(group) is not None:
                    current[0] = (group, match.group(group), match.start(group))
                    return
        current[0] = None

    def fail(message):
        where = line_of(current[0][2]) if current[0] else line_of(len(text))
        raise InputError(f"{path}:{where}: {message}")

    def expect(value):
        if current[0] is None or current[0][1] != value:
            fail(f"expected '{value}', found '{current[0][1] if current[0] else 'end of file'}'")
        advance()

    def identifier():
        if current[0] is None or current[0][0] not in (2, 4):
            fail("expected an identifier")
        value = current[0][1]
        advance()
        return value

    def number():
        if current[0] is None or current[0][0] != 3 or "'" in current[0][1]:
            fail("expected a number")
        value = int(current[0][1])
        advance()
        return value

    def bit_range():
        expect("[")
        high = number()
        expect(":")
        low = number()
        expect("]")
        return high, low

    def literal_bits(text_value):
        size_text, _, rest = text_value.partition("'")
        rest = rest.lstrip("sS")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
        digits = rest[1:].replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            fail(f"literal {text_value} has unknown bits")
        value = int(digits, base)
        size = int(size_text) if size_text else max(1, value.bit_length())
        return [("const", value >> bit & 1) for bit in range(size - 1, -1, -1)]

    def expression():
        if current[0] is None:
            fail("unexpected end of file")
        kind, value, _ = current[0]
        if value == ")":
            return []
        if value == "{":
            advance()
            bits = []
            while True:
                bits.extend(expression())
                if current[0] and current[0][1] == ",":
                    advance()
                    continue
                expect("}")
                return bits
        if kind == 3:
            advance()
            if "'" not in value:
                fail(f"unsized number {value} in a connection")
            return literal_bits(value)
        base = identifier()
        if current[0] and current[0][1] == "[":
            advance()
            high = number()
            if current[0] and current[0][1] == ":":
                advance()
                low = number()
                expect("]")
                step = -1 if high > low else 1
                return [("net", f"{base}[{bit}]") for bit in range(high, low + step, step)]
            expect("]")
            return [("net", f"{base}[{high}]")]
        if base in netlist.ranges:
            high, low = netlist.ranges[base]
            step = -1 if high > low else 1
            return [("net", f"{base}[{bit}]") for bit in range(high, low + step, step)]
        return [("net", base)]

    advance()
    while current[0] is not None:
        kind, value, position = current[0]
        if value != "module":
            fail(f"expected 'module', found '{value}'")
        if netlist.module is not None:
            fail("more than one module; the check needs a flat netlist")
        advance()
        netlist.module = identifier()
        if current[0] and current[0][1] == "(":
            advance()
            while current[0] and current[0][1] != ")":
                netlist.port_order.append(identifier())
                if current[0] and current[0][1] == ",":
                    advance()
            expect(")")
        expect(";")
        while True:
            if current[0] is None:
                fail("missing endmodule")
            kind, value, position = current[0]
            if value == "endmodule":
                advance()
                break
            if value in ("input", "output", "inout", "wire", "supply0", "supply1"):
                advance()
                declared_range = None
                if current[0] and current[0][1] == "[":
                    declared_range = bit_range()
                while True:
                    name = identifier()
                    if declared_range:
                        netlist.ranges[name] = declared_range
                    if value in ("input", "output", "inout"):
                        netlist.ports[name] = value
                    elif value in ("supply0", "supply1"):
                        fail(f"supply net {display(name)} is not supported")
                    if current[0] and current[0][1] == ",":
                        advance()
                        continue
                    break
                expect(";")
                continue
            if value == "assign":
                advance()
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    fail("assign with unequal widths")
                netlist.assigns.extend(zip(left, right, [line_of(position)] * len(left)))
                continue
            if kind not in (2, 4) or value in KEYWORDS:
                fail(f"cannot read statement starting with '{value}'")
            cell_name = identifier()
            if current[0] and current[0][1] == "#":
                fail("parameterized instance is not supported")
            instance_name = display(identifier())
            line = line_of(position)
            expect("(")
            connections = {}
            if current[0] and current[0][1] == ".":
                while True:
                    expect(".")
                    pin_name = identifier()
                    expect("(")
                    bits = expression()
                    expect(")")
                    if pin_name in connections:
                        fail(f"pin {pin_name} connected twice on {instance_name}")
                    connections[pin_name] = bits
                    if current[0] and current[0][1] == ",":
                        advance()
                        continue
                    break
            elif current[0] and current[0][1] != ")":
                fail(f"instance {instance_name} uses ordered connections")
            expect(")")
            expect(";")
            if cell_name.startswith(PHYSICAL_PREFIXES) and not connections:
                netlist.physical += 1
                continue
            netlist.instances.append(Instance(instance_name, cell_name, connections, line))
    if netlist.module is None:
        raise InputError(f"{path}: no module found")
    undeclared = [display(name) for name in netlist.port_order if name not in netlist.ports]
    if undeclared:
        raise InputError(f"{path}: ports without a direction: {', '.join(undeclared[:10])}")
    return netlist


# ---------------------------------------------------------------------------
# Design graph

class Design:
    def __init__(self, netlist, cells, bus_types):
        self.netlist = netlist
        self.names = netlist.net_names
        self.constants = {}
        self.driver = []
        self.loads = []
        self.port_inputs = set()
        self.port_outputs = {}
        self.instances = []
        self.build(cells, bus_types)

    def new_net(self, key):
        identity = self.netlist.net(key)
        while len(self.driver) <= identity:
            self.driver.append(None)
            self.loads.append([])
        return identity

    def bit_net(self, bit):
        kind, value = bit
        if kind == "const":
            return self.new_net(f"1'b{value}")
        return self.new_net(self.alias.get(value, value))

    def build(self, cells, bus_types):
        netlist = self.netlist
        for value in (0, 1):
            identity = self.new_net(f"1'b{value}")
            self.constants[identity] = value
            self.driver[identity] = ("literal", value)

        # Resolve assign statements into net aliases
        self.alias = {}
        for left, right, line in netlist.assigns:
            if left[0] != "net":
                raise InputError(f"line {line}: assign to a constant")
            target = right[1] if right[0] == "net" else f"1'b{right[1]}"
            while target in self.alias:
                target = self.alias[target]
            if target == left[1]:
                raise InputError(f"line {line}: assign loop on {display(left[1])}")
            self.alias[left[1]] = target

        # Connect ports
        for name, direction in netlist.ports.items():
            bits = [f"{name}[{bit}]" for bit in self.expand_range(name)] if name in netlist.ranges else [name]
            for bit in bits:
                identity = self.bit_net(("net", bit))
                if direction == "input":
                    self.driver[identity] = ("port", bit)
                    self.port_inputs.add(identity)
                elif direction == "output":
                    self.port_outputs.setdefault(identity, []).append(bit)
                else:
                    raise InputError(f"inout port {display(bit)} is not supported")

        # Bind instances to Liberty cells
        missing = {}
        self.guessed = set()
        for instance in netlist.instances:
            cell = cells.get(instance.cell_name)
            if cell is None and instance.cell_name.startswith(MACRO_PREFIX):
                cell = self.macro_stand_in(instance, bus_types)
                cells[cell.name] = cell
                self.guessed.add(cell.name)
            if cell is None:
                missing.setdefault(instance.cell_name, []).append(instance.name)
                continue
            cell.prepare(bus_types)
            instance.cell = cell
        if missing:
            listing = ", ".join(f"{name} ({len(names)})" for name, names in sorted(missing.items()))
            raise InputError(f"cells without a Liberty definition: {listing}")

        bad_pins = []
        for number, instance in enumerate(netlist.instances):
            cell = instance.cell
            pins = {}
            for pin_name, bits in instance.connections.items():
                if pin_name in cell.buses:
                    names = cell.buses[pin_name].bits
                    if len(bits) != len(names):
                        raise InputError(f"line {instance.line}: {instance.name} pin {pin_name} has "
                                         f"{len(bits)} bits, {cell.name} has {len(names)}")
                elif pin_name in cell.pins:
                    if len(bits) > 1:
                        raise InputError(f"line {instance.line}: {instance.name} pin {pin_name} has {len(bits)} bits")
                    names = [pin_name]
                else:
                    bad_pins.append(f"line {instance.line}: {instance.name} ({cell.name}) has no pin {pin_name}")
                    continue
                for bit_name, bit in zip(names, bits):
                    identity = self.bit_net(bit)
                    pins[bit_name] = identity
                    if cell.pins[bit_name].direction == "input":
                        self.loads[identity].append((number, bit_name))
                    else:
                        if self.driver[identity] is not None:
                            raise InputError(f"line {instance.line}: net {display(self.names[identity])} "
                                             f"has a second driver {instance.name}/{bit_name}")
                        self.driver[identity] = ("pin", number, bit_name)
            instance.pins = pins
            instance.connections = None
            self.instances.append(instance)
        if bad_pins:
            raise InputError("unknown pins:\n  " + "\n  ".join(bad_pins[:20]))
        while len(self.driver) < len(self.names):
            self.driver.append(None)
            self.loads.append([])

    # A macro without Liberty gets its pins from the first instance, outputs named *_out
    def macro_stand_in(self, instance, bus_types):
        cell = CellType(instance.cell_name)
        cell.area = 0.0
        cell.memory = True
        for pin_name, bits in instance.connections.items():
            pin = Pin(pin_name)
            pin.direction = "output" if pin_name.endswith("_out") else "input"
            if len(bits) > 1:
                pin.bus_type = f"{cell.name}.{pin_name}"
                bus_types[pin.bus_type] = (len(bits) - 1, 0)
                cell.buses[pin_name] = pin
            else:
                cell.pins[pin_name] = pin
        return cell

    def expand_range(self, name):
        high, low = self.netlist.ranges[name]
        step = -1 if high > low else 1
        return range(high, low + step, step)


# ---------------------------------------------------------------------------
# Constants

def input_values(instance, values, forced=None):
    cell = instance.cell
    result = []
    for name in cell.inputs:
        if forced and name in forced:
            result.append(forced[name])
            continue
        identity = instance.pins.get(name)
        result.append(None if identity is None else values[identity])
    return tuple(result)


def sequential_state(instance, values):
    cell = instance.cell

    # Hold scan enable low, so a scan flop loads D
    forced = {"SE": 0} if cell.scan_pins else None
    inputs = input_values(instance, values, forced) + (None,) * len(cell.sequential["variables"])
    tables = cell.sequence_tables

    # A flop whose clock never toggles keeps an unknown value
    if cell.kind == "flop":
        clock = tables["clocked_on"].value(inputs) if "clocked_on" in tables else None
        if clock is not None:
            return None
        state = tables["next_state"].value(inputs)
    else:
        enable = tables["enable"].value(inputs) if "enable" in tables else None
        if enable == 0:
            return None
        state = tables["data_in"].value(inputs)
    if state is None:
        return None

    # An asynchronous clear or preset that can assert must load the same value
    if "clear" in tables and tables["clear"].value(inputs) != 0 and state != 0:
        return None
    if "preset" in tables and tables["preset"].value(inputs) != 0 and state != 1:
        return None
    return state


def evaluate(instance, values):
    cell = instance.cell
    kind = cell.kind
    if kind in ("combinational", "tie"):
        inputs = input_values(instance, values)
        return {name: cell.tables[name].value(inputs) for name in cell.outputs}
    if kind in ("flop", "latch"):
        state = sequential_state(instance, values)
        if state is None:
            return {}
        return {name: cell.output_tables[name].value((state, 1 - state)) for name in cell.outputs}
    if kind == "clock_gate":
        pin_value = {name: values[instance.pins[name]] if name in instance.pins else None for name in cell.inputs}
        clock = [pin_value[name] for name in cell.gate_pins["clock"]]
        enable = [pin_value[name] for name in cell.gate_pins["enable"]]
        if 0 in clock or all(value == 0 for value in enable):
            return {name: 0 for name in cell.outputs}
    return {}


def initial_values(design, hold_modes=True):
    values = [None] * len(design.names)
    for identity, value in design.constants.items():
        values[identity] = value
    if hold_modes:
        for identity in design.port_inputs:
            if design.driver[identity][1] in FUNCTIONAL_ZERO_PORTS:
                values[identity] = 0
    return values


def propagate_constants(design, values, pending):
    queued = [False] * len(design.instances)
    for number in pending:
        queued[number] = True
    found = []
    while pending:
        number = pending.pop()
        queued[number] = False
        instance = design.instances[number]
        for pin_name, value in evaluate(instance, values).items():
            identity = instance.pins.get(pin_name)
            if identity is None or value is None:
                continue
            if values[identity] is None:
                values[identity] = value
                found.append(identity)
                for load, _ in design.loads[identity]:
                    if not queued[load]:
                        queued[load] = True
                        pending.append(load)
            elif values[identity] != value:
                raise RuntimeError(f"constant on {display(design.names[identity])} changed")
    return found


COLUMN_CACHE = {}


# Evaluate the cone of a net over its free leaves, 0 or 1 when every leaf value gives the same result
def cone_value(design, root, values, depth_limit, leaf_limit):
    leaves = {}
    order = []
    expanded = set()

    def visit(identity, depth):
        if values[identity] is not None or identity in leaves or identity in expanded:
            return True
        driver = design.driver[identity]
        instance = design.instances[driver[1]] if driver is not None and driver[0] == "pin" else None
        if instance is None or instance.cell.kind != "combinational" or depth >= depth_limit:
            if len(leaves) >= leaf_limit:
                return False
            leaves[identity] = len(leaves)
            return True
        expanded.add(identity)

        # Buffers and inverters cost no depth, because placement and resizing add chains of them
        step = 0 if len(instance.cell.inputs) == 1 else 1
        for pin_name in instance.cell.inputs:
            source = instance.pins.get(pin_name)
            if source is None or not visit(source, depth + step):
                return False
        order.append(driver[1])
        return True

    if not visit(root, 0) or not order:
        return None
    count = len(leaves)
    if count not in COLUMN_CACHE:
        COLUMN_CACHE[count] = column_masks(count)
    columns, full = COLUMN_CACHE[count]
    masks = {identity: columns[index] for identity, index in leaves.items()}
    done = set()
    for number in order:
        if number in done:
            continue
        done.add(number)
        instance = design.instances[number]
        pin_masks = {}
        for pin_name in instance.cell.inputs:
            identity = instance.pins[pin_name]
            value = values[identity]
            pin_masks[pin_name] = masks[identity] if value is None else (full if value else 0)
        for pin_name in instance.cell.outputs:
            identity = instance.pins.get(pin_name)
            if identity is not None:
                masks[identity] = evaluate_masks(instance.cell.trees[pin_name], pin_masks, full)
    result = masks[root]
    if result == 0:
        return 0
    if result == full:
        return 1
    return None


def settle_constants(design, depth_limit, leaf_limit, hold_modes=True):
    values = initial_values(design, hold_modes)
    found = [identity for identity, value in enumerate(values) if value is not None]
    found += propagate_constants(design, values, list(range(len(design.instances))))
    gate_count = sum(1 for value in values if value is not None)
    cone_count = 0

    # Look for reconvergent constants near the known ones, then propagate them gate by gate again
    while found and depth_limit > 0:
        near = set()
        frontier = set(found)
        for _ in range(depth_limit):
            following = set()
            for identity in frontier:
                for load, _ in design.loads[identity]:
                    instance = design.instances[load]
                    if instance.cell.kind != "combinational":
                        continue
                    for net in output_nets(instance):
                        if values[net] is None and net not in near:
                            near.add(net)
                            following.add(net)
            frontier = following
        fresh = []
        for identity in sorted(near):
            for depth in range(2, depth_limit + 1):
                value = cone_value(design, identity, values, depth, leaf_limit)
                if value is not None:
                    values[identity] = value
                    fresh.append(identity)
                    break
        cone_count += len(fresh)
        pending = sorted({load for identity in fresh for load, _ in design.loads[identity]})
        found = fresh + propagate_constants(design, values, pending)
    return values, gate_count, cone_count


# ---------------------------------------------------------------------------
# Observation

def observed_inputs(instance, outputs, values):
    cell = instance.cell
    kind = cell.kind
    if kind in ("combinational", "tie"):
        inputs = input_values(instance, values)
        chosen = set()
        for name in outputs:
            table = cell.tables[name]

            # Skip an output that is constant through its cone, since no input can change it
            if values[instance.pins[name]] is not None and table.value(inputs) is None:
                continue
            for index, pin_name in enumerate(cell.inputs):
                if pin_name not in chosen and table.sensitive(inputs, index):
                    chosen.add(pin_name)
        return chosen
    if kind in ("flop", "latch"):
        return {name for name in cell.inputs if name not in cell.scan_pins}
    if kind == "clock_gate":
        return set(cell.gate_pins["clock"] + cell.gate_pins["enable"])
    if kind == "macro":
        return set()
    return set(cell.inputs)


def propagate_observation(design, values):
    observed_pins = set()
    observed_nets = [False] * len(design.names)
    output_seen = {}
    pending = []

    def observe_net(identity):
        if not observed_nets[identity]:
            observed_nets[identity] = True
            pending.append(identity)

    for identity, ports in design.port_outputs.items():
        if any(not port.startswith(SCAN_OUT_PORT + "[") and port != SCAN_OUT_PORT for port in ports):
            observe_net(identity)
    for number, instance in enumerate(design.instances):
        if instance.cell.kind == "macro":
            for pin_name in instance.cell.inputs:
                identity = instance.pins.get(pin_name)
                if identity is not None:
                    observed_pins.add((number, pin_name))
                    observe_net(identity)
    while pending:
        identity = pending.pop()
        driver = design.driver[identity]
        if driver is None or driver[0] != "pin":
            continue
        _, number, pin_name = driver
        seen = output_seen.setdefault(number, set())
        if pin_name in seen:
            continue
        seen.add(pin_name)
        instance = design.instances[number]
        for input_name in observed_inputs(instance, seen, values):
            if (number, input_name) in observed_pins:
                continue
            observed_pins.add((number, input_name))
            net = instance.pins.get(input_name)
            if net is not None:
                observe_net(net)
    return observed_pins, observed_nets


# ---------------------------------------------------------------------------
# Classification

def module_of(name):
    return name.rsplit("/", 1)[0] if "/" in name else ""


def unit_of(name):
    if "/" not in name:
        return "(top)"
    first = name.split("/", 1)[0]
    return first.split(".", 1)[0] if "[" in first.split(".", 1)[0] else first


def is_scan_pin(instance, pin_name):
    cell = instance.cell
    if cell.kind in ("flop", "latch"):
        return pin_name in cell.scan_pins
    if cell.kind == "clock_gate":
        return pin_name in cell.gate_pins["test"]
    return False


def output_nets(instance):
    return [instance.pins[name] for name in instance.cell.outputs if name in instance.pins]


def find_test_structure(design, observed_nets):
    test = set()
    scan_out_nets = {identity for identity, ports in design.port_outputs.items()
                     if all(port == SCAN_OUT_PORT or port.startswith(SCAN_OUT_PORT + "[") for port in ports)}

    # Grow the scan-only set until it settles
    changed = True
    while changed:
        changed = False
        for number, instance in enumerate(design.instances):
            if number in test or instance.cell.kind not in ("combinational", "tie"):
                continue
            nets = output_nets(instance)
            if not nets or any(observed_nets[identity] for identity in nets):
                continue
            loaded = False
            scan_only = True
            for identity in nets:
                if identity in scan_out_nets:
                    loaded = True
                elif identity in design.port_outputs:
                    scan_only = False
                for load, pin_name in design.loads[identity]:
                    loaded = True
                    if load not in test and not is_scan_pin(design.instances[load], pin_name):
                        scan_only = False
            if loaded and scan_only:
                test.add(number)
                changed = True

    # Add the unobserved cells that hang on the scan clock
    pending = [identity for identity in design.port_inputs if design.driver[identity][1] == SCAN_CLOCK_PORT]
    seen = set(pending)
    while pending:
        identity = pending.pop()
        for load, _ in design.loads[identity]:
            instance = design.instances[load]
            if load in test or instance.cell.kind not in ("combinational", "tie"):
                continue
            nets = output_nets(instance)
            if any(observed_nets[net] for net in nets):
                continue
            test.add(load)
            for net in nets:
                if net not in seen:
                    seen.add(net)
                    pending.append(net)
    return test


def classify(design, values, observed_nets, test):
    dead = {}
    for number, instance in enumerate(design.instances):
        if number in test:
            continue
        cell = instance.cell
        nets = output_nets(instance)
        observed = any(observed_nets[identity] for identity in nets)
        if cell.kind == "tie":
            if not observed:
                dead[number] = "unobserved"
            continue
        constants = {values[identity] for identity in nets}
        if nets and None not in constants:
            dead[number] = "constant " + "/".join(str(value) for value in sorted(constants))
        elif not observed:
            dead[number] = "unobserved"
    return dead


# ---------------------------------------------------------------------------
# Causes

GENERATED_NET = re.compile(r"(^|/)(net\d+|clknet_\S+)$")


def is_repeater(instance):
    cell = instance.cell
    return cell.kind == "combinational" and len(cell.inputs) == 1 and len(cell.outputs) == 1


# A carrier is the nearest module port, register or tie behind a dead cell. Roots follow carriers back to where
# the constant is made.
class Causes:

    def __init__(self, design, values, observed_pins, observed_nets, depth):
        self.design = design
        self.values = values
        self.observed_pins = observed_pins
        self.observed_nets = observed_nets
        self.depth = depth
        self.root_cache = {}

    def instance(self, number):
        return self.design.instances[number]

    # Walk back over flow-inserted repeaters to the net that synthesis named
    def behind_repeaters(self, identity):
        design = self.design
        seen = set()
        while identity not in seen:
            seen.add(identity)
            driver = design.driver[identity]
            if driver is None or driver[0] != "pin":
                break
            instance = design.instances[driver[1]]
            if not GENERATED_NET.search(display(design.names[identity])) or not is_repeater(instance):
                break
            source = instance.pins.get(instance.cell.inputs[0])
            if source is None:
                break
            identity = source
        return identity

    def boundary(self, identity):
        identity = self.behind_repeaters(identity)
        driver = self.design.driver[identity]
        if driver is not None and driver[0] == "port":
            return ("port", driver[1])
        if driver is not None and driver[0] == "pin" and self.instance(driver[1]).cell.kind == "tie":
            return ("tie", driver[1])
        return ("net", identity)

    def cone_budget(self, number):
        instance = self.instance(number)
        if instance.cell.kind != "combinational":
            return 0
        gate = evaluate(instance, self.values)
        for pin_name in instance.cell.outputs:
            identity = instance.pins.get(pin_name)
            if identity is not None and self.values[identity] is not None and gate.get(pin_name) is None:
                return self.depth
        return 0

    def constant(self, number):
        design = self.design
        values = self.values
        home = module_of(self.instance(number).name)
        carriers = set()
        pending = [(number, self.cone_budget(number))]
        seen = {number}
        while pending:
            current, budget = pending.pop()
            instance = self.instance(current)
            for pin_name in instance.cell.inputs:
                identity = instance.pins.get(pin_name)
                if identity is None or is_scan_pin(instance, pin_name):
                    continue
                driver = design.driver[identity]
                if driver is None:
                    continue

                # Follow free inputs only inside a reconvergent cone
                if values[identity] is None:
                    if budget and driver[0] == "pin" and driver[1] not in seen:
                        source = self.instance(driver[1])
                        if source.cell.kind == "combinational" and module_of(source.name) == home:
                            seen.add(driver[1])
                            pending.append((driver[1], budget - 1))
                    continue
                if driver[0] == "literal":
                    carriers.add(("literal", driver[1], home))
                    continue
                if driver[0] == "port":
                    carriers.add(("port", driver[1]))
                    continue
                source = self.instance(driver[1])
                if module_of(source.name) != home:
                    carriers.add(self.boundary(identity))
                elif source.cell.kind == "tie":
                    carriers.add(("tie", driver[1]))
                elif source.cell.kind in ("flop", "latch", "clock_gate"):
                    carriers.add(("register", driver[1]))
                elif driver[1] not in seen:
                    seen.add(driver[1])
                    pending.append((driver[1], self.cone_budget(driver[1])))
        return carriers or {("untraced",)}

    def unobserved(self, number):
        design = self.design
        home = module_of(self.instance(number).name)
        carriers = set()
        pending = [number]
        seen = {number}
        while pending:
            instance = self.instance(pending.pop())
            nets = output_nets(instance)
            if not nets:
                carriers.add(("no_output", home))
            for identity in nets:
                loads = design.loads[identity]
                if not loads and identity not in design.port_outputs:
                    carriers.add(("open", identity))
                for load, pin_name in loads:
                    load_instance = self.instance(load)
                    if is_scan_pin(load_instance, pin_name):
                        continue
                    if module_of(load_instance.name) != home:
                        carriers.add(("net", self.behind_repeaters(identity)))
                    elif (load, pin_name) not in self.observed_pins and any(
                            self.observed_nets[net] for net in output_nets(load_instance)):
                        masking = self.constant(load)
                        if masking == {("untraced",)}:
                            carriers.add(("masked_at", load, pin_name))
                        else:
                            carriers.update(("masked", carrier) for carrier in masking)
                    elif load not in seen:
                        seen.add(load)
                        pending.append(load)
        return carriers or {("scan_only",)}

    def describe(self, carrier):
        kind = carrier[0]
        names = self.design.names
        if kind == "literal":
            return f"literal 1'b{carrier[1]} in {carrier[2] or '(top)'}"
        if kind == "port":
            return f"port {display(carrier[1])}"
        if kind == "tie":
            instance = self.instance(carrier[1])
            net = output_nets(instance)
            value = self.values[net[0]] if net else "?"
            return f"tie {instance.name} ({value})" + (f" -> {display(names[net[0]])}" if net else "")
        if kind == "register":
            return f"register {self.instance(carrier[1]).name}"
        if kind == "net":
            return f"net {display(names[carrier[1]])}"
        if kind == "masked":
            return "masked by " + self.describe(carrier[1])
        if kind == "masked_at":
            return f"masked at {self.instance(carrier[1]).name}/{carrier[2]}"
        if kind == "open":
            return f"unloaded net {display(names[carrier[1]])}"
        if kind == "no_output":
            return f"no output connected in {carrier[1] or '(top)'}"
        if kind == "scan_only":
            return "loads are scan pins only"
        return "constant inputs not traced"

    # Follow registers and constant boundary nets back to where the constant is made
    def roots(self, carrier, active=None):
        kind = carrier[0]
        if kind == "literal":
            return {f"literal in {carrier[2] or '(top)'}"}
        if kind == "port":
            return {f"port {display(carrier[1])}"}
        if kind == "tie":
            return {f"ties in {module_of(self.instance(carrier[1]).name) or '(top)'}"}
        if kind == "masked":
            return self.roots(carrier[1], active)
        if kind in ("register", "net"):
            if kind == "net":
                driver = self.design.driver[carrier[1]]
                if self.values[carrier[1]] is None:
                    return {f"unread net {display(self.design.names[carrier[1]])}"}
                if driver is not None and driver[0] == "port":
                    return {f"port {display(driver[1])}"}
                if driver is None or driver[0] != "pin":
                    return {f"net {display(self.design.names[carrier[1]])}"}
                number = driver[1]
            else:
                number = carrier[1]
            if number in self.root_cache:
                return self.root_cache[number]
            active = set() if active is None else active
            if number in active:
                return {f"register loop at {self.instance(number).name}"}
            active.add(number)
            found = set()
            for inner in self.constant(number):
                found |= self.roots(inner, active)
            active.discard(number)
            self.root_cache[number] = found
            return found
        if kind == "open":
            driver = self.design.driver[carrier[1]]
            home = module_of(self.instance(driver[1]).name) if driver and driver[0] == "pin" else ""
            return {f"open outputs in {home or '(top)'}"}
        if kind == "no_output":
            return {f"open outputs in {carrier[1] or '(top)'}"}
        if kind == "masked_at":
            return {self.describe(carrier)}
        if kind == "scan_only":
            return {"scan chain only"}
        return {"untraced"}


# ---------------------------------------------------------------------------
# Keep list

def read_keep_list(path):
    rows = []
    if not path:
        return rows
    if not os.path.exists(path):
        raise InputError(f"keep list {path} not found")
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            parts = text.split(None, 1)
            if len(parts) < 2:
                raise InputError(f"{path}:{number}: keep row without a reason")
            # Only * and ? are wildcards, because instance names contain brackets
            pattern = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                              for char in parts[0])
            rows.append({"line": number, "glob": parts[0], "reason": parts[1].strip(),
                         "pattern": re.compile(pattern + r"\Z"), "hits": 0})
    return rows


# ---------------------------------------------------------------------------
# Report

def unit_sort_key(unit):
    match = re.match(r"(.*)\[(\d+)\]$", unit)
    if match:
        return (1, match.group(1), int(match.group(2)))
    return (0 if unit == "(top)" else 1, unit, -1)


def write_outputs(arguments, design, dead, kept, test, causes, roots, stats):
    lines = []
    add = lines.append
    add(f"Dead logic report for {design.netlist.module}")
    add(f"Netlist: {arguments.netlist}")
    add(f"Liberty: {stats['liberty_files']} files, corner {arguments.corner}")
    add(f"Keep list: {arguments.keep or 'none'}")
    add("")
    add("Functional mode with scan_en and scan_mode held at 0. Scan pins SI and SE observe nothing.")
    if arguments.cone_depth:
        add(f"Constants: gate by gate, then cones of depth {arguments.cone_depth} with up to "
            f"{arguments.cone_leaves} free inputs.")
    else:
        add("Constants: gate by gate through the Liberty functions, reconvergent constants not searched.")
    if design.guessed:
        add(f"Macros without Liberty, pins taken from the netlist: {', '.join(sorted(design.guessed))}")
    add(f"Cells judged: {stats['judged']}  (physical cells skipped: {design.netlist.physical})")
    add(f"Test structure, not judged: {len(test)} cells, {stats['test_area']:.4f} um2")
    kept_area = sum(design.instances[number].cell.area for number in kept)
    add(f"Kept by the keep list, not counted: {len(kept)} cells, {kept_area:.4f} um2")
    add(f"Flops whose only loads are scan pins (judged as registers): {stats['scan_only_flops']}")
    add(f"Nets without a driver: {stats['floating']}")
    add("")

    # Summarize per unit
    units = {unit_of(instance.name): [0, 0.0, 0, 0.0] for instance in design.instances}
    for number, reason in dead.items():
        instance = design.instances[number]
        row = units.setdefault(unit_of(instance.name), [0, 0.0, 0, 0.0])
        slot = 0 if reason.startswith("constant") else 2
        row[slot] += 1
        row[slot + 1] += instance.cell.area
    header = f"{'unit':<20} {'constant':>9} {'area um2':>10} {'unobserved':>11} {'area um2':>10}"
    add(header)
    add("-" * len(header))
    total = [0, 0.0, 0, 0.0]
    for unit in sorted(units, key=unit_sort_key):
        row = units[unit]
        total = [a + b for a, b in zip(total, row)]
        add(f"{unit:<20} {row[0]:>9} {row[1]:>10.4f} {row[2]:>11} {row[3]:>10.4f}")
    add("-" * len(header))
    add(f"{'total':<20} {total[0]:>9} {total[1]:>10.4f} {total[2]:>11} {total[3]:>10.4f}")
    add("")

    # Group by root source, each cell once
    add("Sources (where the constant is made, registers and module ports followed back; each cell counted once)")
    header = f"  {'unit':<18} {'constant':>9} {'area um2':>10} {'unobserved':>11} {'area um2':>10}  source"
    add(header)
    sources = {}
    for number, reason in dead.items():
        instance = design.instances[number]
        row = sources.setdefault((unit_of(instance.name), roots[number]), [0, 0.0, 0, 0.0])
        slot = 0 if reason.startswith("constant") else 2
        row[slot] += 1
        row[slot + 1] += instance.cell.area
    for key in sorted(sources, key=lambda item: (unit_sort_key(item[0]), item[1])):
        row = sources[key]
        add(f"  {key[0]:<18} {row[0]:>9} {row[1]:>10.4f} {row[2]:>11} {row[3]:>10.4f}  {key[1]}")
    add("")

    # Group by carrier
    add("Carriers (nearest module port, register or tie behind the constant, or where the unobserved cone ends)")
    add("A cell whose cone reaches several carriers is counted under each of them.")
    grouped = {}
    for number, reason in dead.items():
        instance = design.instances[number]
        kind = "constant" if reason.startswith("constant") else "unobserved"
        for carrier in causes[number]:
            key = (unit_of(instance.name), module_of(instance.name) or "(top)", kind, carrier)
            entry = grouped.setdefault(key, [0, 0.0])
            entry[0] += 1
            entry[1] += instance.cell.area
    for key in sorted(grouped, key=lambda item: (unit_sort_key(item[0]), item[1], item[2], item[3])):
        count, area = grouped[key]
        add(f"  {key[0]:<14} {key[1]:<40} {key[2]:<10} {count:>5} {area:>9.4f}  {key[3]}")
    add("")

    add("Dead cells")
    for number in sorted(dead, key=lambda item: (unit_sort_key(unit_of(design.instances[item].name)),
                                                design.instances[item].name)):
        instance = design.instances[number]
        add(f"  {instance.name}  {instance.cell.name}  {dead[number]}  {instance.cell.area:.4f}"
            f"  <- {'; '.join(causes[number])}")
    add("")
    add("Test structure cells, not judged")
    for number in sorted(test, key=lambda item: design.instances[item].name):
        instance = design.instances[number]
        add(f"  {instance.name}  {instance.cell.name}  {instance.cell.area:.4f}")
    add("")
    add("Kept cells")
    if not kept:
        add("  none")
    for number, (reason, row) in sorted(kept.items(), key=lambda item: design.instances[item[0]].name):
        instance = design.instances[number]
        add(f"  {instance.name}  {instance.cell.name}  {reason}  {instance.cell.area:.4f}"
            f"  kept by '{row['glob']}': {row['reason']}")
    add("")

    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")
        progress(f"report written to {arguments.report}")
    if arguments.tsv:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.tsv)), exist_ok=True)
        with open(arguments.tsv, "w", encoding="utf-8") as handle:
            handle.write("instance\tcell\tunit\tclass\tarea_um2\n")
            for number in sorted(dead, key=lambda item: design.instances[item].name):
                instance = design.instances[number]
                handle.write(f"{instance.name}\t{instance.cell.name}\t{unit_of(instance.name)}\t"
                             f"{dead[number]}\t{instance.cell.area:.4f}\n")
        progress(f"table written to {arguments.tsv}")
    return lines, total


# ---------------------------------------------------------------------------
# Main

def run(arguments):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    liberty_directory = arguments.liberty_dir or os.path.join(flow_home, "platforms", "asap7", "lib")
    if not os.path.isfile(arguments.netlist):
        raise InputError(f"netlist {arguments.netlist} not found")
    if not os.path.isdir(liberty_directory):
        raise InputError(f"Liberty folder {liberty_directory} not found")
    keep_rows = read_keep_list(arguments.keep)

    # Read the netlist
    progress(f"reading {arguments.netlist}")
    netlist = read_netlist(arguments.netlist)
    progress(f"module {netlist.module}: {len(netlist.instances)} cells, {netlist.physical} physical cells, "
             f"{len(netlist.ports)} ports")

    # Read the Liberty files
    files = liberty_files(liberty_directory, arguments.corner)
    if not files:
        raise InputError(f"no Liberty files for corner {arguments.corner} under {liberty_directory}")
    cells = {}
    bus_types = {}
    for path in files:
        read_liberty(path, cells, bus_types)
    progress(f"read {len(files)} Liberty files with {len(cells)} cells")

    design = Design(netlist, cells, bus_types)
    floating = sum(1 for identity, driver in enumerate(design.driver)
                   if driver is None and design.loads[identity])
    kinds = {}
    for instance in design.instances:
        kinds[instance.cell.kind] = kinds.get(instance.cell.kind, 0) + 1
    progress("cells by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    if floating:
        progress(f"warning: {floating} loaded nets have no driver and are taken as free values")

    values, gate_count, cone_count = settle_constants(design, arguments.cone_depth, arguments.cone_leaves)
    constant_nets = sum(1 for value in values if value is not None)
    if arguments.cone_depth:
        progress(f"constants settled: {constant_nets} nets ({gate_count} gate by gate, {cone_count} more found in "
                 f"cones of depth {arguments.cone_depth} with up to {arguments.cone_leaves} free inputs)")
    else:
        progress(f"constants settled: {constant_nets} nets, gate by gate")

    observed_pins, observed_nets = propagate_observation(design, values)
    progress(f"observation settled: {sum(observed_nets)} observed nets")

    test = find_test_structure(design, observed_nets)

    # Count cells that only the held scan_en and scan_mode make constant as test structure
    # Such cells (the scan clock mux selects, the scan_mode port buffer) switch in shift mode, so they are not dead.
    free_values, _, _ = settle_constants(design, arguments.cone_depth, arguments.cone_leaves, hold_modes=False)
    mode_held = 0
    for number, instance in enumerate(design.instances):
        nets = output_nets(instance)
        if number in test or not nets or instance.cell.kind == "tie":
            continue
        if all(values[net] is not None for net in nets) and any(free_values[net] is None for net in nets):
            test.add(number)
            mode_held += 1
    progress(f"test structure held constant only by scan_en and scan_mode: {mode_held} cells")
    test_area = sum(design.instances[number].cell.area for number in test)
    progress(f"test structure: {len(test)} cells")

    dead = classify(design, values, observed_nets, test)
    kept = {}
    for number in list(dead):
        name = design.instances[number].name
        for row in keep_rows:
            if row["pattern"].match(name):
                row["hits"] += 1
                kept[number] = (dead.pop(number), row)
                break
    stale = [row for row in keep_rows if row["hits"] == 0]

    tracer = Causes(design, values, observed_pins, observed_nets, arguments.cone_depth)
    causes = {}
    roots = {}
    for number, reason in dead.items():
        carriers = tracer.constant(number) if reason.startswith("constant") else tracer.unobserved(number)
        causes[number] = sorted(tracer.describe(carrier) for carrier in carriers)
        found = set()
        for carrier in carriers:
            found |= tracer.roots(carrier)
        roots[number] = " + ".join(sorted(found))
    progress(f"classified: {len(dead)} dead, {len(kept)} kept")

    scan_only_flops = 0
    for number, instance in enumerate(design.instances):
        if instance.cell.kind != "flop":
            continue
        loads = [load for identity in output_nets(instance) for load in design.loads[identity]]
        if loads and all(is_scan_pin(design.instances[load], pin) or load in test for load, pin in loads):
            scan_only_flops += 1

    stats = {"liberty_files": len(files), "judged": len(design.instances) - len(test), "test_area": test_area,
             "scan_only_flops": scan_only_flops, "floating": floating}
    lines, total = write_outputs(arguments, design, dead, kept, test, causes, roots, stats)

    # Print the unit table and causes, not the cell list
    for line in lines[: lines.index("Dead cells")]:
        print(line)
    if stale:
        for row in stale:
            print(f"keep row {row['line']} '{row['glob']}' matches no dead cell")
        print(f"DEAD LOGIC ERROR: {len(stale)} keep rows match nothing")
        return 2
    count = total[0] + total[2]
    area = total[1] + total[3]
    if count == 0:
        print("DEAD LOGIC PASS: 0 cells")
        return 0
    print(f"DEAD LOGIC FAIL: {count} cells, {area:.4f} um2")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Count constant and unobserved cells in a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--keep", help="keep list, one '<instance glob> <reason>' per line")
    parser.add_argument("--report", help="write the full report to this file")
    parser.add_argument("--tsv", help="write one row per dead cell to this file")
    parser.add_argument("--liberty-dir", help="folder searched for .lib and .lib.gz files")
    parser.add_argument("--corner", default="SS", help="corner tag in the Liberty file names")
    parser.add_argument("--cone-depth", type=int, default=0,
                        help="also search this many gate levels for reconvergent constants (0, the default, "
                             "propagates gate by gate only)")
    parser.add_argument("--cone-leaves", type=int, default=10, help="free inputs allowed in one searched cone")
    arguments = parser.parse_args()
    try:
        status = run(arguments)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"error: {error}", flush=True)
        print("DEAD LOGIC ERROR: input could not be read", flush=True)
        status = 2
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("DEAD LOGIC ERROR: the check stopped", flush=True)
        status = 2
    sys.exit(status)


if __name__ == "__main__":
    main()
