#!/usr/bin/env python3
"""Power breakdown"""

import argparse
import collections
import json
import math
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

TITLE = "Power breakdown"

# Sign-off figures, by kind and by group
KIND_FIGURES = [
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
]
GROUP_FIGURES = [
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "sequential cells"),
    ("combinational_power_mw", "combinational cells"),
    ("macro_power_mw", "SRAM macros"),
]
TOTAL_FIGURE = "power_mw"
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# RTL units in the order of the data flow
UNIT_ORDER = (
    ["u_track_input", "u_ring_setup", "u_engine_control", "u_map_builder"]
    + [f"u_map_builder.g_lane[{lane}]" for lane in range(4)]
    + [f"u_map_{side}_port{bank}" for side in "ab" for bank in range(4)]
    + [f"u_map_{side}_bank{bank}" for side in "ab" for bank in range(4)]
    + ["u_hit_input", "u_hit_buffer0", "u_hit_buffer1", "u_hit_replay", "u_lookup_crossbar", "u_angle_histogram",
       "u_peak_finder", "u_result_output", "u_pass_through", "u_config_registers", "u_ahb_bridge",
       "u_core_reset_sync", "u_ahb_reset_sync"]
)
TOP_LEVEL = "cherenkov_engine top level"

# Rows of cells that the layout flow adds, by instance name
# The clock tree builder names its buffers clkbuf_*, the timing repair its buffers after the repair that made
# them, the scan stitching its port buffers scan_in_buffer_* and scan_out_buffer_*, and the compact grade's
# placement script its planned trees core_reset_tree_*, fabric_reset_tree_* and scan_enable_tree_*.
FLOW_ROWS = [
    ("clock tree buffers", r"clkbuf_"),
    ("timing repair buffers", r"(rebuffer|split|wire|max_length|fanout|load_slew|max_cap)\d"),
    ("hold repair buffers", r"hold\d"),
    ("port buffers", r"(input|output)\d+$|scan_(in|out)_buffer_\d+$"),
    ("planned core reset tree", r"core_reset_tree_"),
    ("planned fabric reset tree", r"fabric_reset_tree_"),
    ("planned scan enable tree", r"scan_enable_tree_"),
    ("spare cells", r"spare_"),
]
PHYSICAL_ROW = "fill, tap and antenna cells"
PHYSICAL_CELL = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
# Logic that synthesis names by number, and logic that the timing repair remapped; both are given units
ASSIGNED_NAME = re.compile(r"_\d+_$|remap\d+$")
# Units whose logic drives an SRAM's pins: a map bank's port, and for the hit buffers the top level's multiplexers
SRAM_DRIVERS = [(r"u_map_([ab])_bank(\d+)$", r"u_map_\1_port\2")]

# SRAM banks and the pins that the monitor counts
BANKS = [f"u_map_{side}_bank{bank}" for side in "ab" for bank in range(4)] + ["u_hit_buffer0", "u_hit_buffer1"]
STATE_PINS = ["A_MEN", "A_WEN", "A_REN", "A_DLY", "A_BIST_EN"]
COUNTED_PINS = ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM"]
MACRO_CLOCK = "A_CLK"
BENCH_PREFIX = "cherenkov_engine_tb.dut."
GROUP_MIN = 32
SHOWN = 10


class BreakdownError(Exception):
    pass


def progress(text):
    print(f"Power breakdown: {text}", flush=True)


def mw(watts):
    return watts * 1e3


# Tables

def rst_table(headers, rows, right=None):
    """Simple reStructuredText table; right names the columns set flush right, all but the first by default"""
    if right is None:
        right = set(range(1, len(headers)))
    text_rows = [[str(cell) for cell in row] for row in rows]
    widths = [max([len(headers[column])] + [len(row[column]) for row in text_rows]) for column in range(len(headers))]
    border = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.rjust(width) if column in right else cell.ljust(width)
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return [border, line(headers), border] + [line(row) for row in text_rows] + [border]


def heading(text, mark):
    return ["", text, mark * len(text), ""]


def fixed(value, places=3):
    return f"{value:,.{places}f}"


def count(value):
    return f"{value:,}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "n/a"


# Sign-off figures

