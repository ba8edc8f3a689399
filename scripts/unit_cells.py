#!/usr/bin/env python3
"""Cells and cell area of wasaga_iqc by unit, from flat gate-level netlists.

A register, macro or clock gate belongs to the unit that its hierarchical name
gives, and so does a scan multiplexer named after its register. Any other cell
that reaches only clock pins is clock tree. Every other combinational cell goes
to the unit whose registers, macro pins or output ports it reaches first in a
breadth-first walk forward through unnamed cells, the unit with the most pins
at that level winning and the order of the units breaking a tie. Tie cells
(with a buffer that carries only their constant), tap cells, port buffers and
cells that reach no register, macro or port have rows of their own. A name
that the unit map does not know fails the run, and so does a register, macro
or clock gate without a hierarchical name.

With --parts, the cells of one unit are split again by its part map, by the
same walk over that unit's own registers. The fan-out of registers that are
read through multiplexers, up to the next registers, is counted with their
part, except the cells after the point where all of them have come together,
which go to the part that reads them. Cells that reach registers only through
those multiplexers are their select logic. A part map can also claim the whole
fan-out of other registers (the scoreboard's stall logic). A register of the
unit that the part map does not know fails the run.
"""

import argparse
import csv
import gzip
import re
import sys
from collections import deque

UNITS = [
    "lane capture",
    "lane FIFO",
    "scheduler",
    "corrector",
    "capture sequencer",
    "buffers",
    "correlation array",
    "solver",
    "update and convergence",
    "register file",
    "AXI slave",
    "resets and top level",
]

CLOCK_TREE = "clock tree"
PORT_BUFFERS = "port buffers"
TIE_CELLS = "tie cells"
TAP_CELLS = "tap cells"
FILL_CELLS = "fill and decap"
NO_LOAD = "no load"
MACROS = "SRAM macros"
SPARE_CELLS = "spare cells"
ROWS = UNITS + [CLOCK_TREE, PORT_BUFFERS, TIE_CELLS, NO_LOAD, SPARE_CELLS, TAP_CELLS, FILL_CELLS, MACROS]
SPARE_NAME = re.compile(r"spare_\S+")

# the first pattern that matches the start of a name gives its unit
UNIT_MAP = [
    (r"g_lane\[\d+\]\.u_lane\.u_capture\.", "lane capture"),
    (r"g_lane\[\d+\]\.u_lane\.u_fifo\.", "lane FIFO"),
    (r"g_lane\[\d+\]\.u_lane\.u_status_sync\.", "lane FIFO"),
    (r"g_lane\[\d+\]\.u_lane\.(overflow|frame_error)_seen_q\b", "lane FIFO"),
    (r"g_lane\[\d+\]\.u_lane\.u_lane_reset\.", "resets and top level"),
    (r"g_lane\[\d+\]\.u_lane\.(hold_n|reset_done)_q\b", "resets and top level"),
    (r"u_scheduler\.", "scheduler"),
    (r"u_corrector\.", "corrector"),
    (r"u_estimator\.u_sequencer\.", "capture sequencer"),
    (r"u_estimator\.u_(reference|raw|residual)_buffer\.", "buffers"),
    (r"u_estimator\.u_buffer_gate\.", "buffers"),
    (r"u_estimator\.u_correlator(_gate)?\.", "correlation array"),
    (r"u_estimator\.u_solver(_gate)?\.", "solver"),
    (r"u_estimator\.u_control\.", "update and convergence"),
    (r"u_estimator\.(?!u_|g_)", "update and convergence"),
    (r"u_regfile\.", "register file"),
    (r"u_axi\.", "AXI slave"),
    (r"u_(core|ctl)_reset\.", "resets and top level"),
    (r"tx_(data|valid)_q\b", "resets and top level"),
]

OUTPUT_PORTS = [
    (r"out_(data|antenna|valid)$", "corrector"),
    (r"s_axi_", "AXI slave"),
    (r"scan_out$", PORT_BUFFERS),
]

# names that synthesis and layout give to cells of their own
GENERATED = re.compile(r"_\d+_|_\d+__\d+")
LAYOUT_NAME = re.compile(
    r"(hold|rebuffer|split|remap|load_slew|wire|max_length|fanout|input|output|clkload)\d+"
    r"|clkbuf_\S+|scan_(in|out)_buffer_\d+|scan_enable_(leaf|branch\d+)_\d+|scan_enable_root"
    r"|lane\d+_capture_buffer|ctl_clk_delay\d*|spare_\S+"
)
LAYOUT_SUFFIX = re.compile(r"_scan_(inv|mux)$|__\d+$")
PORT_BUFFER = re.compile(r"(input|output)\d+|scan_(in|out)_buffer_\d+")

