#!/usr/bin/env python3
# Power and cell area by unit and class

import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import sys
import time
from collections import Counter, defaultdict

CLASSES = [
    "clock tree",
    "clock gates",
    "flops",
    "repair buffers",
    "port buffers",
    "hold buffers",
    "tie cells",
    "combinational logic",
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(SDFH|DFF|ASYNC)")
GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
MACRO = re.compile(r"^fake(ram|regfile)")
CLOCK_PORTS = ["clk_dsp", "pclk", "scan_clk"]
CLOCK_MUX_UNIT = re.compile(r"^u_clock_mux_")
CLOCK_NAME = re.compile(r"^(clock_pad|clkload)")
HOLD_NAME = re.compile(r"^(hold)\d+$")
PORT_NAME = re.compile(r"^(input|output|scan_port_buffer)(\d+|_\w+)$")
REPAIR_NAME = re.compile(r"^(place|rebuffer|split|wire|max_cap|max_length|load_slew|clone)\d+$")

UNIT_ORDER = ["u_nco", "u_ted", "u_loop", "u_apb", "u_phase", "u_window_i", "u_window_q", "u_output",
              "u_sleep", "u_gate_*", "u_clock_mux_*", "u_reset_*", "lanes", "top"]
GROUPED_UNITS = [(re.compile(r"^u_gate_"), "u_gate_*"), (re.compile(r"^u_clock_mux_"), "u_clock_mux_*"),
                 (re.compile(r"^u_reset_"), "u_reset_*"), (re.compile(r"^g_lane\[\d+\]$"), "lanes")]

START = time.time()


def fail(message):
    print(f"POWER SPLIT FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"[{time.time() - START:6.1f} s] {message}", flush=True)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        fail(f"{what} {path} does not exist")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


# Sign-off figures

def read_report(path):
    with open(path) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            fail(f"{path} is not JSON ({error})")
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "cell_area_um2"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path} has no figure {key}")
    return report


# Per-instance power

def read_instances(path):
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path} header is {header}, expected {columns}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number} has {len(fields)} columns")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path} line {number} has a figure that is not a number")
            if fields[0] in instances:
                fail(f"{path} line {number} repeats instance {fields[0]}")
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                fail(f"{path} line {number}: internal, switching and leakage do not add up to total_w")
            instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        fail(f"{path} lists no instance")
    return instances


# Liberty areas and pins