def read_figures(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise BreakdownError(f"{path} not found")
    try:
        report = json.load(open(path))
    except ValueError as error:
        raise BreakdownError(f"{path} is not JSON: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise BreakdownError(f"{path} has no figures")
    values = {}
    for name in [TOTAL_FIGURE] + [name for name, label in KIND_FIGURES + GROUP_FIGURES]:
        value = figures.get(name)
        if value is None:
            raise BreakdownError(f"{path} has no figure {name}")
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise BreakdownError(f"{path}: figure {name} is {value!r}, not a number")
        values[name] = float(value)
    return path, report, values


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise BreakdownError(f"{path} not found")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            raise BreakdownError(f"{path} line 1: columns {', '.join(header)}, expected {', '.join(INSTANCE_COLUMNS)}")
        number = 1
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_COLUMNS):
                raise BreakdownError(f"{path} line {number}: {len(fields)} columns, expected {len(INSTANCE_COLUMNS)}")
            name, cell = fields[0], fields[1]
            try:
                powers = [float(field) for field in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path} line {number}: power of {name} not a number")
            if not all(math.isfinite(value) for value in powers):
                raise BreakdownError(f"{path} line {number}: power of {name} not finite")
            if name in rows:
                raise BreakdownError(f"{path} line {number}: {name} appears twice")
            rows[name] = (cell, powers)
    if not rows:
        raise BreakdownError(f"{path} lists no instance")
    return path, rows


# Units and rows

def unit_of(name):
    """RTL unit from the leading part of an instance or net name, or None"""
    if not name.startswith("u_"):
        return None
    lane = re.match(r"(u_map_builder\.g_lane\[\d+\])\.", name)
    if lane:
        return lane.group(1)
    return name.split(".")[0]


def sram_driver(unit):
    """Unit that holds the logic in front of an SRAM wrapper's pins"""
    for pattern, driver in SRAM_DRIVERS:
        if re.match(pattern, unit):
            return re.sub(pattern, driver, unit)
    return TOP_LEVEL


def flow_row(name, cell):
    """Row of a cell that no RTL unit holds, or None"""
    if PHYSICAL_CELL.match(cell):
        return PHYSICAL_ROW
    for row, pattern in FLOW_ROWS:
        if re.match(pattern, name):
            return row
    return None


class Assignment:
    """Units of the netlist's cells, the numbered logic given the unit of the flops around it"""

    RULES = [
        ("drives flops or SRAM pins of one unit", "forward"),
        ("driven by flops of one unit", "backward"),
        ("drives a net with a unit's name", "named"),
        ("drives flops or SRAM pins of several units, most in this one", "forward most"),
        ("driven by flops of several units, most in this one", "backward most"),
        ("reaches no unit's flop", "none"),
    ]

    def __init__(self, design):
        self.design = design
        self.unit = {}
        self.row = {}
        self.rule = collections.Counter()
        self.named_total = 0
        self.named_agree = 0
        self.loops = 0
        self.unknown = []
        assign = []
        for name, instance in design.instances.items():
            row = flow_row(name, instance.cell)
            if row is not None:
                self.row[name] = row
            elif unit_of(name) is not None:
                self.unit[name] = unit_of(name)
            elif ASSIGNED_NAME.search(name) and design.cells[instance.cell].kind == "logic":
                assign.append(name)
            else:
                self.unknown.append(name)
        if self.unknown:
            raise BreakdownError(f"netlist instances that fit no row ({len(self.unknown)}): "
                                 f"{', '.join(self.unknown[:SHOWN])}")
        self._cones()
        for name in assign:
            self.unit[name] = self._choose(name)

    @staticmethod
    def order(unit):
        return (UNIT_ORDER.index(unit), unit) if unit in UNIT_ORDER else (len(UNIT_ORDER), unit)

    def _cones(self):
        # Number the flops, latches, clock gates and SRAMs of the units
        design = self.design
        self.bit = {}
        self.unit_mask = collections.defaultdict(int)
        for name, unit in self.unit.items():
            kind = design.cell_of(name).kind
            if kind in ("flop", "latch", "clock_gate", "macro"):
                self.bit[name] = len(self.bit)
                self.unit_mask[sram_driver(unit) if kind == "macro" else unit] |= 1 << self.bit[name]
        self.forward_memo = {}
        self.backward_memo = {}

    def _outputs(self, name):
        cell = self.design.cell_of(name)
        nets = self.design.pin_nets[name]
        return [nets[pin] for pin in cell.outputs() if pin in nets]

    def _inputs(self, name):
        cell = self.design.cell_of(name)
        nets = self.design.pin_nets[name]
        return [nets[pin] for pin in cell.inputs() if pin in nets]

    def forward(self, start):
        """Bit mask of the unit flops that a net reaches through logic, scan pins aside"""
        memo = self.forward_memo
        stack = [(start, False)]
        busy = set()
        while stack:
            net, expanded = stack.pop()
            if net in memo:
                continue
            loads = self.design.loads.get(net, [])
            if not expanded:
                busy.add(net)
                stack.append((net, True))
                for instance, pin in loads:
                    if instance is None or instance in self.bit:
                        continue
                    if self.design.cell_of(instance).kind == "logic":
                        for output in self._outputs(instance):
                            if output in busy and output not in memo:
                                self.loops += 1
                            elif output not in memo:
                                stack.append((output, False))
                continue
            mask = 0
            for instance, pin in loads:
                if instance is None:
                    continue
                if instance in self.bit:
                    if pin not in self.design.cell_of(instance).test_pins:
                        mask |= 1 << self.bit[instance]
                elif self.design.cell_of(instance).kind == "logic":
                    for output in self._outputs(instance):
                        mask |= memo.get(output, 0)
            memo[net] = mask
            busy.discard(net)
        return memo[start]

    def backward(self, start):
        """Bit mask of the unit flops that drive a net through logic"""
        memo = self.backward_memo
        stack = [(start, False)]
        busy = set()
        while stack:
            net, expanded = stack.pop()
            if net in memo:
                continue
            driver = self.design.drivers.get(net, [])
            instance = driver[0][0] if len(driver) == 1 else None
            logic = instance is not None and instance not in self.bit and \
                self.design.cell_of(instance).kind == "logic"
            if not expanded:
                busy.add(net)
                stack.append((net, True))
                if logic:
                    for source in self._inputs(instance):
                        if source in busy and source not in memo:
                            self.loops += 1
                        elif source not in memo:
                            stack.append((source, False))
                continue
            mask = 0
            if instance is not None and instance in self.bit and \
                    self.design.cell_of(instance).kind not in ("clock_gate", "macro"):
                mask = 1 << self.bit[instance]
            elif logic:
                for source in self._inputs(instance):
                    mask |= memo.get(source, 0)
            memo[net] = mask
            busy.discard(net)
        return memo[start]

    def _units(self, mask):
        return {unit: (mask & unit_mask).bit_count() for unit, unit_mask in self.unit_mask.items()
                if mask & unit_mask}

    def _most(self, counts):
        return min(counts, key=lambda unit: (-counts[unit], self.order(unit)))

    def _choose(self, name):
        forward = {}
        for net in self._outputs(name):
            for unit, number in self._units(self.forward(net)).items():
                forward[unit] = forward.get(unit, 0) + number
        backward = {}
        for net in self._inputs(name):
            for unit, number in self._units(self.backward(net)).items():
                backward[unit] = max(backward.get(unit, 0), number)
        named = None
        for net in self._outputs(name):
            if unit_of(net) is not None:
                named = unit_of(net)
        if len(forward) == 1:
            unit, rule = next(iter(forward)), "forward"
        elif len(backward) == 1:
            unit, rule = next(iter(backward)), "backward"
        elif named is not None:
            unit, rule = named, "named"
        elif forward:
            unit, rule = self._most(forward), "forward most"
        elif backward:
            unit, rule = self._most(backward), "backward most"
        else:
            unit, rule = TOP_LEVEL, "none"
        self.rule[rule] += 1
        if named is not None:
            self.named_total += 1
            self.named_agree += named == unit
        return unit


# Clock network of the netlist

def trace_clocks(design, ports):
    """Flops and macros on each clock port, by the innermost clock gate before them"""
    sinks = {}
    gates = {}
    buffers = {}
    others = []
    for port in ports:
        if port not in design.ports:
            raise BreakdownError(f"{design.path}: no port {port}")
        queue = collections.deque([(design.net(port), None)])
        seen = set()
        while queue:
            net, gate = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in design.loads.get(net, []):
                if instance is None:
                    continue
                cell = design.cell_of(instance)
                if cell.kind == "logic" and cell.buffer_polarity() is not None:
                    buffers[instance] = port
                    queue.extend((design.pin_nets[instance][output], gate) for output in cell.outputs()
                                 if output in design.pin_nets[instance])
                elif cell.kind == "clock_gate" and pin in cell.clock_pins:
                    gates[instance] = (port, gate)
                    for output in cell.outputs():
                        if output in design.pin_nets[instance]:
                            queue.append((design.pin_nets[instance][output], instance))
                elif cell.kind in ("flop", "latch", "macro") and pin in cell.clock_pins:
                    if instance in sinks:
                        raise BreakdownError(f"{instance} is clocked from both {sinks[instance][0]} and {port}")
                    sinks[instance] = (port, gate)
                else:
                    others.append((instance, pin, port))
    return sinks, gates, buffers, others


# Liberty power of the SRAM macros

_LIBERTY_TOKEN = re.compile(r'"((?:[^"\\]|\\.)*)"|((?:[^\s(){}:;,"\[]|\[[^\]]*\])+)|([(){}:;,])')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = []
    for match in _LIBERTY_TOKEN.finditer(text):
        string, word, symbol = match.groups()
        if string is not None:
            tokens.append(("string", string))
        elif word is not None:
            tokens.append(("word", word))
        else:
            tokens.append(("symbol", symbol))
    position = 0

    def fail(message):
        raise BreakdownError(f"{path}: {message} (token {position} of {len(tokens)})")

    def take():
        nonlocal position
        if position >= len(tokens):
            fail("file ends inside a group")
        position += 1
        return tokens[position - 1]

    def body(group):
        while True:
            kind, value = take()
            if (kind, value) == ("symbol", "}"):
                return
            if kind == "symbol":
                fail(f"unexpected '{value}'")
            name = value
            kind, symbol = take()
            if symbol == ":":
                kind, attribute = take()
                if kind == "symbol":
                    fail(f"attribute {name} has no value")
                group.attributes[name] = attribute
                if position < len(tokens) and tokens[position] == ("symbol", ";"):
                    take()
            elif symbol == "(":
                arguments = []
                while True:
                    kind, value = take()
                    if (kind, value) == ("symbol", ")"):
                        break
                    if (kind, value) != ("symbol", ","):
                        if kind == "symbol":
                            fail(f"unexpected '{value}' in the arguments of {name}")
                        arguments.append(value)
                if position < len(tokens) and tokens[position] == ("symbol", "{"):
                    take()
                    child = Group(name, arguments)
                    group.groups.append(child)
                    body(child)
                else:
                    group.complex.setdefault(name, []).append(arguments)
                    if position < len(tokens) and tokens[position] == ("symbol", ";"):
                        take()
            else:
                fail(f"'{name}' is followed by '{symbol}'")

    if take() != ("word", "library") or take() != ("symbol", "("):
        fail("no library group")
    arguments = []
    while True:
        kind, value = take()
        if (kind, value) == ("symbol", ")"):
            break
        arguments.append(value)
    if take() != ("symbol", "{"):
        fail("the library group does not open")
    library = Group("library", arguments)
    body(library)
    if position != len(tokens):
        fail("text follows the library group")
    return library


_WHEN_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[!&|*+^()']|1|0)")


def when_function(text, path, pin, strict):
    """Evaluate a Liberty when string on a state: a dict of pin values; strict allows only the recorded pins"""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = _WHEN_TOKEN.match(text, position)
        if not match:
            raise BreakdownError(f"{path}: when '{text}' of {pin} not understood")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take() if peek() is not None else None
        if token is None:
            raise BreakdownError(f"{path}: when '{text}' of {pin} ends early")
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if peek() != ")":
                raise BreakdownError(f"{path}: when '{text}' of {pin} has an open bracket")
            take()
        elif token in ("0", "1"):
            node = ("constant", token == "1")
        elif re.match(r"[A-Za-z_]", token):
            if strict and token not in STATE_PINS:
                raise BreakdownError(f"{path}: when '{text}' of {pin} names {token}, which the monitor does not record")
            node = ("pin", token)
        else:
            raise BreakdownError(f"{path}: when '{text}' of {pin} has '{token}' out of place")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = primary()
        while peek() in ("&", "*"):
            take()
            node = ("and", node, primary())
        return node

    def differ():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = differ()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, differ())
        return node

    tree = either()
    if index != len(tokens):
        raise BreakdownError(f"{path}: when '{text}' of {pin} has '{tokens[index]}' left over")

    def evaluate(node, state):
        if node[0] == "pin":
            return state[node[1]]
        if node[0] == "constant":
            return node[1]
        if node[0] == "not":
            return not evaluate(node[1], state)
        left, right = evaluate(node[1], state), evaluate(node[2], state)
        return {"and": left and right, "or": left or right, "xor": left != right}[node[0]]

    return lambda state: evaluate(tree, state)


def table_value(group, path, owner, notes):
    """Energy of a rise_power or fall_power group: a scalar, or a table's value at its smallest indices"""
    values = group.complex.get("values")
    if not values or not values[0]:
        raise BreakdownError(f"{path}: {group.kind} of {owner} has no values")
    numbers = []
    for row in values[0]:
        for field in row.split(","):
            try:
                numbers.append(float(field))
            except ValueError:
                raise BreakdownError(f"{path}: {group.kind} of {owner} holds '{field}', not a number")
    template = group.arguments[0] if group.arguments else "scalar"
    if template == "scalar" and len(numbers) != 1:
        raise BreakdownError(f"{path}: scalar {group.kind} of {owner} holds {len(numbers)} values")
    if template != "scalar":
        notes.add(f"{owner} {group.kind} ({template}, {len(numbers)} values)")
    return numbers[0]


def energy_scale(library, path):
    """pJ per unit of the Liberty's internal power, from its load and voltage units"""
    load = library.complex.get("capacitive_load_unit")
    voltage = library.attributes.get("voltage_unit")
    if not load or len(load[0]) != 2 or voltage is None:
        raise BreakdownError(f"{path}: no capacitive_load_unit or voltage_unit")
    farads = {"pf": 1e-12, "ff": 1e-15}.get(load[0][1].lower())
    match = re.fullmatch(r"(\d*\.?\d+)\s*(m?V)", voltage)
    if farads is None or match is None:
        raise BreakdownError(f"{path}: units {load[0]} and {voltage} not understood")
    volts = float(match.group(1)) * (1e-3 if match.group(2) == "mV" else 1.0)
    return float(load[0][0]) * farads * volts * volts / 1e-12


class MacroPower:
    """Internal energy per clock edge and pin toggle of one SRAM macro, by state"""

    def __init__(self, path):
        self.path = path
        library = parse_liberty(path)
        self.scale = energy_scale(library, path)
        cells = [cell for cell in library.find("cell") if cell.find("memory")]
        if len(cells) != 1:
            raise BreakdownError(f"{path}: {len(cells)} memory cells, expected one")
        cell = cells[0]
        self.name = cell.arguments[0]
        self.notes = set()
        self.leakage_nw = float(cell.attributes.get("cell_leakage_power", "nan"))
        widths = {}
        for bus_type in library.find("type"):
            try:
                widths[bus_type.arguments[0]] = sorted((int(bus_type.attributes["bit_from"]),
                                                        int(bus_type.attributes["bit_to"])))
            except (KeyError, ValueError, IndexError):
                raise BreakdownError(f"{path}: bus type {bus_type.arguments} has no bit range")
        self.pins = {}
        self.directions = {}
        bits = collections.defaultdict(set)
        for group in cell.groups:
            if group.kind == "pin":
                self._pin(group, group.attributes.get("direction"), None, None, bits)
            elif group.kind == "bus":
                bus_type = group.attributes.get("bus_type")
                if bus_type not in widths:
                    raise BreakdownError(f"{path}: bus {group.arguments[0]} has no known bus_type")
                for pin in group.find("pin"):
                    self._pin(pin, pin.attributes.get("direction", group.attributes.get("direction")),
                              group.arguments[0], widths[bus_type], bits)
                if group.find("internal_power"):
                    raise BreakdownError(f"{path}: bus {group.arguments[0]} holds internal power outside its pins")
                low, high = widths[bus_type]
                priced = bits.get(group.arguments[0])
                if priced is not None and priced != set(range(low, high + 1)):
                    raise BreakdownError(f"{path}: only {len(priced)} of the {high - low + 1} bits of "
                                         f"{group.arguments[0]} are priced")
        for name in [MACRO_CLOCK] + COUNTED_PINS:
            if name not in self.pins:
                raise BreakdownError(f"{path}: {self.name} gives {name} no internal power")
        if any(energy for when, label, energy in self.pins[MACRO_CLOCK]["fall"]):
            raise BreakdownError(f"{path}: {MACRO_CLOCK} costs energy on its falling edge, which the monitor does "
                                 "not count")
        self.uncounted = sorted(name for name in self.pins if name not in COUNTED_PINS + [MACRO_CLOCK])
        for name in self.uncounted:
            priced = any(energy for kind in ("rise", "fall") for when, label, energy in self.pins[name][kind])
            if priced and self.directions.get(name) == "output":
                raise BreakdownError(f"{path}: the output {name} costs internal energy, which the monitor does not "
                                     "count")

    def _pin(self, group, direction, bus, width, bits):
        name = group.arguments[0] if group.arguments else ""
        base = bus if bus is not None else name
        self.directions[base] = direction
        powers = group.find("internal_power")
        if not powers:
            return
        if bus is not None:
            match = re.fullmatch(re.escape(bus) + r"(?:\[(\d+)(?::(\d+))?\])?", name)
            if not match:
                raise BreakdownError(f"{self.path}: pin {name} in bus {bus} not understood")
            if match.group(1) is None:
                covered = set(range(width[0], width[1] + 1))
            else:
                ends = sorted(int(end) for end in match.groups() if end is not None)
                covered = set(range(ends[0], ends[-1] + 1))
            if bits[bus] & covered:
                raise BreakdownError(f"{self.path}: bits of {bus} are priced twice")
            bits[bus] |= covered
        entry = {"rise": [], "fall": []}
        for power in powers:
            text = power.attributes.get("when")
            strict = base in COUNTED_PINS + [MACRO_CLOCK]
            when = when_function(text, self.path, name, strict) if text is not None else (lambda state: True)
            label = re.sub(r"\s+", " ", text.strip()) if text is not None else "any state"
            for kind in ("rise", "fall"):
                tables = power.find(f"{kind}_power")
                if len(tables) > 1:
                    raise BreakdownError(f"{self.path}: {name} has {len(tables)} {kind}_power tables in one group")
                energy = table_value(tables[0], self.path, name, self.notes) * self.scale if tables else 0.0
                entry[kind].append((when, label, energy))
        if base in self.pins:
            if [[(label, energy) for when, label, energy in self.pins[base][kind]] for kind in ("rise", "fall")] != \
                    [[(label, energy) for when, label, energy in entry[kind]] for kind in ("rise", "fall")]:
                raise BreakdownError(f"{self.path}: the bits of {base} are priced apart, which the count by bus "
                                     "cannot take")
            return
        self.pins[base] = entry

    def energy(self, pin, kind, state_number):
        """Energy of one edge or toggle in a state, with the when string that priced it"""
        state = {name: bool(state_number >> index & 1) for index, name in enumerate(STATE_PINS)}
        matches = [(label, energy) for when, label, energy in self.pins[pin][kind] if when(state)]
        if len(matches) > 1:
            raise BreakdownError(f"{self.path}: {pin} {kind} matches {len(matches)} when strings in state "
                                 f"{state_label(state_number)}")
        return matches[0] if matches else (None, 0.0)


def state_label(number):
    return " ".join(("" if number >> index & 1 else "!") + name for index, name in enumerate(STATE_PINS[:3]))


# Simulation results

def read_activity(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"{path} not found")
    lines = open(path, errors="replace").read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1].strip() != "BENCH PASS":
        raise BreakdownError(f"{path}: the bench did not print BENCH PASS (last verdict: "
                             f"{verdicts[-1].strip() if verdicts else 'none'})")
    faults = [line for line in lines if re.search(r"BENCH FAIL|assertion failed|%Error|^ERROR", line, re.I)]
    if faults:
        raise BreakdownError(f"{path}: {faults[0].strip()}")
    activity = {"run": None, "tracks": [], "gates": {}, "srams": {}}

    def name_of(text, monitor):
        if not text.startswith(BENCH_PREFIX) or not text.endswith("." + monitor):
            raise BreakdownError(f"{path}: monitor path {text} is not under {BENCH_PREFIX}")
        return text[len(BENCH_PREFIX):-len(monitor) - 1]

    for number, line in enumerate(lines, start=1):
        if not line.startswith("POWER "):
            continue
        fields = line.split()
        try:
            if fields[1] == "run" and len(fields) == 9:
                activity["run"] = {"core_clk": int(fields[4]), "ahb_hclk": int(fields[6]), "end_ns": float(fields[8])}
            elif fields[1] == "tracks" and len(fields) == 7:
                activity["tracks"].append((name_of(fields[2], "u_power_tracks"), int(fields[4]), int(fields[6])))
            elif fields[1] == "gate" and len(fields) == 9:
                gate = name_of(fields[2], "u_power_gate") + ".u_cell"
                activity["gates"][gate] = {"edges": int(fields[4]), "enabled": int(fields[6]), "test": int(fields[8])}
            elif fields[1] == "sram" and len(fields) == 9:
                bank = name_of(fields[2], "u_sram.u_power_sram")
                activity["srams"][bank] = {"width": int(fields[4]), "core_clk": int(fields[6]),
                                           "others": int(fields[8]), "clock": {}, "pins": {}}
            elif fields[1] == "sram_clock" and len(fields) == 7:
                bank = name_of(fields[2], "u_sram.u_power_sram")
                activity["srams"][bank]["clock"][int(fields[4])] = int(fields[6])
            elif fields[1] == "sram_pins" and len(fields) == 5 + 3 * len(COUNTED_PINS):
                bank = name_of(fields[2], "u_sram.u_power_sram")
                state = int(fields[4])
                for index, pin in enumerate(COUNTED_PINS):
                    if fields[5 + 3 * index] != pin:
                        raise ValueError(pin)
                    activity["srams"][bank]["pins"][(pin, state)] = (int(fields[6 + 3 * index]),
                                                                     int(fields[7 + 3 * index]))
            else:
                raise ValueError(fields[1])
        except (ValueError, IndexError, KeyError):
            raise BreakdownError(f"{path} line {number}: monitor line not understood: {line.strip()}")
    if activity["run"] is None:
        raise BreakdownError(f"{path}: no run line from the monitor")
    if len(activity["tracks"]) != 1:
        raise BreakdownError(f"{path}: {len(activity['tracks'])} map builder monitors, expected one")
    if not activity["gates"]:
        raise BreakdownError(f"{path}: no clock gate monitor")
    missing = [bank for bank in BANKS if bank not in activity["srams"]]
    extra = [bank for bank in activity["srams"] if bank not in BANKS]
    if missing or extra:
        raise BreakdownError(f"{path}: SRAM monitors missing for {', '.join(missing) or 'none'}, "
                             f"unexpected for {', '.join(extra) or 'none'}")
    core = activity["run"]["core_clk"]
    for bank, sram in activity["srams"].items():
        if sram["core_clk"] != core:
            raise BreakdownError(f"{path}: {bank} saw {sram['core_clk']} core clock edges, the run {core}")
        if sram["others"]:
            raise BreakdownError(f"{path}: {bank}: {sram['others']} toggles on pins outside the count (A_DLY, A_BIST_*)")
    if core == 0:
        raise BreakdownError(f"{path}: no core clock edge in the run")
    return activity