ESCAPED, IDENTIFIER, BASED_NUMBER, NUMBER, OTHER = range(1, 6)
PORT = -1
TOKEN = re.compile(
    r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(.))",
    re.S,
)


class Failure(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.area = 0.0
        self.directions = {}
        self.clock_pins = set()


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open_text(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = masters[words[1]] = Master(words[1])
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
                pin = None
            elif words[0] == "PIN" and len(words) > 1:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "END" and len(words) > 1 and pin is not None:
                pin = None
            elif words[0] == "CLASS" and pin is None:
                master.cell_class = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) >= 4:
                master.area = float(words[1]) * float(words[3])
            elif words[0] == "DIRECTION" and pin is not None:
                master.directions[pin] = words[1]
            elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                master.clock_pins.add(pin)
    if not masters:
        raise Failure("no LEF macro was read")
    return masters


def read_liberty_clocks(paths, masters):
    for path in paths:
        cell = None
        pin = None
        for line in open_text(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if match:
                pin = re.sub(r"\[\d+\]$", "", match.group(1))
                continue
            if re.match(r"\s*clock\s*:\s*true\b", line) and cell in masters and pin:
                masters[cell].clock_pins.add(pin)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ranges = {}
        self.outputs = {}
        self.cells = []
        self.names = set()
        self.connections = []
        self.aliases = {}

    def net(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit


class Parser:
    def __init__(self, path, text):
        self.path = path
        self.tokens = []
        self.lines = []
        position = 0
        line = 1
        for match in TOKEN.finditer(text):
            line += text.count("\n", position, match.start(match.lastindex))
            position = match.start(match.lastindex)
            if match.group(OTHER) is not None and match.group(OTHER).isspace():
                continue
            kind = match.lastindex
            self.tokens.append((kind, match.group(kind)))
            self.lines.append(line)
        self.index = 0

    def error(self, message):
        line = self.lines[min(self.index, len(self.lines) - 1)] if self.lines else 0
        raise Failure(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.error("the netlist ends in the middle of a statement")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            self.error(f"'{expected}' expected, '{value}' found")
        self.index += 1
        return value

    def name(self):
        kind, value = self.tokens[self.index] if self.index < len(self.tokens) else (0, None)
        if kind == ESCAPED:
            self.index += 1
            return value[1:]
        if kind == IDENTIFIER:
            self.index += 1
            return value
        self.error(f"a name expected, '{value}' found")

    def number(self):
        value = self.take()
        if not value.isdigit():
            self.error(f"a number expected, '{value}' found")
        return int(value)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        return high, low


def bits_of(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def parse_expression(parser, netlist):
    if parser.peek() == "{":
        parser.take("{")
        bits = []
        while True:
            bits += parse_expression(parser, netlist)
            if parser.peek() == ",":
                parser.take(",")
                continue
            parser.take("}")
            return bits
    kind = parser.tokens[parser.index][0] if parser.index < len(parser.tokens) else 0
    if kind in (BASED_NUMBER, NUMBER):
        text = parser.take()
        width = int(text.split("'")[0]) if "'" in text and text.split("'")[0] else 1
        return [None] * width
    name = parser.name()
    selected = parser.range()
    declared = netlist.ranges.get(name)
    if selected is None:
        if declared is None:
            return [name]
        return [f"{name}[{bit}]" for bit in bits_of(*declared)]
    if declared is None:
        parser.error(f"'{name}' is selected but not declared as a bus")
    return [f"{name}[{bit}]" for bit in bits_of(*selected)]


def read_netlist(path, masters):
    handle = open_text(path)
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", handle.read(), flags=re.S)
    parser = Parser(path, text)
    netlist = Netlist(path)

    while parser.peek() is not None:
        word = parser.take()
        if word != "module":
            parser.error(f"'module' expected, '{word}' found")
        if netlist.module is not None:
            parser.error("a second module: the netlist must be flat")
        netlist.module = parser.name()
        if parser.peek() == "(":
            while (word := parser.take()) != ")":
                if word in ("input", "output", "inout"):
                    parser.error("ports declared in the module header are not read")
        parser.take(";")

        while True:
            word = parser.peek()
            if word is None:
                parser.error("no endmodule")
            if word == "endmodule":
                parser.take()
                break
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                parser.take()
                declared = parser.range()
                while True:
                    name = parser.name()
                    if declared is not None:
                        netlist.ranges[name] = declared
                    if word == "output":
                        netlist.outputs[name] = declared
                    if parser.peek() != ",":
                        break
                    parser.take(",")
                parser.take(";")
            elif word == "assign":
                parser.take()
                left = parse_expression(parser, netlist)
                parser.take("=")
                right = parse_expression(parser, netlist)
                parser.take(";")
                if len(left) != len(right):
                    parser.error("an assign of unequal widths")
                for target, source in zip(left, right):
                    if source is not None and target != source:
                        netlist.aliases[netlist.net(target)] = netlist.net(source)
            else:
                read_instance(parser, netlist, masters)

    if netlist.module is None:
        raise Failure(f"{path} holds no module")
    return netlist


def read_instance(parser, netlist, masters):
    master_name = parser.name()
    if parser.peek() == "#":
        parser.error(f"parameters on '{master_name}': the netlist must be mapped to cells")
    name = parser.name()
    master = masters.get(master_name)
    if master is None:
        parser.error(f"cell '{name}' is a {master_name}, which no LEF given defines")
    if name in netlist.names:
        parser.error(f"a second cell named '{name}'")
    netlist.names.add(name)
    pins = []
    parser.take("(")
    while parser.peek() != ")":
        parser.take(".")
        pin = parser.name()
        parser.take("(")
        bits = parse_expression(parser, netlist) if parser.peek() != ")" else []
        parser.take(")")
        if pin not in master.directions:
            parser.error(f"{master_name} has no pin '{pin}' in its LEF (cell '{name}')")
        pins.append((pin, bits))
        if parser.peek() == ",":
            parser.take(",")
    parser.take(")")
    parser.take(";")
    netlist.cells.append((name, master))
    netlist.connections.append(pins)


def unit_by_name(name):
    for pattern, unit in UNIT_MAP:
        if re.match(pattern, name):
            return unit
    return None


def unit_of_port(bit):
    base = re.sub(r"\[\d+\]$", "", bit)
    for pattern, unit in OUTPUT_PORTS:
        if re.match(pattern, base):
            return unit
    return None


class Graph:
    def __init__(self, anchor, drives, sinks):
        self.anchor = anchor
        self.drives = drives
        self.sinks = sinks
        self.free = None
        self.drivers = {}
        for index, nets in enumerate(drives):
            for net in nets:
                self.drivers.setdefault(net, []).append(index)

    def fanout(self, index):
        for net in self.drives[index]:
            yield from self.sinks.get(net, ())


def attribute(netlist):
    count = len(netlist.cells)
    row = [None] * count
    anchor = [None] * count
    added = [False] * count

    # classes by master and by name
    for index, (name, master) in enumerate(netlist.cells):
        added[index] = bool(LAYOUT_NAME.fullmatch(name) or LAYOUT_SUFFIX.search(name))
        cell_class = master.cell_class
        if SPARE_NAME.fullmatch(name):
            row[index] = SPARE_CELLS
            continue
        if cell_class.startswith("BLOCK"):
            row[index] = MACROS
        elif cell_class in ("CORE TIEHIGH", "CORE TIELOW"):
            row[index] = TIE_CELLS
            continue
        elif cell_class == "CORE WELLTAP":
            row[index] = TAP_CELLS
            continue
        elif cell_class.startswith("CORE SPACER"):
            row[index] = FILL_CELLS
            continue
        elif PORT_BUFFER.fullmatch(name):
            row[index] = PORT_BUFFERS
            continue

        if GENERATED.fullmatch(name):
            if master.clock_pins:
                raise Failure(f"{name} ({master.name}) has a clock pin but no hierarchical name")
            continue
        if LAYOUT_NAME.fullmatch(name):
            if master.clock_pins:
                raise Failure(f"{name} ({master.name}) has a clock pin but a layout name")
            continue
        unit = unit_by_name(name)
        if unit is None:
            raise Failure(f"cell '{name}' ({master.name}): no unit of the map matches this name")
        anchor[index] = unit
        if row[index] is None:
            row[index] = unit
    if not any(anchor):
        raise Failure(f"{netlist.path} has no cell with a hierarchical name")

    # pin sinks of every net
    sinks = {}
    drives = [[] for _ in range(count)]
    for index, pins in enumerate(netlist.connections):
        name, master = netlist.cells[index]
        for pin, bits in pins:
            direction = master.directions[pin]
            for bit in bits:
                if bit is None:
                    continue
                net = netlist.net(bit)
                if direction == "OUTPUT":
                    drives[index].append(net)
                else:
                    sinks.setdefault(net, []).append((index, pin in master.clock_pins, None))
    for port, declared in netlist.outputs.items():
        unit = unit_of_port(port)
        if unit is None:
            raise Failure(f"output port {port} has no unit in the port map")
        bits = [port] if declared is None else [f"{port}[{bit}]" for bit in bits_of(*declared)]
        for bit in bits:
            sinks.setdefault(netlist.net(bit), []).append((PORT, False, unit))

    graph = Graph(anchor, drives, sinks)
    fanout = graph.fanout
    drivers = graph.drivers

    # synthesis buffers a constant on its way to a port, where layout places a tie cell
    for index, pins in enumerate(netlist.connections):
        if row[index] is not None or anchor[index] is not None:
            continue
        sources = [driver for pin, bits in pins if netlist.cells[index][1].directions[pin] != "OUTPUT"
                   for bit in bits if bit is not None for driver in drivers.get(netlist.net(bit), [-1])]
        if sources and all(source >= 0 and row[source] == TIE_CELLS for source in sources):
            row[index] = TIE_CELLS

    # clock tree: reaches a clock pin, and nothing but clock pins
    free = graph.free = [anchor[index] is None and row[index] not in (TIE_CELLS, TAP_CELLS, FILL_CELLS)
                         for index in range(count)]
    data_side = [False] * count
    clock_side = [False] * count
    data_queue = deque()
    clock_queue = deque()
    for index in range(count):
        if not free[index]:
            continue
        for sink, clock, _ in fanout(index):
            if sink == PORT or (anchor[sink] is not None and not clock):
                if not data_side[index]:
                    data_side[index] = True
                    data_queue.append(index)
            elif clock and not clock_side[index]:
                clock_side[index] = True
                clock_queue.append(index)
    for side, queue in ((data_side, data_queue), (clock_side, clock_queue)):
        while queue:
            index = queue.popleft()
            for pins in netlist.connections[index]:
                pin, bits = pins
                if netlist.cells[index][1].directions[pin] == "OUTPUT":
                    continue
                for bit in bits:
                    if bit is None:
                        continue
                    for driver in drivers.get(netlist.net(bit), ()):
                        if free[driver] and not side[driver]:
                            side[driver] = True
                            queue.append(driver)
    for index in range(count):
        if free[index] and row[index] is None and clock_side[index] and not data_side[index]:
            row[index] = CLOCK_TREE

    # the rest by a breadth-first walk forward
    order = {unit: position for position, unit in enumerate(ROWS)}
    for index in range(count):
        if row[index] is not None:
            continue
        seen = {index}
        level = [index]
        winner = None
        while level and winner is None:
            tally = {}
            following = []
            for cell in level:
                for sink, _, unit in fanout(cell):
                    if sink == PORT:
                        tally[unit] = tally.get(unit, 0) + 1
                    elif anchor[sink] is not None:
                        tally[anchor[sink]] = tally.get(anchor[sink], 0) + 1
                    elif free[sink] and sink not in seen:
                        seen.add(sink)
                        following.append(sink)
            if tally:
                winner = min(tally, key=lambda unit: (-tally[unit], order[unit]))
            level = following
        row[index] = winner or NO_LOAD
    return row, added, graph


# parts of one unit; the first pattern that matches the start of a name gives its part
PART_MAPS = {
    "solver": {
        "parts": [
            "storage",
            "multiplier",
            "adder",
            "normalizer",
            "reciprocal",
            "pivot search",
            "sequencer",
            "scoreboard",
        ],
        "storage": "storage",
        "map": [
            (r"u_estimator\.u_solver\.entry\[", "storage"),
            (r"u_estimator\.u_solver\.(entry_(read|x_word|y_word|z_word)|z_carry)\b", "storage"),
            (r"u_estimator\.u_solver\.u_(mul|add)\.u_norm\.", "normalizer"),
            (r"u_estimator\.u_solver\.u_mul\.", "multiplier"),
            (r"u_estimator\.u_solver\.u_add\.", "adder"),
            (r"u_estimator\.u_solver\.u_reciprocal\.", "reciprocal"),
            (r"u_estimator\.u_solver\.(probe|best|first)_", "pivot search"),
            (r"u_estimator\.u_solver\.(pending|quotient_pending|accumulate_issued)\b", "scoreboard"),
            (r"u_estimator\.u_solver\.(state|step|count|k|r|i|j|l|building_b|row_order|op|op_valid)\b", "sequencer"),
            (r"u_estimator\.u_solver\.(issue_phase|flight|flight_valid)\b", "sequencer"),
            (r"u_estimator\.u_solver\.(done|outcome|metric|metric_ready|metric_shift|ratio_re|ratio_valid)\b",
             "sequencer"),
            (r"u_estimator\.u_solver\.(read|step)_(valid|tap|re|im|shift|old)\b", "sequencer"),
            (r"u_estimator\.u_solver\.coef_out\b", "sequencer"),
            (r"u_estimator\.u_solver_gate\.", "sequencer"),
        ],
        # registers read through multiplexers, the match naming one word
        "multiplexed": r"u_estimator\.u_solver\.entry\[\d+\]",
        # registers whose whole fan-out to the next registers is the part's own
        "cones": [
            (r"u_estimator\.u_solver\.(pending|quotient_pending|accumulate_issued)\b", "scoreboard", "stall logic"),
        ],
    },
}

REGISTERS = "registers"
WRITE_LOGIC = "write logic"
SELECT_LOGIC = "read select logic"
AFTER_READ = "after the read multiplexer"


def part_by_name(name, part_map):
    for pattern, part in part_map["map"]:
        if re.match(pattern, name):
            return part
    return None


def fanout_cone(graph, starts):
    cone = [False] * len(graph.drives)
    queue = deque(starts)
    while queue:
        for sink, _, _ in graph.fanout(queue.popleft()):
            if sink != PORT and graph.free[sink] and not cone[sink]:
                cone[sink] = True
                queue.append(sink)
    return cone


def input_drivers(netlist, graph, index):
    master = netlist.cells[index][1]
    for pin, bits in netlist.connections[index]:
        if master.directions[pin] != "OUTPUT":
            for bit in bits:
                if bit is not None:
                    yield from graph.drivers.get(netlist.net(bit), ())


def attribute_parts(netlist, row, graph, unit, part_map):
    count = len(netlist.cells)
    members = [row[index] == unit for index in range(count)]
    storage = part_map["storage"]
    order = {name: position for position, name in enumerate(part_map["parts"])}
    part = [None] * count
    detail = [None] * count

    # named cells by the part map
    words = {}
    for index, (name, master) in enumerate(netlist.cells):
        if not members[index] or graph.anchor[index] is None:
            continue
        part[index] = part_by_name(name, part_map)
        if part[index] is None:
            raise Failure(f"cell '{name}' ({master.name}): no part of the {unit} map matches this name")
        detail[index] = REGISTERS if master.clock_pins else None
        match = re.match(part_map["multiplexed"], name)
        if match:
            words[index] = match.group(0)
    if not any(part):
        raise Failure(f"{netlist.path} has no named cell of the {unit}")

    # every other cell goes to the part whose registers it reaches first
    def walk(index):
        seen = {index}
        level = [index]
        while level:
            tally = {}
            following = []
            for cell in level:
                for sink, _, _ in graph.fanout(cell):
                    if sink == PORT:
                        continue
                    if graph.anchor[sink] is not None:
                        if part[sink] is not None:
                            tally[part[sink]] = tally.get(part[sink], 0) + 1
                    elif graph.free[sink] and sink not in seen:
                        seen.add(sink)
                        following.append(sink)
            if tally:
                return min(tally, key=lambda name: (-tally[name], order[name]))
            level = following
        return None

    destination = [walk(index) if members[index] and part[index] is None else None for index in range(count)]

    # read cells: the fan-out of the multiplexed registers to the next registers,
    # less the hold and write multiplexers that lead back to them
    cone = fanout_cone(graph, words)
    read = [cone[index] and destination[index] not in (None, storage) for index in range(count)]

    # the words behind each read cell as a bit mask; a read cell with an input
    # that already carries all of them is operand logic after the multiplexer
    # (a conjugate, a magnitude), and goes to the part that reads it
    position = {word: bit for bit, word in enumerate(sorted(set(words.values())))}
    behind = {}
    for start in range(count):
        if not read[start] or start in behind:
            continue
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if index in behind:
                continue
            if not expanded:
                stack.append((index, True))
                stack += [(driver, False) for driver in input_drivers(netlist, graph, index)
                          if read[driver] and driver not in behind]
                continue
            mask = 0
            for driver in input_drivers(netlist, graph, index):
                if driver in words:
                    mask |= 1 << position[words[driver]]
                elif read[driver]:
                    mask |= behind.get(driver, 0)
            behind[index] = mask
    after = [read[index] and behind[index] != 0
             and any(read[driver] and behind[driver] == behind[index] for driver in input_drivers(netlist, graph, index))
             for index in range(count)]
    read = [read[index] and not after[index] for index in range(count)]

    # select logic: cells that reach no register, macro or port but through a read cell
    escapes = [False] * count
    queue = deque()
    for index in range(count):
        if graph.free[index] and not read[index]:
            if any(sink == PORT or not graph.free[sink] for sink, _, _ in graph.fanout(index)):
                escapes[index] = True
                queue.append(index)
    while queue:
        for driver in input_drivers(netlist, graph, queue.popleft()):
            if graph.free[driver] and not read[driver] and not escapes[driver]:
                escapes[driver] = True
                queue.append(driver)

    claimed = [(fanout_cone(graph, [index for index in range(count) if part[index] == owner
                                    and re.match(pattern, netlist.cells[index][0])]), owner, label)
               for pattern, owner, label in part_map["cones"]]

    for index in range(count):
        if not members[index] or part[index] is not None:
            continue
        if read[index]:
            part[index] = storage
            detail[index] = f"read, to {destination[index]}"
            continue
        if words and not escapes[index]:
            part[index] = storage
            detail[index] = SELECT_LOGIC
            continue
        if destination[index] is None:
            name, master = netlist.cells[index]
            raise Failure(f"cell '{name}' ({master.name}) of the {unit} reaches no register of its parts")
        part[index] = destination[index]
        detail[index] = AFTER_READ if after[index] else WRITE_LOGIC if destination[index] == storage else None
        for owned, owner, label in claimed:
            if owned[index] and destination[index] != owner:
                part[index] = owner
                detail[index] = label
                break
    return part, detail


def part_rows(part_map):
    storage = part_map["storage"]
    rows = []
    for name in part_map["parts"]:
        rows.append((name, None))
        if name == storage:
            rows += [(name, REGISTERS), (name, WRITE_LOGIC)]
            rows += [(name, f"read, to {other}") for other in part_map["parts"] if other != storage]
            rows.append((name, SELECT_LOGIC))
    return rows


def tally_parts(netlist, part, detail, part_map):
    table = {key: [0, 0, 0.0] for key in part_rows(part_map)}
    for index, (name, master) in enumerate(netlist.cells):
        if part[index] is None:
            continue
        keys = [(part[index], None)]
        if part[index] == part_map["storage"]:
            keys.append((part[index], detail[index]))
        for key in keys:
            entry = table[key]
            entry[0] += 1
            entry[1] += bool(master.clock_pins)
            entry[2] += master.area
    return table


def write_part_list(path, netlist, part, detail):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cell", "master", "part", "detail"])
        for index, (name, master) in enumerate(netlist.cells):
            if part[index] is not None:
                writer.writerow([name, master.name, part[index], detail[index] or ""])


def write_part_tables(unit, part_map, columns, csv_path, text_path):
    header = ["part"]
    for label, _, _ in columns:
        header += [f"{label} cells", f"{label} clocked", f"{label} area um2"]

    lines = []
    for key in part_rows(part_map):
        name, sub = key
        if sub is not None and all(table[key][0] == 0 for _, table, _ in columns):
            continue
        lines.append([f"  {sub}" if sub else name] + [value for _, table, _ in columns for value in table[key]])
    totals = [f"{unit}, sum of parts"]
    reference = [f"{unit} in the unit table"]
    for _, table, unit_entry in columns:
        totals += [sum(table[(name, None)][position] for name in part_map["parts"]) for position in range(3)]
        reference += [unit_entry[0], "", unit_entry[1]]
    body = lines + [None, totals, reference]

    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        for line in body:
            if line:
                writer.writerow([line[0].strip()] + [f"{value:.2f}" if isinstance(value, float) else value
                                                     for value in line[1:]])

    def shown(value):
        if isinstance(value, float):
            return f"{value:,.1f}"
        if isinstance(value, int):
            return f"{value:,}"
        return value

    cells = [[shown(value) for value in line] if line else None for line in [header] + body]
    widths = [max(len(line[column]) for line in cells if line) for column in range(len(header))]
    with open(text_path, "w") as handle:
        for line in cells:
            if line is None:
                handle.write("  ".join("-" * width for width in widths) + "\n")
                continue
            parts = [line[0].ljust(widths[0])]
            parts += [value.rjust(widths[column + 1]) for column, value in enumerate(line[1:])]
            handle.write("  ".join(parts).rstrip() + "\n")


def read_def_components(path):
    text = open_text(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path} has no COMPONENTS section")
    components = {}
    for part in section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", part)
        if match:
            components[match.group(1).replace("\\", "")] = match.group(2)
    if len(components) != int(section.group(1)):
        raise Failure(f"{path} declares {section.group(1)} components and holds {len(components)}")
    return components


def tally_rows(netlist, row, added):
    table = {name: [0, 0.0, 0] for name in ROWS}
    for index, (name, master) in enumerate(netlist.cells):
        entry = table[row[index]]
        entry[0] += 1
        entry[1] += master.area
        entry[2] += added[index]
    return table


def write_cell_list(path, netlist, row, added):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cell", "master", "row", "added in layout"])
        for index, (name, master) in enumerate(netlist.cells):
            writer.writerow([name, master.name, row[index], int(added[index])])


def layout_only(path, netlist, masters):
    components = read_def_components(path)
    in_netlist = {name for name, _ in netlist.cells}
    missing = sorted(in_netlist - set(components))
    if missing:
        raise Failure(f"{len(missing)} cells of {netlist.path} are not in {path} (first: {', '.join(missing[:5])})")
    table = {TAP_CELLS: [0, 0.0, 0], FILL_CELLS: [0, 0.0, 0]}
    for name, master_name in components.items():
        if name in in_netlist:
            continue
        master = masters.get(master_name)
        if master is None:
            raise Failure(f"{path}: component '{name}' is a {master_name}, which no LEF given defines")
        if master.cell_class == "CORE WELLTAP":
            entry = table[TAP_CELLS]
        elif master.cell_class.startswith("CORE SPACER"):
            entry = table[FILL_CELLS]
        else:
            raise Failure(f"{path}: component '{name}' ({master_name}) is not in {netlist.path}")
        entry[0] += 1
        entry[1] += master.area
        entry[2] += 1
    return table


def labelled(values, option):
    pairs = []
    for value in values:
        label, separator, path = value.partition("=")
        if not separator or not label or not path:
            raise Failure(f"{option} takes LABEL=PATH, not '{value}'")
        pairs.append((label, path))
    return pairs


def write_tables(columns, csv_path, text_path):
    header = ["unit"]
    for label, _, _ in columns:
        header += [f"{label} cells", f"{label} area um2", f"{label} added in layout"]

    lines = []
    for name in ROWS:
        if all(table[name][0] == 0 for _, table, _ in columns):
            continue
        lines.append([name] + [value for _, table, _ in columns for value in table[name]])

    def total(names):
        values = []
        for _, table, _ in columns:
            values += [sum(table[name][position] for name in names) for position in range(3)]
        return values

    standard = [name for name in ROWS if name not in (MACROS, TAP_CELLS, FILL_CELLS)]
    totals = [
        ["standard cells"] + total(standard),
        ["all cells"] + total(ROWS),
    ]
    extra = []
    for name in (TAP_CELLS, FILL_CELLS):
        values = []
        shown = False
        for _, _, layout in columns:
            entry = layout.get(name) if layout else None
            values += entry if entry else ["", "", ""]
            shown = shown or bool(entry and entry[0])
        if shown:
            extra.append([f"{name} in the layout only"] + values)

    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        for line in lines + totals + extra:
            writer.writerow([f"{value:.2f}" if isinstance(value, float) else value for value in line])

    def shown(value):
        if isinstance(value, float):
            return f"{value:,.1f}"
        if isinstance(value, int):
            return f"{value:,}"
        return value

    # a column of added cells that holds only zeros is left out of the text
    body = lines + [None] + totals + ([None] + extra if extra else [])
    kept = [0] + [column for column in range(1, len(header))
                  if column % 3 != 0 or any(line and line[column] for line in body)]
    cells = [[shown(line[column]) for column in kept] if line else None for line in [header] + body]
    header = [header[column] for column in kept]
    widths = [max(len(line[column]) for line in cells if line) for column in range(len(header))]
    with open(text_path, "w") as handle:
        for line in cells:
            if line is None:
                handle.write("  ".join("-" * width for width in widths) + "\n")
                continue
            parts = [line[0].ljust(widths[0])]
            parts += [value.rjust(widths[column + 1]) for column, value in enumerate(line[1:])]
            handle.write("  ".join(parts).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", action="append", required=True, metavar="LABEL=PATH",
                        help="a flat netlist and the label of its columns; once or more")
    parser.add_argument("--def", dest="def_files", action="append", default=[], metavar="LABEL=PATH",
                        help="the layout of a labelled netlist, for its tap, fill and decap cells")
    parser.add_argument("--lef", action="append", required=True, help="LEF of every master used")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty that marks clock pins the LEF leaves out")
    parser.add_argument("--names-from", metavar="LABEL",
                        help="the synthesized netlist: a cell of another that it lacks must have a layout name")
    parser.add_argument("--cells-dir", help="folder for a list of every cell with its row, one file per label")
    parser.add_argument("--parts", metavar="UNIT",
                        help="split this unit into its parts and write that table in place of the unit table")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--text", required=True)
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        read_liberty_clocks(args.liberty, masters)
        layouts = dict(labelled(args.def_files, "--def"))
        netlists = labelled(args.netlist, "--netlist")
        if args.names_from and args.names_from not in dict(netlists):
            raise Failure(f"--names-from {args.names_from} names no netlist")
        if args.parts and args.parts not in PART_MAPS:
            raise Failure(f"no part map for unit '{args.parts}'")
        columns = []
        part_columns = []
        names = {}
        for label, path in netlists:
            netlist = read_netlist(path, masters)
            for name, master in netlist.cells:
                if master.cell_class.startswith("BLOCK") and not master.clock_pins:
                    raise Failure(f"macro {master.name} has no clock pin in the LEF or Liberty given")
            row, added, graph = attribute(netlist)
            table = tally_rows(netlist, row, added)
            if args.cells_dir:
                write_cell_list(f"{args.cells_dir}/{label}_cells.csv", netlist, row, added)
            if args.parts:
                part_map = PART_MAPS[args.parts]
                part, detail = attribute_parts(netlist, row, graph, args.parts, part_map)
                parts = tally_parts(netlist, part, detail, part_map)
                summed = sum(parts[(name, None)][0] for name in part_map["parts"])
                if summed != table[args.parts][0]:
                    raise Failure(f"{label}: the parts hold {summed} cells and the {args.parts} row {table[args.parts][0]}")
                part_columns.append((label, parts, table[args.parts]))
                if args.cells_dir:
                    write_part_list(f"{args.cells_dir}/{label}_parts.csv", netlist, part, detail)
            layout = layout_only(layouts.pop(label), netlist, masters) if label in layouts else None
            columns.append((label, table, layout))
            names[label] = {name: added[index] for index, (name, _) in enumerate(netlist.cells)}
            standard = sum(table[name][0] for name in ROWS if name not in (MACROS, TAP_CELLS, FILL_CELLS))
            print(f"{label}: {path}, {len(netlist.cells):,} cells, {standard:,} of them standard cells")
        if layouts:
            raise Failure(f"--def labels with no netlist: {', '.join(layouts)}")
        if args.names_from:
            reference = names[args.names_from]
            for label, cells in names.items():
                if label == args.names_from:
                    continue
                new = [name for name in cells if name not in reference]
                unmarked = [name for name in new if not cells[name]]
                if unmarked:
                    raise Failure(f"{len(unmarked)} cells of {label} are not in {args.names_from} and have no "
                                  f"layout name (first: {', '.join(unmarked[:5])}), so the added column is short")
                print(f"{label}: {len(new):,} cells not in {args.names_from}, every one with a layout name")
        if args.parts:
            write_part_tables(args.parts, PART_MAPS[args.parts], part_columns, args.csv, args.text)
        else:
            write_tables(columns, args.csv, args.text)
    except Failure as failure:
        sys.stdout.flush()
        print(f"FAIL: {failure}", file=sys.stderr)
        return 1
    print(open(args.text).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