LIB_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
LIB_PIN = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
LIB_ATTRIBUTE = re.compile(r'^\s*(area|direction|clock|capacitance|function)\s*:\s*"?([^";]*?)"?\s*;?\s*$')
LIB_SEQUENTIAL = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(")
LIB_CAP_UNIT = re.compile(r"capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*(\w+)\s*\)")
CAP_TO_PF = {"ff": 1e-3, "pf": 1.0}


def liberty_files(folder):
    names = glob.glob(os.path.join(folder, "*.lib")) + glob.glob(os.path.join(folder, "*.lib.gz"))
    # Areas do not change with the corner, so the typical files are read first, then the macro files that carry
    # no corner in their name, and the other corners only for cells still missing.
    def order(name):
        base = os.path.basename(name)
        corner = re.search(r"_(TT|FF|SS)_", base)
        return (0 if corner and corner.group(1) == "TT" else 2 if corner else 1, base)
    return sorted(names, key=order)


def read_liberty_file(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    cap_scale = 1e-3
    depth = 0
    in_comment = False
    cell = pin = None
    cell_depth = pin_depth = -1
    with opener(path, "rt", errors="replace") as stream:
        for line in stream:
            if in_comment:
                end = line.find("*/")
                if end < 0:
                    continue
                line = line[end + 2:]
                in_comment = False
            if "/*" in line:
                line = re.sub(r"/\*.*?\*/", "", line)
                start = line.find("/*")
                if start >= 0:
                    line = line[:start]
                    in_comment = True
            stripped = line.lstrip()
            if stripped.startswith('"'):
                continue

            match = LIB_CELL.match(line)
            if match:
                name = match.group(1)
                cell = name if name in wanted and name not in cells else None
                if cell:
                    cells[cell] = {"area": None, "pins": {}, "sequential": False, "library": path}
                cell_depth = depth
                pin = None
            elif cell:
                match = LIB_PIN.match(line)
                if match and depth == cell_depth + 1:
                    pin = re.sub(r"\[.*$", "", match.group(1))
                    cells[cell]["pins"].setdefault(pin, {"direction": None, "clock": False,
                                                         "capacitance": 0.0, "function": None})
                    pin_depth = depth
                elif LIB_SEQUENTIAL.match(line) and depth == cell_depth + 1:
                    cells[cell]["sequential"] = True
                else:
                    match = LIB_ATTRIBUTE.match(line)
                    if match:
                        key, value = match.groups()
                        if key == "area" and depth == cell_depth + 1:
                            cells[cell]["area"] = float(value)
                        elif pin and depth == pin_depth + 1:
                            record = cells[cell]["pins"][pin]
                            if key == "direction":
                                record["direction"] = value
                            elif key == "clock":
                                record["clock"] = value == "true"
                            elif key == "capacitance":
                                record["capacitance"] = float(value) * cap_scale
                            elif key == "function":
                                record["function"] = value.replace(" ", "")
            elif depth <= 1:
                match = LIB_CAP_UNIT.search(line)
                if match:
                    unit = match.group(2).lower()
                    if unit not in CAP_TO_PF:
                        fail(f"{path} has capacitive_load_unit {unit}, which is not read")
                    cap_scale = float(match.group(1)) * CAP_TO_PF[unit]

            depth += line.count("{") - line.count("}")
            if pin and depth <= pin_depth:
                pin = None
            if cell and depth <= cell_depth:
                cell = None


def read_liberty(folder, wanted):
    if not os.path.isdir(folder):
        fail(f"Liberty folder {folder} does not exist")
    files = liberty_files(folder)
    if not files:
        fail(f"no .lib or .lib.gz file in {folder}")
    cells = {}
    read = 0
    for path in files:
        if wanted <= cells.keys():
            break
        read_liberty_file(path, wanted, cells)
        read += 1
    missing = sorted(wanted - cells.keys())
    if missing:
        fail(f"cell {missing[0]} has no Liberty model in {folder} ({len(missing)} cells missing)")
    for name, cell in cells.items():
        if cell["area"] is None:
            fail(f"cell {name} has no area in {cell['library']}")
        for pin, record in cell["pins"].items():
            if record["direction"] not in ("input", "output", "inout", "internal"):
                fail(f"pin {pin} of cell {name} has no direction in {cell['library']}")
    progress(f"Liberty: {len(cells)} cells from {read} of {len(files)} files")
    return cells, read


def buffer_kind(cell):
    inputs = [pin for pin, record in cell["pins"].items() if record["direction"] == "input"]
    outputs = [record for record in cell["pins"].values() if record["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = (outputs[0]["function"] or "").strip("()")
    if function == inputs[0]:
        return "buffer"
    if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
        return "inverter"
    return None


# Netlist

VERILOG_TOKEN = re.compile(r"""
    \s*(?:
      (?P<comment>//[^\n]*|/\*.*?\*/)
     |(?P<escaped>\\\S+)
     |(?P<name>[A-Za-z_][A-Za-z0-9_$]*)
     |(?P<number>\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
     |(?P<punct>[()\[\]{},.;:])
     |(?P<end>\Z)
    )""", re.S | re.X)


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = set()
        self.outputs = set()
        self.ranges = {}
        self.cells = {}
        self.pins = defaultdict(list)
        self.net_pins = defaultdict(list)


def tokens(text, path):
    position = 0
    while True:
        match = VERILOG_TOKEN.match(text, position)
        if not match or match.end() == position and match.lastgroup != "end":
            line = text.count("\n", 0, position) + 1
            fail(f"{path} line {line}: cannot read '{' '.join(text[position:position + 40].split())}'")
        kind = match.lastgroup
        if kind == "end":
            return
        position = match.end()
        if kind == "comment":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value, match.start(kind)


def statements(text, path):
    current = []
    for kind, value, start in tokens(text, path):
        if kind == "name" and value == "endmodule" and not current:
            yield [("name", value, start)]
            continue
        if value == ";" and kind == "punct":
            yield current
            current = []
        else:
            current.append((kind, value, start))
    if current:
        line = text.count("\n", 0, current[0][2]) + 1
        fail(f"{path} line {line}: statement without a closing ';'")


def bits(netlist, name, select):
    if select is not None:
        high, low = select
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if name in netlist.ranges:
        return bits(netlist, name, netlist.ranges[name])
    return [name]


def parse_expression(netlist, words, index):
    """Return the nets of one connection, most significant first, and the next index."""
    kind, value, _ = words[index]
    if value == "{" and kind == "punct":
        nets = []
        index += 1
        while True:
            part, index = parse_expression(netlist, words, index)
            nets.extend(part)
            if words[index][1] == ",":
                index += 1
            elif words[index][1] == "}":
                return nets, index + 1
            else:
                raise ValueError("bad concatenation")
    if kind == "number":
        width = re.match(r"\d+", value).group(0) if "'" in value else "32"
        return [None] * int(width), index + 1
    if kind != "name":
        raise ValueError(f"unexpected '{value}'")
    index += 1
    select = None
    if words[index][1] == "[":
        high = int(words[index + 1][1])
        if words[index + 2][1] == ":":
            low = int(words[index + 3][1])
            index += 5
        else:
            low = high
            index += 3
        if words[index - 1][1] != "]":
            raise ValueError("bad bit select")
        select = (high, low)
    return bits(netlist, value, select), index


def parse_statement(netlist, words):
    head = words[0][1]
    if head == "module":
        if netlist.module:
            raise ValueError("a second module, so the netlist is not flat")
        netlist.module = words[1][1]
        return
    if head == "endmodule":
        return
    if head in ("input", "output", "inout", "wire"):
        index = 1
        select = None
        if words[index][1] == "[":
            select = (int(words[index + 1][1]), int(words[index + 3][1]))
            if words[index + 2][1] != ":" or words[index + 4][1] != "]":
                raise ValueError("bad range")
            index += 5
        names = [value for kind, value, _ in words[index:] if kind == "name"]
        if len(names) * 2 - 1 != len(words) - index:
            raise ValueError("bad declaration")
        for name in names:
            if select:
                netlist.ranges[name] = select
            if head in ("input", "inout"):
                netlist.inputs.update(bits(netlist, name, None))
            if head in ("output", "inout"):
                netlist.outputs.update(bits(netlist, name, None))
        return
    if head == "assign":
        raise ValueError("assign statements are not read")

    # instance with named connections
    if len(words) < 4 or words[0][0] != "name" or words[1][0] != "name" or words[2][1] != "(" or words[-1][1] != ")":
        raise ValueError("not a declaration or an instance")
    cell, instance = words[0][1], words[1][1]
    if instance in netlist.cells:
        raise ValueError(f"instance {instance} appears twice")
    netlist.cells[instance] = cell
    index = 3
    end = len(words) - 1
    while index < end:
        if words[index][1] != "." or words[index + 1][0] != "name" or words[index + 2][1] != "(":
            raise ValueError("only named connections are read")
        pin = words[index + 1][1]
        index += 3
        nets = []
        if words[index][1] != ")":
            nets, index = parse_expression(netlist, words, index)
        if words[index][1] != ")":
            raise ValueError(f"bad connection of pin {pin}")
        index += 1
        for net in nets:
            if net is not None:
                netlist.pins[instance].append((pin, net))
                netlist.net_pins[net].append((instance, pin))
        if index < end:
            if words[index][1] != ",":
                raise ValueError(f"missing ',' after pin {pin}")
            index += 1


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    netlist = Netlist()
    count = 0
    for words in statements(text, path):
        if not words:
            continue
        try:
            parse_statement(netlist, words)
        except (ValueError, IndexError) as error:
            line = text.count("\n", 0, words[0][2]) + 1
            fail(f"{path} statement from line {line}: cannot read it ({error})")
        count += 1
        if count % 100000 == 0:
            progress(f"netlist: {count} statements")
    if not netlist.module:
        fail(f"{path} has no module")
    progress(f"netlist: module {netlist.module}, {len(netlist.cells)} instances, {len(netlist.net_pins)} nets")
    return netlist


# Parasitics

def unescape_spef(name, divider):
    plain = []
    index = 0
    while index < len(name):
        char = name[index]
        if char == "\\" and index + 1 < len(name):
            plain.append(name[index + 1])
            index += 2
            continue
        plain.append("/" if char == divider else char)
        index += 1
    return "".join(plain)


def read_spef(path):
    names = {}
    caps = {}
    divider = "/"
    scale = None
    in_map = False
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}: cannot read '{line.strip()}'")
                key = fields[1]
                name = names.get(key, key) if key.startswith("*") else unescape_spef(key, divider)
                if name.startswith("*"):
                    fail(f"{path}: net {key} is not in the name map")
                if scale is None:
                    fail(f"{path}: *D_NET before *C_UNIT")
                caps[name] = float(fields[2]) * scale
                continue
            if not line.startswith("*"):
                continue
            if in_map:
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = unescape_spef(fields[1].strip(), divider)
                    continue
                in_map = False
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*C_UNIT"):
                fields = line.split()
                units = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}
                if len(fields) != 3 or fields[2].upper() not in units:
                    fail(f"{path}: cannot read '{line.strip()}'")
                scale = float(fields[1]) * units[fields[2].upper()]
    if scale is None:
        fail(f"{path} has no *C_UNIT")
    if not caps:
        fail(f"{path} has no *D_NET")
    progress(f"SPEF: {len(caps)} nets")
    return caps


# Classes

def unit_of(instance):
    if "/" not in instance:
        return "top"
    first = instance.split("/", 1)[0].split(".", 1)[0]
    for pattern, group in GROUPED_UNITS:
        if pattern.match(first):
            return group
    return first


def trace_clock(netlist, liberty, kinds):
    """Buffers, inverters, muxes and gates that lie between a clock port and a clock pin."""
    def passes(instance, pin):
        cell = liberty[netlist.cells[instance]]
        if GATE.match(netlist.cells[instance]):
            return cell["pins"][pin]["clock"]
        return kinds.get(instance) is not None or CLOCK_MUX_UNIT.match(unit_of(instance)) is not None

    def outputs(instance):
        pins = liberty[netlist.cells[instance]]["pins"]
        return [net for pin, net in netlist.pins[instance] if pins[pin]["direction"] == "output"]

    missing = [port for port in CLOCK_PORTS if port not in netlist.inputs]
    if missing:
        fail(f"clock port {missing[0]} is not an input of {netlist.module}")

    # walk forward from the clock ports
    reached_nets = set(CLOCK_PORTS)
    driven_from = defaultdict(set)
    clock_pins = set()
    queue = list(CLOCK_PORTS)
    while queue:
        net = queue.pop()
        for instance, pin in netlist.net_pins[net]:
            cell = netlist.cells[instance]
            if cell not in liberty:
                continue
            record = liberty[cell]["pins"][pin]
            if record["direction"] != "input":
                continue
            if record["clock"]:
                clock_pins.add((instance, pin))
            if passes(instance, pin):
                driven_from[instance].add(net)
                for out in outputs(instance):
                    if out not in reached_nets:
                        reached_nets.add(out)
                        queue.append(out)

    # walk back from the clock pins
    on_path = set()
    queue = [net for instance, pin in clock_pins for pin_name, net in netlist.pins[instance] if pin_name == pin]
    seen = set(queue)
    drivers = {}
    for instance in driven_from:
        for out in outputs(instance):
            drivers.setdefault(out, []).append(instance)
    while queue:
        net = queue.pop()
        for instance in drivers.get(net, []):
            if instance in on_path:
                continue
            on_path.add(instance)
            for source in driven_from[instance]:
                if source not in seen:
                    seen.add(source)
                    queue.append(source)
    return on_path, clock_pins


def classify(netlist, liberty, instances):
    kinds = {}
    for instance, cell in netlist.cells.items():
        if cell in liberty:
            kind = buffer_kind(liberty[cell])
            if kind:
                kinds[instance] = kind
    on_path, clock_pins = trace_clock(netlist, liberty, kinds)

    all_clock_pins = set()
    for instance, cell in netlist.cells.items():
        if cell in liberty:
            for pin, net in netlist.pins[instance]:
                if liberty[cell]["pins"][pin]["clock"]:
                    all_clock_pins.add((instance, pin))
    unreached = sorted(all_clock_pins - clock_pins)
    if unreached:
        instance, pin = unreached[0]
        fail(f"{len(unreached)} clock pins are not reached from {', '.join(CLOCK_PORTS)}, "
             f"{instance}/{pin} among them, so the clock tree is not known")

    classes = {}
    reasons = {}
    notes = defaultdict(list)
    for instance, (cell, *_) in instances.items():
        if PHYSICAL.match(cell) or instance not in netlist.cells or cell not in liberty:
            continue
        leaf = instance.rsplit("/", 1)[-1]
        record = liberty[cell]
        kind = kinds.get(instance)
        if MACRO.match(cell):
            continue
        if GATE.match(cell):
            name, reason = "clock gates", "ICG cell"
        elif FLOP.match(cell):
            name, reason = "flops", "flop cell"
        elif TIE.match(cell):
            name, reason = "tie cells", "tie cell"
        elif CLOCK_MUX_UNIT.match(unit_of(instance)):
            name, reason = "clock tree", "clock mux cell"
        elif kind and instance in on_path:
            name, reason = "clock tree", f"{kind} between a clock port and a clock pin"
            if HOLD_NAME.match(leaf) or PORT_NAME.match(leaf) or REPAIR_NAME.match(leaf):
                notes["clock"].append(instance)
        elif CLOCK_NAME.match(leaf):
            name, reason = "clock tree", f"{kind or 'cell'} named {CLOCK_NAME.match(leaf).group(1)}"
        elif kind and HOLD_NAME.match(leaf):
            name, reason = "hold buffers", f"{kind} named hold"
        elif kind and PORT_NAME.match(leaf):
            name, reason = "port buffers", f"{kind} named {PORT_NAME.match(leaf).group(1)}"
        elif kind and REPAIR_NAME.match(leaf):
            name, reason = "repair buffers", f"{kind} named {REPAIR_NAME.match(leaf).group(1)}"
        else:
            name, reason = "combinational logic", "other logic"
            if record["sequential"]:
                fail(f"{instance} ({cell}) is sequential in Liberty but matches no flop or gate pattern")
            if HOLD_NAME.match(leaf) or PORT_NAME.match(leaf) or REPAIR_NAME.match(leaf):
                notes["logic"].append(instance)
        classes[instance] = name
        reasons[instance] = reason
    return classes, reasons, notes, len(all_clock_pins)


# Repair buffer trees

def repair_roots(netlist, liberty, classes):
    def input_net(instance):
        pins = liberty[netlist.cells[instance]]["pins"]
        nets = [net for pin, net in netlist.pins[instance] if pins[pin]["direction"] == "input"]
        return nets[0] if nets else None

    driver_of = {}
    for instance, cell in netlist.cells.items():
        if cell in liberty:
            pins = liberty[cell]["pins"]
            for pin, net in netlist.pins[instance]:
                if pins[pin]["direction"] == "output":
                    driver_of[net] = instance
    roots = Counter()
    for instance, name in classes.items():
        if name != "repair buffers":
            continue
        net = input_net(instance)
        steps = 0
        while net in driver_of and classes.get(driver_of[net]) == "repair buffers":
            net = input_net(driver_of[net])
            steps += 1
            if steps > len(classes):
                fail(f"repair buffers around {instance} form a loop")
        if net is None:
            root = ("(unconnected)", "", "")
        elif net in driver_of:
            root = (driver_of[net], netlist.cells[driver_of[net]], net)
        elif net in netlist.inputs:
            root = (f"port {net}", "", net)
        else:
            root = ("(undriven)", "", net)
        roots[root] += 1
    return roots, driver_of


# Sums

def add_up(classes, instances, liberty):
    sums = {key: defaultdict(float) for key in ("internal", "switching", "dynamic", "leakage", "area")}
    sums["cells"] = Counter()
    for instance, name in classes.items():
        cell, internal, switching, leakage = instances[instance]
        unit = unit_of(instance)
        for key in ((unit, name), (unit, "all"), ("all", name), ("all", "all")):
            sums["internal"][key] += internal
            sums["switching"][key] += switching
            sums["dynamic"][key] += internal + switching
            sums["leakage"][key] += leakage
            sums["area"][key] += liberty[cell]["area"]
            sums["cells"][key] += 1
    return sums


def switched_capacitance(netlist, liberty, classes, macros, driver_of, caps):
    ports = netlist.inputs | netlist.outputs
    stray = [net for net in caps if net not in netlist.net_pins and net not in ports]
    if stray:
        fail(f"{len(stray)} SPEF nets are not in the netlist, {stray[0]} among them")
    macro_set = set(macros)
    wire = defaultdict(float)
    pins = defaultdict(float)
    nets = Counter()
    for net in set(netlist.net_pins) | ports:
        driver = driver_of.get(net)
        if driver in classes:
            owner = classes[driver]
        elif driver in macro_set:
            owner = "SRAM macros"
        elif net in netlist.inputs:
            owner = "input ports"
        else:
            owner = "undriven"
        nets[owner] += 1
        wire[owner] += caps.get(net, 0.0)
        for instance, pin in netlist.net_pins.get(net, []):
            cell = liberty.get(netlist.cells[instance])
            if cell and cell["pins"][pin]["direction"] == "input":
                pins[owner] += cell["pins"][pin]["capacitance"]
    missing = [net for net in netlist.net_pins if net not in caps]
    single = sum(1 for net in missing if len(netlist.net_pins[net]) == 1)
    return wire, pins, nets, len(missing), single


# Tables

def mw(watts):
    return f"{watts * 1e3:.3f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for value in row[1:]:
            lines.append(f"     - {value}" if value != "" else "     -")
    lines.append("")
    return lines


def heading(text):
    return [text, "-" * len(text), ""]


def ordered_units(units):
    known = [unit for unit in UNIT_ORDER if unit in units]
    return known + sorted(units - set(UNIT_ORDER))


def unit_labels(classes):
    members = defaultdict(set)
    for instance in classes:
        unit = unit_of(instance)
        if unit == "lanes":
            members[unit].add(instance.split(".", 1)[0])
        elif unit.endswith("*"):
            members[unit].add(instance.split("/", 1)[0])
    labels = {unit: f"{unit} ({len(names)})" for unit, names in members.items()}
    return labels, len(members.get("lanes", ()))


def unit_table(run, value, last_columns, digits):
    rows = []
    for unit in ordered_units(set(unit_of(instance) for instance in run.classes)):
        rows.append([run.labels.get(unit, unit)] + [value(unit, column) for column in CLASSES + last_columns])
        if unit == "lanes" and run.lanes:
            rows.append(["lane, mean"] + [f"{float(figure) / run.lanes:.{digits}f}" for figure in rows[-1][1:]])
    rows.append(["standard cells"] + [value("all", column) for column in CLASSES + last_columns])
    return rows


SHORT = ["Clock tree", "Clock gates", "Flops", "Repair", "Port buffers", "Hold", "Tie", "Logic"]


def write_intro(run):
    title = f"{run.netlist.module} power and cell area by unit and class"
    lines = [title, "=" * len(title), ""]
    lines += [
        f"This file is generated by scripts/power_split.py from the per-instance power table of the sign-off "
        f"run {run.report.get('name')} (verdict {run.report.get('verdict')}), its netlist and the ASAP7 Liberty "
        "areas. The power figures are those of the sign-off power check.",
        "",
    ]
    items = run.report.get("checks", {}).get("power", {}).get("items", [])
    total = next((item.get("text") for item in items if item.get("name") == "total"), None)
    if total:
        lines += [f"The sign-off power check gives {total}.", ""]
    rows = [[what, os.path.basename(path), digest(path)] for what, path in run.inputs]
    rows.append(["Liberty", f"{run.liberty_read} files of {os.path.basename(os.path.normpath(run.lib_dir))}", ""])
    lines += list_table("Inputs", ["Input", "File", "sha256, first 16 digits"], rows)
    lines += ["The DEF was not read.", ""]
    return lines


def write_checks(run):
    figures = run.report["figures"]
    area = run.sums["area"]["all", "all"]
    lines = heading("Checks")
    lines += list_table("Sums against the sign-off figures", ["Check", "Sum", "Sign-off", "Limit", "Result"], [
        ["standard-cell power, mW", f"{run.standard_mw:.3f}",
         f"{run.expected_mw:.3f} (power_mw - macro_power_mw)", "0.01", "PASS"],
        ["standard-cell area, um2", f"{area:.1f}", f"{figures['cell_area_um2']:.1f} (cell_area_um2)", "0.5", "PASS"],
    ])
    physical = ", ".join(f"{count} {name}" for name, count in sorted(run.physical.items()))
    lines += [
        f"The area sum takes the Liberty area of the {len(run.classes)} standard cells, without the SRAM "
        f"macros and the physical cells ({physical}). Because that sum meets cell_area_um2 to "
        f"{abs(area - figures['cell_area_um2']):.3f} um2, the sign-off area does not count the tap cells. The kit "
        f"has no Liberty model for them.",
        "",
        f"Every instance of the power table is in the netlist with the same cell, and every netlist instance is "
        f"in the table. All {run.clock_pins} clock pins (flops, ICGs and macros) are reached from "
        f"{', '.join(CLOCK_PORTS)}.",
        "",
    ]
    return lines


def write_power(run):
    sums = run.sums
    standard = sums["dynamic"]["all", "all"] + sums["leakage"]["all", "all"]
    figures = run.report["figures"]
    lines = heading("Power by class")
    rows = []
    for name in CLASSES:
        key = ("all", name)
        rows.append([name, str(sums["cells"][key]), mw(sums["dynamic"][key]),
                     f"{100 * sums['dynamic'][key] / standard:.1f}", mw(sums["internal"][key]),
                     mw(sums["switching"][key]), mw(sums["leakage"][key])])
    key = ("all", "all")
    rows.append(["leakage, all classes", "", mw(sums["leakage"][key]),
                 f"{100 * sums['leakage'][key] / standard:.1f}", "", "", ""])
    rows.append(["standard cells", str(sums["cells"][key]), mw(standard), "100.0", mw(sums["internal"][key]),
                 mw(sums["switching"][key]), mw(sums["leakage"][key])])
    lines += list_table("Standard-cell power, mW (dynamic in the class rows of the Power column)",
                        ["Class", "Cells", "Power", "Share, %", "Internal", "Switching", "Leakage"], rows)
    lines += [
        "The class rows and the leakage row of the Power column add up to the standard-cell total. Switching "
        "power is booked on the driving instance, so a class carries the power of the nets it drives.",
        "",
    ]

    macro_count = len(run.macros)
    per_macro = (figures["macro_power_mw"] - run.macro_w * 1e3) / macro_count if macro_count else 0.0
    lines += list_table("SRAM macros and the block, mW", ["Item", "Power"], [
        [f"SRAM macros ({macro_count}), Liberty power in the power table", mw(run.macro_w)],
        ["SRAM macros, sign-off macro_power_mw", f"{figures['macro_power_mw']:.3f}"],
        ["difference per SRAM", f"{per_macro:.3f}"],
        ["block, sign-off power_mw", f"{figures['power_mw']:.3f}"],
    ])
    lines += [
        "The sign-off macro_power_mw adds to the Liberty power of each SRAM the power that the specification "
        "states for one read per cycle (section Power grid). The macros are not part of the standard-cell "
        "figures in this file.",
        "",
    ]

    # compare with the timer's own power groups
    groups = [("clock_power_mw", ["clock tree", "clock gates"]), ("sequential_power_mw", ["flops"]),
              ("combinational_power_mw", [name for name in CLASSES if name not in ("clock tree", "clock gates",
                                                                                   "flops")])]
    rows = []
    for figure, names in groups:
        if isinstance(figures.get(figure), (int, float)):
            ours = sum(sums["dynamic"]["all", name] + sums["leakage"]["all", name] for name in names) * 1e3
            difference = round(ours - figures[figure], 3) + 0.0
            rows.append([figure, ", ".join(names), f"{ours:.3f}", f"{figures[figure]:.3f}", f"{difference:.3f}"])
    if rows:
        lines += list_table("Classes against the power groups of the sign-off report, mW, leakage included",
                            ["Sign-off group", "Classes", "Classes' sum", "Sign-off", "Difference"], rows)
        lines += ["This comparison is shown for information and is not judged. The timer sorts instances "
                  "into its groups by its own rules.", ""]

    def value(unit, column):
        if column == "leakage":
            return mw(sums["leakage"][unit, "all"])
        if column == "total":
            return mw(sums["dynamic"][unit, "all"] + sums["leakage"][unit, "all"])
        return mw(sums["dynamic"][unit, column])

    lines += heading("Power by unit")
    lines += list_table("Dynamic power by unit and class, leakage and total, mW",
                        ["Unit"] + SHORT + ["Leakage", "Total"],
                        unit_table(run, value, ["leakage", "total"], 3))
    lines += [
        "A unit is the first level of the instance name. The lanes g_lane[0] to g_lane[9], each with its u_lane "
        "and u_gate_lane, are summed in one row, and the mean row divides that row by the number of lanes. The "
        "unit top holds the cells that the flow added at the top level, such as clock, repair, hold and port "
        "buffers.",
        "",
    ]
    return lines


def write_area(run):
    sums = run.sums
    figures = run.report["figures"]

    def value(unit, column):
        if column == "cells":
            return str(sums["cells"][unit, "all"])
        if column == "total":
            return f"{sums['area'][unit, 'all']:.1f}"
        return f"{sums['area'][unit, column]:.1f}"

    lines = heading("Cell area by unit")
    lines += list_table("Liberty cell area by unit and class, um2",
                        ["Unit"] + SHORT + ["Cells", "Total"], unit_table(run, value, ["cells", "total"], 1))
    macro_figure = figures.get("macro_area_um2")
    lines += [
        f"The {len(run.macros)} SRAM macros have {run.macro_area:.1f} um2 of Liberty area, which is not in "
        f"the table" + (f" (the sign-off macro_area_um2 is {macro_figure:.1f} um2)." if macro_figure else "."),
        "",
    ]

    lines += heading("Instances by class")
    rows = [[name, str(sums["cells"]["all", name]), f"{sums['area']['all', name]:.1f}"] for name in CLASSES]
    rows.append(["standard cells", str(len(run.classes)), f"{sums['area']['all', 'all']:.1f}"])
    rows.append(["SRAM macros", str(len(run.macros)), f"{run.macro_area:.1f}"])
    for name, count in sorted(run.physical.items()):
        rows.append([f"{name} (physical)", str(count), "no Liberty area"])
    lines += list_table("Instances by class", ["Class", "Instances", "Area, um2"], rows)
    if run.notes.get("logic"):
        named = ", ".join(f"{name} ({run.netlist.cells[name]})" for name in sorted(run.notes["logic"]))
        lines += [f"Cells with a resizer name that are not buffers or inverters count as combinational logic: "
                  f"{named}.", ""]
    if run.notes.get("clock"):
        lines += [f"{len(run.notes['clock'])} buffers with a resizer name lie in the clock tree and count "
                  f"there.", ""]
    return lines


def write_capacitance(run):
    lines = heading("Switched capacitance by class")
    if run.capacitance is None:
        return lines + ["No SPEF was given, so this table was not made.", ""]
    wire, pins, nets, missing, single = run.capacitance
    switching = run.sums["switching"]
    rows = []
    for name in CLASSES + ["SRAM macros", "input ports", "undriven"]:
        if nets[name]:
            rows.append([name, str(nets[name]), f"{wire[name]:.3f}", f"{pins[name]:.3f}",
                         f"{wire[name] + pins[name]:.3f}",
                         mw(switching["all", name]) if name in CLASSES else ""])
    rows.append(["all nets", str(sum(nets.values())), f"{sum(wire.values()):.3f}", f"{sum(pins.values()):.3f}",
                 f"{sum(wire.values()) + sum(pins.values()):.3f}", mw(switching["all", "all"])])
    lines += list_table("Capacitance of the nets that each class drives, pF, and its switching power, mW",
                        ["Driver class", "Nets", "Wire (SPEF)", "Load pins (Liberty)", "Total", "Switching"], rows)
    wire_figure = run.report["figures"].get("wire_capacitance_TT_pf")
    compare = (f", and the sign-off wire_capacitance_TT_pf is {wire_figure:.3f} pF"
               if isinstance(wire_figure, (int, float)) else "")
    lines += [
        f"The wire column is the total capacitance of each net in the SPEF, which holds no pin capacitance. The "
        f"load pin column adds the Liberty capacitance of the input pins on each net, macro pins included and "
        f"output ports left out. The SPEF holds {sum(wire.values()):.3f} pF in all{compare}. {missing} nets of "
        f"the netlist have no parasitics and count as 0 pF ({single} of them have a single pin).",
        "",
    ]
    return lines


def write_repair(run):
    lines = heading("Nets with the most repair buffers")
    ranked = sorted(run.roots.items(), key=lambda item: (-item[1], item[0]))
    rows = []
    for rank, ((driver, cell, net), count) in enumerate(ranked[:20], 1):
        name = f"``{driver}``"
        if driver in run.classes and run.classes[driver] == "port buffers":
            sources = [source for _, source in run.netlist.pins[driver] if source in run.netlist.inputs]
            if sources:
                name += f" (port {sources[0]})"
        rows.append([str(rank), name, cell, run.classes.get(driver, "SRAM macros" if driver in run.macros else ""),
                     f"``{net}``", str(count)])
    lines += list_table("Repair buffers under each driven net",
                        ["Rank", "Driver", "Cell", "Driver class", "Net", "Repair buffers"], rows)
    listed = sum(count for _, count in ranked[:20])
    total = sum(run.roots.values())
    lines += [
        f"Each repair buffer is counted for the first driver upstream of it that is not a repair buffer. The "
        f"{total} repair buffers hang under {len(run.roots)} nets, and the 20 nets above hold {listed} of them.",
        "",
    ]
    return lines


def write_samples(run):
    by_class = defaultdict(lambda: defaultdict(list))
    for instance, name in run.classes.items():
        by_class[name][run.reasons[instance]].append(instance)
    rows = []
    for name in CLASSES:
        # take one instance of each rule in turn, so that every rule of a class shows up
        groups = [sorted(members) for _, members in sorted(by_class[name].items())]
        picks = []
        depth = 0
        while len(picks) < 3 and any(depth < len(group) for group in groups):
            for group in groups:
                if depth < len(group) and len(picks) < 3:
                    picks.append(group[(depth * len(group)) // 3] if len(groups) == 1 else group[depth])
            depth += 1
        for instance in picks:
            rows.append([name, f"``{instance}``", run.netlist.cells[instance], run.reasons[instance]])
    lines = heading("Sample instances")
    lines += list_table("Three instances of each class and the rule that placed them",
                        ["Class", "Instance", "Cell", "Rule"], rows)
    return lines


def write_rules():
    lines = heading("Class rules")
    lines += [
        "Each standard cell is placed in exactly one class, by the first rule that applies:",
        "",
        "#. ICG cells are clock gates.",
        "#. SDFH, DFF and ASYNC cells are flops.",
        "#. TIEHI and TIELO cells are tie cells.",
        "#. Every cell of u_clock_mux_dsp and u_clock_mux_pclk belongs to the clock tree.",
        f"#. A buffer or inverter belongs to the clock tree when it lies on a path from a clock port "
        f"({', '.join(CLOCK_PORTS)}) to a clock pin of a flop, ICG or macro, through buffers, inverters, the "
        f"clock muxes and the ICGs.",
        "#. Buffers and inverters named clock_pad or clkload belong to the clock tree.",
        "#. Buffers and inverters named hold are hold buffers.",
        "#. Buffers and inverters named input, output or scan_port_buffer are port buffers.",
        "#. Buffers and inverters named place, rebuffer, split, wire, max_cap, max_length, load_slew or clone "
        "are repair buffers.",
        "#. Every other standard cell is combinational logic.",
        "",
        "A buffer or inverter is a cell whose Liberty output function is its single input or the inverse of it. "
        "The names are the leaf names, after the last '/'.",
        "",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power and cell area of the block by unit and class")
    parser.add_argument("--instances", required=True, help="per-instance power table of the sign-off run")
    parser.add_argument("--netlist", required=True, help="flat netlist of the signed-off layout")
    parser.add_argument("--report-json", required=True, help="report.json of the sign-off run")
    parser.add_argument("--lib-dir", required=True, help="folder of the ASAP7 NLDM Liberty files")
    parser.add_argument("--spef", help="parasitics of the same layout")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    need_file(args.instances, "instance power table")
    need_file(args.netlist, "netlist")
    need_file(args.report_json, "sign-off report")
    if args.spef is not None:
        need_file(args.spef, "SPEF")

    run = argparse.Namespace(lib_dir=args.lib_dir)
    run.inputs = [("per-instance power", args.instances), ("netlist", args.netlist),
                  ("sign-off report", args.report_json)] + ([("parasitics", args.spef)] if args.spef else [])
    run.report = read_report(args.report_json)
    figures = run.report["figures"]
    progress(f"report: {run.report.get('name')}, power_mw {figures['power_mw']:.3f}, "
             f"macro_power_mw {figures['macro_power_mw']:.3f}, cell_area_um2 {figures['cell_area_um2']:.3f}")

    instances = read_instances(args.instances)
    progress(f"instances: {len(instances)} rows")
    run.netlist = netlist = read_netlist(args.netlist)

    # match the table and the netlist both ways
    for instance, (cell, *_) in instances.items():
        if instance not in netlist.cells:
            fail(f"instance {instance} of the power table is not in the netlist")
        if netlist.cells[instance] != cell:
            fail(f"instance {instance} is {cell} in the power table but {netlist.cells[instance]} in the netlist")
    left_out = sorted(instance for instance in netlist.cells if instance not in instances)
    if len(left_out) == 1:
        fail(f"instance {left_out[0]} of the netlist is not in the power table")
    if left_out:
        fail(f"{len(left_out)} instances of the netlist are not in the power table, {left_out[0]} among them")
    progress("instances: the table and the netlist hold the same instances and cells")

    # read areas and pins
    wanted = {cell for cell in netlist.cells.values() if not PHYSICAL.match(cell)}
    liberty, run.liberty_read = read_liberty(args.lib_dir, wanted)
    for instance, connections in netlist.pins.items():
        pins = liberty[netlist.cells[instance]]["pins"] if netlist.cells[instance] in liberty else {}
        for pin, _ in connections:
            if pin not in pins:
                fail(f"pin {pin} of {instance} ({netlist.cells[instance]}) is not in Liberty")

    # sort instances into classes
    run.macros = sorted(instance for instance, cell in netlist.cells.items() if MACRO.match(cell))
    run.physical = Counter(re.match(r"[A-Z]+", cell).group(0) for cell in netlist.cells.values()
                           if PHYSICAL.match(cell))
    run.classes, run.reasons, run.notes, run.clock_pins = classify(netlist, liberty, instances)
    counts = Counter(run.classes.values())
    progress("classes: " + ", ".join(f"{name} {counts[name]}" for name in CLASSES))
    progress(f"macros {len(run.macros)}, physical " + ", ".join(f"{name} {count}"
                                                                for name, count in sorted(run.physical.items())))

    # sum power and area
    run.sums = sums = add_up(run.classes, instances, liberty)
    run.labels, run.lanes = unit_labels(run.classes)
    run.macro_w = sum(sum(instances[instance][1:]) for instance in run.macros)
    run.macro_area = sum(liberty[netlist.cells[instance]]["area"] for instance in run.macros)

    # compare with the sign-off figures
    run.standard_mw = (sums["dynamic"]["all", "all"] + sums["leakage"]["all", "all"]) * 1e3
    run.expected_mw = figures["power_mw"] - figures["macro_power_mw"]
    area = sums["area"]["all", "all"]
    power_ok = abs(run.standard_mw - run.expected_mw) <= 0.01
    area_ok = abs(area - figures["cell_area_um2"]) <= 0.5
    progress(f"check: standard-cell power {run.standard_mw:.4f} mW against {run.expected_mw:.4f} mW "
             f"{'PASS' if power_ok else 'FAIL'}")
    progress(f"check: cell area {area:.3f} um2 of {len(run.classes)} cells against "
             f"{figures['cell_area_um2']:.3f} um2 {'PASS' if area_ok else 'FAIL'}")
    if not power_ok:
        fail(f"standard-cell power is {run.standard_mw:.4f} mW, but power_mw - macro_power_mw is "
             f"{run.expected_mw:.4f} mW")
    if not area_ok:
        fail(f"the cell area of the {len(run.classes)} standard cells is {area:.3f} um2, but cell_area_um2 is "
             f"{figures['cell_area_um2']:.3f} um2")

    run.roots, driver_of = repair_roots(netlist, liberty, run.classes)
    progress(f"repair buffers: {counts['repair buffers']} under {len(run.roots)} nets")

    run.capacitance = None
    if args.spef:
        caps = read_spef(args.spef)
        run.capacitance = switched_capacitance(netlist, liberty, run.classes, run.macros, driver_of, caps)
        progress(f"SPEF: {sum(run.capacitance[0].values()):.3f} pF of wire, "
                 f"{run.capacitance[3]} netlist nets without parasitics")

    # write the record
    lines = write_intro(run) + write_checks(run) + write_power(run) + write_area(run)
    lines += write_capacitance(run) + write_repair(run) + write_samples(run) + write_rules()
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    partial = args.out + ".part"
    with open(partial, "w") as stream:
        stream.write("\n".join(lines).rstrip("\n") + "\n")
    os.replace(partial, args.out)
    progress(f"wrote {args.out}")


if __name__ == "__main__":
    main()