# Report parts

def part_figures(lines, figures_path, report, values):
    total = values[TOTAL_FIGURE]
    lines += heading("Sign-off figures", "-")
    lines.append(f"Sign-off's figures for the run, read from ``{figures_path}`` "
                 f"({report.get('name', 'unnamed')}, verdict {report.get('verdict', 'none')}).")
    lines.append("")
    for title, figures in (("By kind", KIND_FIGURES), ("By group", GROUP_FIGURES)):
        rows = [[label, name, fixed(values[name]), share(values[name], total)] for name, label in figures]
        part = sum(values[name] for name, label in figures)
        rows.append([f"sum of the {title.lower()[3:]}s", "", fixed(part), share(part, total)])
        rows.append(["total", TOTAL_FIGURE, fixed(total), "100.0%"])
        lines += [f"{title}:", ""] + rst_table([title[3:].capitalize(), "Figure", "mW", "Share"], rows,
                                               right={2, 3}) + [""]


def part_instances(lines, instances_path, instances, design, assignment, total_figure):
    rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    placed = set()
    physical = 0
    for name, (cell, powers) in instances.items():
        if name in design.instances:
            if design.instances[name].cell != cell:
                raise BreakdownError(f"{instances_path}: {name} is {cell}, the netlist has {design.instances[name].cell}")
            key = assignment.row.get(name) or assignment.unit.get(name)
        elif PHYSICAL_CELL.match(cell):
            key = PHYSICAL_ROW
            physical += 1
        else:
            raise BreakdownError(f"{instances_path}: {name} ({cell}) is not in the netlist and not a fill, tap or "
                                 "antenna cell, so no row takes it")
        if key is None:
            raise BreakdownError(f"{name} ({cell}) was left without a row")
        row = rows[key]
        row[0] += 1
        for index, value in enumerate(powers):
            row[index + 1] += value
        placed.add(name)
    missing = [name for name in design.instances if name not in instances]
    if missing:
        raise BreakdownError(f"netlist instances not in {instances_path} ({len(missing)}): {', '.join(missing[:SHOWN])}")

    units = sorted((key for key in rows if key not in dict(FLOW_ROWS) and key != PHYSICAL_ROW),
                   key=Assignment.order)
    others = [row for row, pattern in FLOW_ROWS] + [PHYSICAL_ROW]
    grand = [sum(rows[key][index] for key in rows) for index in range(5)]
    listed = sum(rows[key][0] for key in units + others)
    if listed != len(instances) or listed != grand[0]:
        raise BreakdownError(f"{listed} instances in the rows, {len(instances)} in {instances_path}")
    sums = [0.0] * 4
    for cell, powers in instances.values():
        for index in range(4):
            sums[index] += powers[index]

    def line(label, row):
        return [label, count(row[0]), fixed(mw(row[1])), fixed(mw(row[2])), fixed(1e6 * row[3], 1), fixed(mw(row[4])),
                share(row[4], grand[4])]

    def subtotal(keys):
        return [sum(rows[key][index] for key in keys) for index in range(5)]

    headers = ["Row", "Instances", "Internal mW", "Switching mW", "Leakage uW", "Total mW", "Share"]
    table = [line(unit, rows[unit]) for unit in units]
    table.append(line("RTL units", subtotal(units)))
    table += [line(key, rows[key]) for key in others]
    table.append(line("flow's cells", subtotal(others)))
    table.append(line("total", grand))
    lines += heading("Power by RTL unit", "-")
    lines.append(f"Every instance of ``{instances_path}`` is summed into exactly one row. The netlist is flat: "
                 "flops, clock gates and the SRAMs' tie cells keep their RTL names, and the rows of the flow's "
                 "cells go by the names that the layout flow gives them. A unit's SRAM wrapper row "
                 "(u_map_a_bank0 and the like) holds the macro and its tie cells.")
    lines.append("")
    lines += rst_table(headers, table)
    lines.append("")
    lines.append(f"The rows hold {count(listed)} instances, {count(physical)} of them fill, tap and antenna cells that "
                 f"the netlist does not list, and sum to {fixed(mw(grand[4]))} mW. The instance table sums to "
                 f"{fixed(mw(sums[3]))} mW (internal {fixed(mw(sums[0]))}, switching {fixed(mw(sums[1]))}, leakage "
                 f"{fixed(mw(sums[2]))}), and sign-off's {TOTAL_FIGURE} is {fixed(total_figure)} mW.")
    if abs(grand[4] - sums[3]) > 1e-9 * max(1.0, abs(sums[3])):
        raise BreakdownError(f"the rows sum to {grand[4]} W, {instances_path} to {sums[3]} W")
    lines.append("")
    lines.append("Numbered logic (synthesis' ``_N_`` cells and the timing repair's ``remap*`` cells) was given "
                 "units by these rules, in this order:")
    lines.append("")
    rule_rows = [[text, count(assignment.rule[rule])] for text, rule in Assignment.RULES]
    lines += rst_table(["Rule", "Cells"], rule_rows)
    lines.append("")
    text = ("A flop's scan pins do not count as driven. An SRAM's pins count as the unit's whose logic drives "
            "them, a map bank's port (u_map_a_port0 for u_map_a_bank0) or, for the hit buffers, the top level; its "
            "outputs drive no unit. ")
    if assignment.named_total:
        text += (f"Of the {count(assignment.named_total)} numbered cells that drive a net with a unit's name, "
                 f"{count(assignment.named_agree)} were given that unit. ")
    else:
        text += "No numbered cell drives a net with a unit's name. "
    text += (f"{assignment.loops} combinational loops were met in the cones, and cut." if assignment.loops else
             "No combinational loop was met in the cones.")
    lines.append(text)
    return grand


def part_srams(lines, activity, macros, period_ns, figures):
    run = activity["run"]
    cycles = run["core_clk"]
    duration_ns = cycles * period_ns
    tracks = activity["tracks"][0][1]
    walking = activity["tracks"][0][2]
    if tracks == 0:
        raise BreakdownError("the map builder started no track in the run")
    lines += heading("SRAM accesses and energy", "-")
    lines.append(f"The run took {count(cycles)} core_clk cycles, {fixed(duration_ns / 1e3, 3)} us at {period_ns} ns "
                 f"(the simulation ended at {fixed(run['end_ns'] / 1e3, 3)} us). The map builder started "
                 f"{count(tracks)} tracks and walked {share(walking, cycles)} of the cycles. An access is a rising "
                 "A_CLK edge with A_MEN high: a write with A_WEN high, a read with A_REN high and A_WEN low.")
    lines.append("")

    # Accesses
    table = []
    totals = [0, 0, 0, 0]
    for bank in BANKS:
        clock = activity["srams"][bank]["clock"]
        writes = sum(edges for state, edges in clock.items() if state & 1 and state & 2 and not state & 4)
        reads = sum(edges for state, edges in clock.items() if state & 1 and state & 4 and not state & 2)
        both = sum(edges for state, edges in clock.items() if state & 1 and state & 2 and state & 4)
        idle = sum(edges for state, edges in clock.items() if not state & 1)
        for index, value in enumerate((reads, writes, both, idle)):
            totals[index] += value
        table.append([bank, count(reads), count(writes), count(both), count(idle), fixed(reads / tracks, 1),
                      fixed(writes / tracks, 1)])
    table.append(["total", count(totals[0]), count(totals[1]), count(totals[2]), count(totals[3]),
                  fixed(totals[0] / tracks, 1), fixed(totals[1] / tracks, 1)])
    lines += rst_table(["Bank", "Reads", "Writes", "Read and write", "A_MEN low", "Reads per track",
                        "Writes per track"], table)
    lines.append("")

    # Prices
    lines.append("Energies taken from the typical-corner Liberty files, in pJ, for a rising A_CLK edge in each "
                 "``when`` state of A_CLK's internal power, and for each rise and fall of a counted pin:")
    lines.append("")
    names = sorted(macros)
    price_rows = []
    labels = []
    for when, label, energy in macros[names[0]].pins[MACRO_CLOCK]["rise"]:
        labels.append(label)
    for label in labels:
        price_rows.append([MACRO_CLOCK, label, "rise"] + [
            fixed(next((energy for when, text, energy in macros[name].pins[MACRO_CLOCK]["rise"] if text == label),
                       float("nan")), 4) for name in names])
    for pin in COUNTED_PINS:
        for kind in ("rise", "fall"):
            for when, label, energy in macros[names[0]].pins[pin][kind]:
                price_rows.append([pin, label, kind] + [
                    fixed(next((value for check, text, value in macros[name].pins[pin][kind] if text == label),
                               float("nan")), 4) for name in names])
    lines += rst_table(["Pin", "When", "Edge"] + [name.replace("RM_IHPSG13_1P_", "") for name in names], price_rows,
                       right=set(range(3, 3 + len(names))))
    lines.append("")
    notes = sorted(set().union(*(macro.notes for macro in macros.values())))
    if notes:
        lines.append("Tables indexed by slew or load were taken at their first value, the smallest index: "
                     + "; ".join(notes) + ".")
    else:
        lines.append("Every internal power value that the count uses is a scalar, so no slew or load index was "
                     "chosen.")
    uncounted = sorted(set().union(*(macro.uncounted for macro in macros.values())))
    lines.append(f"Pins with internal power that the count leaves out: {', '.join(uncounted)}. The wrappers tie "
                 "A_DLY and the A_BIST_* pins, and the monitor saw none of them toggle; A_DOUT's internal power is "
                 "0 in both files. Leakage (cell_leakage_power, "
                 + ", ".join(f"{macros[name].leakage_nw:.1f} nW for {name}" for name in names)
                 + ") is not in the access-counted energy.")
    lines.append("")

    # Clock edges by state
    edge_rows = []
    energy = {}
    unpriced = collections.Counter()
    for bank in BANKS:
        sram = activity["srams"][bank]
        macro = macros[macro_of(sram["width"], macros)]
        parts = collections.Counter()
        for state, edges in sorted(sram["clock"].items()):
            label, price = macro.energy(MACRO_CLOCK, "rise", state)
            if label is None:
                unpriced[f"{MACRO_CLOCK} edges"] += edges
            parts["A_CLK"] += edges * price
            edge_rows.append([bank, label or state_label(state) + " (no when)", count(edges), fixed(price, 4),
                              fixed(edges * price, 1)])
        for (pin, state), (rises, falls) in sorted(sram["pins"].items()):
            for kind, toggles in (("rise", rises), ("fall", falls)):
                label, price = macro.energy(pin, kind, state)
                if label is None and toggles:
                    unpriced[f"{pin} toggles"] += toggles
                parts[pin] += toggles * price
        energy[bank] = parts
    lines.append("Rising A_CLK edges by state:")
    lines.append("")
    lines += rst_table(["Bank", "A_CLK when", "Edges", "pJ each", "Energy pJ"], edge_rows, right={2, 3, 4})
    lines.append("")
    if unpriced:
        lines.append("Edges and toggles in a state that no when string names, priced at 0: "
                     + ", ".join(f"{number:,} {what}" for what, number in sorted(unpriced.items())) + ".")
        lines.append("")

    # Toggles
    toggle_rows = []
    for bank in BANKS:
        pins = activity["srams"][bank]["pins"]
        row = [bank]
        for pin in COUNTED_PINS:
            high = sum(sum(value) for (name, state), value in pins.items() if name == pin and state & 1)
            low = sum(sum(value) for (name, state), value in pins.items() if name == pin and not state & 1)
            row.append(f"{high:,} / {low:,}")
        toggle_rows.append(row)
    lines.append("Pin toggles (rises and falls, all bits of a bus), with A_MEN high / low:")
    lines.append("")
    lines += rst_table(["Bank"] + COUNTED_PINS, toggle_rows)
    lines.append("")

    # Energy per bank
    energy_rows = []
    grand = collections.Counter()
    for bank in BANKS:
        parts = energy[bank]
        grand.update(parts)
        total = sum(parts.values())
        energy_rows.append([bank] + [fixed(parts[key], 0) for key in ["A_CLK"] + COUNTED_PINS] +
                           [fixed(total, 0), fixed(total / duration_ns, 3)])
    total = sum(grand.values())
    energy_rows.append(["total"] + [fixed(grand[key], 0) for key in ["A_CLK"] + COUNTED_PINS] +
                       [fixed(total, 0), fixed(total / duration_ns, 3)])
    lines.append(f"Access-counted energy in pJ, and as mW over the run's {fixed(duration_ns / 1e3, 3)} us:")
    lines.append("")
    lines += rst_table(["Bank", "A_CLK"] + COUNTED_PINS + ["Total pJ", "mW"], energy_rows)
    lines.append("")
    clock_share = share(grand["A_CLK"], total)
    text = (f"The ten macros take {fixed(total / 1e3, 1)} nJ, {fixed(total / duration_ns, 3)} mW, "
            f"{fixed(total / tracks / 1e3, 2)} nJ per track; A_CLK's edges are {clock_share} of it.")
    if figures is not None:
        text += (f" Sign-off's macro_power_mw is {fixed(figures['macro_power_mw'])} mW; it comes from sign-off's "
                 "own run and activity, not from these counts.")
    lines.append(text)
    return total / duration_ns


def macro_of(width, macros):
    names = [name for name in macros if re.search(rf"_512x{width}_", name)]
    if len(names) != 1:
        raise BreakdownError(f"no single Liberty macro of width {width}: {', '.join(sorted(macros))}")
    return names[0]


def group_name(gate):
    return re.sub(r"\[\d+\]", "[*]", gate)


def part_gates(lines, activity, design, assignment):
    run = activity["run"]
    gates = activity["gates"]
    lines += heading("Clock gating", "-")

    # Clock of each gate, from its edge count and, with a netlist, from the trace
    clock_of = {}
    for name, gate in gates.items():
        if gate["edges"] == run["core_clk"]:
            clock_of[name] = "core_clk"
        elif gate["edges"] == run["ahb_hclk"]:
            clock_of[name] = "ahb_hclk"
        else:
            raise BreakdownError(f"{name} saw {gate['edges']:,} clock edges, neither core_clk's {run['core_clk']:,} "
                                 f"nor ahb_hclk's {run['ahb_hclk']:,}")
    sinks = buffers = others = None
    flops_behind = collections.Counter()
    if design is not None:
        sinks, gate_cells, buffers, others = trace_clocks(design, ["core_clk", "ahb_hclk"])
        netlist_gates = sorted(name for name, instance in design.instances.items()
                               if design.cells[instance.cell].kind == "clock_gate")
        missing = [name for name in netlist_gates if name not in gates]
        extra = [name for name in gates if name not in netlist_gates]
        if missing or extra:
            raise BreakdownError(f"clock gates of the netlist and the simulation differ: "
                                 f"{len(missing)} without a monitor ({', '.join(missing[:SHOWN]) or 'none'}), "
                                 f"{len(extra)} not in the netlist ({', '.join(extra[:SHOWN]) or 'none'})")
        for name in netlist_gates:
            if name not in gate_cells:
                raise BreakdownError(f"the clock gate {name} is on no clock port")
            if gate_cells[name][0] != clock_of[name]:
                raise BreakdownError(f"the clock gate {name} is on {gate_cells[name][0]} in the netlist, and saw "
                                     f"{clock_of[name]}'s edges in the simulation")
        for instance, (port, gate) in sinks.items():
            if gate is not None and design.cell_of(instance).kind != "macro":
                flops_behind[gate] += 1
    lines.append(f"A gate's duty is the share of its clock's rising edges with GATE high, over the "
                 f"{count(run['core_clk'])} core_clk and {count(run['ahb_hclk'])} ahb_hclk edges of the run."
                 + (f" The flops behind a gate are those whose clock pin its GCLK reaches through buffers and "
                    f"inverters, with no other gate between, in ``{design.path}``." if design is not None else ""))
    lines.append("")

    # Gates, a large set of alike gates in one row
    groups = collections.defaultdict(list)
    for gate in gates:
        groups[group_name(gate)].append(gate)
    rows = []
    appendix = []
    for key in sorted(groups, key=lambda key: (Assignment.order(unit_of(key) or ""), key)):
        members = sorted(groups[key], key=lambda name: [int(number) for number in re.findall(r"\d+", name)])
        duty = {name: gates[name]["enabled"] / gates[name]["edges"] for name in members}
        clocks = "/".join(sorted({clock_of[name] for name in members}))
        if len(members) >= GROUP_MIN:
            values = [duty[name] for name in members]
            row = [f"{key} ({len(members)} gates)", clocks]
            if design is not None:
                flops = [flops_behind[name] for name in members]
                each = f"{min(flops)}" if min(flops) == max(flops) else f"{min(flops)} to {max(flops)}"
                row.append(f"{sum(flops):,} ({each} each)")
            row.append(f"{min(values):.4f} / {sum(values) / len(values):.4f} / {max(values):.4f}")
            rows.append(row)
            for name in members:
                appendix.append([name] + ([str(flops_behind[name])] if design is not None else []) +
                                [count(gates[name]["enabled"]), f"{duty[name]:.4f}"])
        else:
            for name in members:
                rows.append([name, clock_of[name]] + ([str(flops_behind[name])] if design is not None else []) +
                            [f"{duty[name]:.4f}"])
    headers = ["Gate", "Clock"] + (["Flops behind"] if design is not None else []) + ["Duty (min / mean / max)"]
    lines += rst_table(headers, rows, right=set(range(2, len(headers))))
    lines.append("")
    tested = sum(1 for gate in gates.values() if gate["test"])
    collapsed = [key for key in groups if len(groups[key]) >= GROUP_MIN]
    lines.append(f"{len(gates)} clock gates in the simulation. "
                 + (f"Sets of {GROUP_MIN} or more alike gates ({', '.join(collapsed)}) take one row each, and are "
                    "listed gate by gate at the end. " if collapsed else "")
                 + f"SCE, the scan enable, was high at {tested} of them.")
    if design is None:
        lines.append("No netlist was read, so the flops behind the gates are not counted.")
        return appendix
    lines.append("")

    # Flops by unit and clock
    table = collections.defaultdict(lambda: {"gated": 0, "ungated": 0, "clocked": 0.0, "fabric gated": 0,
                                             "fabric ungated": 0})
    unclocked = collections.Counter()
    for name, instance in design.instances.items():
        if design.cells[instance.cell].kind not in ("flop", "latch"):
            continue
        unit = assignment.unit.get(name) or assignment.row.get(name)
        if name not in sinks:
            unclocked[unit] += 1
            continue
        port, gate = sinks[name]
        entry = table[unit]
        if port == "ahb_hclk":
            entry["fabric gated" if gate else "fabric ungated"] += 1
        elif gate is None:
            entry["ungated"] += 1
            entry["clocked"] += 1.0
        else:
            entry["gated"] += 1
            entry["clocked"] += gates[gate]["enabled"] / gates[gate]["edges"]
    units = sorted(table, key=Assignment.order)
    total = collections.Counter()
    rows = []
    for unit in units:
        entry = table[unit]
        total.update(entry)
        core = entry["gated"] + entry["ungated"]
        if core:
            rows.append([unit, count(entry["gated"]), count(entry["ungated"]), share(entry["gated"], core),
                         share(entry["clocked"], core)])
    core = total["gated"] + total["ungated"]
    rows.append(["total", count(total["gated"]), count(total["ungated"]), share(total["gated"], core),
                 share(total["clocked"], core)])
    lines.append("core_clk flops by unit, behind a gate or loading on every edge, with the share of the cycles in "
                 "which their clock pins see an edge (each gate's duty, weighted by its flops, and 1 for an "
                 "ungated flop):")
    lines.append("")
    lines += rst_table(["Unit", "Gated flops", "Ungated flops", "Share gated", "Clocked share"], rows)
    lines.append("")
    fabric = total["fabric gated"] + total["fabric ungated"]
    fabric_rows = [[unit, count(table[unit]["fabric gated"]), count(table[unit]["fabric ungated"])]
                   for unit in units if table[unit]["fabric gated"] + table[unit]["fabric ungated"]]
    fabric_rows.append(["total", count(total["fabric gated"]), count(total["fabric ungated"])])
    lines.append("ahb_hclk flops, the fabric clock's, apart:")
    lines.append("")
    lines += rst_table(["Unit", "Gated flops", "Ungated flops"], fabric_rows)
    lines.append("")

    # Totals
    macros = sorted(name for name, (port, gate) in sinks.items() if design.cell_of(name).kind == "macro")
    gated_macros = [name for name in macros if sinks[name][1] is not None]
    clock_named = sum(1 for row in assignment.row.values() if row == "clock tree buffers")
    traced_named = sum(1 for name in buffers if assignment.row.get(name) == "clock tree buffers")
    foreign = sorted(name for name in buffers if assignment.row.get(name) != "clock tree buffers")
    lines.append(f"In all {count(total['gated'])} core_clk flops are gated and {count(total['ungated'])} load on "
                 f"every edge, {share(total['gated'], core)} gated, and their clock pins see an edge in "
                 f"{share(total['clocked'], core)} of the flop-cycles. {count(fabric)} flops are on ahb_hclk. "
                 f"{len(macros)} SRAM clock pins are on the clock networks, {len(gated_macros)} of them behind a "
                 f"gate. Flops on no clock port: {sum(unclocked.values())}"
                 + (" (" + ", ".join(f"{number} in {unit}" for unit, number in sorted(unclocked.items())) + ")"
                    if unclocked else "") + ". "
                 f"The clock networks hold {count(len(buffers))} buffers and inverters: {count(traced_named)} of the "
                 f"{count(clock_named)} clock tree buffers, and {len(foreign)} others"
                 + (f" ({', '.join(foreign[:SHOWN])})" if foreign else "") + ", and reach "
                 + (f"{len(others)} pins that are no clock pin ("
                    + ", ".join(f"{instance}.{pin}" for instance, pin, port in others[:SHOWN]) + ")."
                    if others else "no pin but clock pins."))
    return appendix


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--signoff", metavar="DIR", help="sign-off folder with report.json and power/instances.tsv")
    parser.add_argument("--netlist", help="final Verilog netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and SRAM Liberty files, for the netlist")
    parser.add_argument("--sram-liberty", nargs="+", required=True, help="SRAM Liberty files that price the accesses")
    parser.add_argument("--activity", required=True, help="log of the bench run with the power monitors")
    parser.add_argument("--simulation", required=True, help="build folder of the simulation")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if os.path.exists(args.report):
        os.remove(args.report)
    started = time.time()
    try:
        for path in args.liberty + args.sram_liberty + ([args.netlist] if args.netlist else []):
            if not os.path.isfile(path):
                raise BreakdownError(f"{path} not found")
        if args.signoff and not os.path.isdir(args.signoff):
            raise BreakdownError(f"sign-off folder {args.signoff} not found")
        if args.signoff and not args.netlist:
            raise BreakdownError("a sign-off folder needs the netlist, to give its instances units")
        lines = [f"{TITLE}, {args.grade}", "=" * len(f"{TITLE}, {args.grade}"), "",
                 f"Grade {args.grade}, the locked testbench's workload run with core_clk at {args.period_ns} ns.", ""]
        sections = []

        # Part 1
        figures = None
        if args.signoff:
            step = time.time()
            figures_path, report, figures = read_figures(args.signoff)
            part = []
            part_figures(part, figures_path, report, figures)
            sections.append(part)
            progress(f"sign-off figures from {figures_path}, {figures[TOTAL_FIGURE]:.2f} mW in all "
                     f"({time.time() - step:.1f} s)")

        # Netlist
        design = assignment = None
        if args.netlist:
            step = time.time()
            progress(f"reading {args.netlist}")
            design = netlist.load(args.netlist, args.liberty)
            assignment = Assignment(design)
            progress(f"{len(design.instances):,} netlist instances, {sum(assignment.rule.values()):,} numbered cells "
                     f"given units ({time.time() - step:.1f} s)")

        # Part 2
        if args.signoff:
            step = time.time()
            instances_path, instances = read_instances(args.signoff)
            part = []
            part_instances(part, instances_path, instances, design, assignment, figures[TOTAL_FIGURE])
            sections.append(part)
            progress(f"{len(instances):,} instances of {instances_path} summed by row ({time.time() - step:.1f} s)")

        # Part 3
        step = time.time()
        activity = read_activity(args.activity)
        macros = {}
        for path in args.sram_liberty:
            macro = MacroPower(path)
            macros[macro.name] = macro
        for width in sorted({sram["width"] for sram in activity["srams"].values()}):
            macro_of(width, macros)
        part = []
        sram_mw = part_srams(part, activity, macros, args.period_ns, figures)
        sections.append(part)
        progress(f"SRAM accesses of {args.activity}, {sram_mw:.3f} mW access-counted ({time.time() - step:.1f} s)")

        # Part 4
        step = time.time()
        part = []
        appendix = part_gates(part, activity, design, assignment)
        sections.append(part)
        progress(f"{len(activity['gates'])} clock gates ({time.time() - step:.1f} s)")

        # Inputs and what was not read
        inputs = []
        if args.signoff:
            inputs.append(f"sign-off folder ``{args.signoff}``: report.json (figures only) and power/instances.tsv")
        if args.netlist:
            inputs.append(f"netlist ``{args.netlist}``")
            inputs += [f"Liberty for the netlist's cells ``{path}``" for path in args.liberty]
        inputs += [f"Liberty for the SRAM energies ``{path}``" for path in args.sram_liberty]
        inputs.append(f"simulation ``{args.simulation}``, log ``{args.activity}``: the locked testbench's "
                      "workload run on the grade's RTL with the kit's SRAM and cell models and the power monitors, "
                      "bound into the design")
        lines.append("Inputs:")
        lines.append("")
        lines += [f"- {text}" for text in inputs]
        lines.append("")
        not_read = ["sign-off's activity annotation (activity/activity.tcl), its parasitics, layout and power scripts, "
                    "and every check and figure of report.json other than the power figures"
                    if args.signoff else "no sign-off folder, so sign-off's figures and the power by RTL unit are "
                    "not reported",
                    "the Liberty files' timing, leakage and standard cell power tables; only the SRAM macros' "
                    "internal power and the cells' pin directions and functions were read",
                    "the DEF, SPEF and GDS of the layout"]
        if not args.netlist:
            not_read.insert(1, "no netlist, so the flops behind the clock gates are not counted")
        lines.append("Not read:")
        lines.append("")
        lines += [f"- {text}" for text in not_read]
        for part in sections:
            lines += part
        if appendix:
            lines += heading("Alike gates, one by one", "-")
            headers = ["Gate"] + (["Flops behind"] if design is not None else []) + ["Enabled edges", "Duty"]
            lines += rst_table(headers, appendix)
        text = "\n".join(lines) + "\n"
    except (BreakdownError, netlist.ParseError, OSError) as error:
        print(f"Power breakdown: FAIL, {error}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as stream:
        stream.write(text)
    print(text, end="")
    progress(f"report written to {args.report} in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
