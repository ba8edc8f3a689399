#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# nominal conditions of each corner's cell libraries
CORNERS = {"SS": {"nom_voltage": 0.63, "nom_temperature": 100.0},
           "FF": {"nom_voltage": 0.77, "nom_temperature": 0.0}}
SIDES = ("west", "north", "east", "south")

# timing models of each mode, by the prefix of their labels and names
MODELS = {"func": "", "shift": "shift "}

# largest clock-to-output at FF as a share of the same arc at SS
FAST_RATIO = 0.9


class Failures:
    def __init__(self):
        self.messages = []

    def check(self, condition, message):
        if not condition:
            self.messages.append(message)
        return condition


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if int(msb) > int(lsb) else 1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


def netlist_ports(path, top):
    text = path.read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise ValueError(f"no module {top} in {path}")
    end = text.index("endmodule", start.end())
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, msb, lsb, names in declaration.findall(text[start.end():end]):
        for name in names.split(","):
            for bit in expand(name.strip(), msb or None, lsb or None):
                ports[bit] = direction
    return ports


def def_die(path):
    units = die = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                break
    if units is None or die is None or len(die) != 4:
        raise ValueError(f"no units or rectangular die area in {path}")
    return (die[2] - die[0]) / units, (die[3] - die[1]) / units


def lef_macro(path, top):
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no macro {top} in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"no SIZE in macro {top} of {path}")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        layers = set()
        rectangles = 0
        for layer, shapes in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", pin_body, re.S):
            count = len(re.findall(r"\bRECT\b", shapes))
            if count:
                layers.add(layer)
                rectangles += count
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1).upper() if use else "SIGNAL",
                      "layers": layers, "rectangles": rectangles}
    return (float(size.group(1)), float(size.group(2))), pins


def def_supply_shapes(path):
    shapes = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("PINS "):
                inside = True
                continue
            if line.startswith("END PINS"):
                break
            if not inside:
                continue
            pin = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)\s+\+\s+SPECIAL", line)
            if pin:
                current = pin.group(1)
                shapes[current] = 0
            elif line.lstrip().startswith("- "):
                current = None
            elif current and re.search(r"\+\s+LAYER\s+M7\b", line):
                shapes[current] += 1
    return shapes


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []


def liberty_groups(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+)')
    tokens = []
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"cannot read {path} near character {position}")
            break
        tokens.append(match.group(1))
        position = match.end()

    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            value = []
            index += 2
            while tokens[index] != ";":
                value.append(tokens[index].strip('"'))
                index += 1
            stack[-1].attributes[word] = " ".join(value)
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            args = [item.strip('"') for item in tokens[index + 2:close] if item != ","]
            following = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if following == "{":
                group = Group(word, args)
                stack[-1].children.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attributes.setdefault(word, args)
                index = close + 2 if following == ";" else close + 1
            continue
        raise ValueError(f"cannot read {path} at '{word}'")
    if len(stack) != 1:
        raise ValueError(f"unbalanced braces in {path}")
    return root


def liberty_view(path, top):
    root = liberty_groups(path)
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    cells = [group for group in library.children if group.kind == "cell" and group.args == [top]]
    if len(cells) != 1:
        raise ValueError(f"{path} has no single cell {top}")

    pins = {}
    arcs = {}

    def read_pin(pin, inherited):
        direction = pin.attributes.get("direction", inherited)
        for name in pin.args:
            pins[name] = direction
            for timing in (group for group in pin.children if group.kind == "timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                if kind not in ("rising_edge", "falling_edge"):
                    continue
                side = "early" if "sdf_cond" in timing.attributes else "late"
                values = []
                for table in timing.children:
                    if table.kind in ("cell_rise", "cell_fall"):
                        for row in table.attributes.get("values", []):
                            values += [float(number) for number in row.split(",")]
                if values:
                    key = (name, timing.attributes.get("related_pin"), kind, side)
                    arcs[key] = min(values)

    for group in cells[0].children:
        if group.kind == "pin":
            read_pin(group, None)
        elif group.kind == "bus":
            for pin in (child for child in group.children if child.kind == "pin"):
                read_pin(pin, group.attributes.get("direction"))

    conditions = {}
    for name in ("nom_voltage", "nom_temperature"):
        if name in library.attributes:
            conditions[name] = float(library.attributes[name])
    for group in library.children:
        if group.kind == "operating_conditions":
            for name in ("voltage", "temperature"):
                if name in group.attributes:
                    conditions[f"operating_{name}"] = float(group.attributes[name])
    return library.args[0], pins, arcs, conditions


def spef_ports(path):
    listed = set()
    connected = set()
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*"):
                word = line.split()[0] if line.split() else ""
                if word in ("*PORTS", "*NAME_MAP", "*CONN", "*CAP", "*RES", "*END", "*D_NET"):
                    section = word
                if word == "*P" and section == "*CONN":
                    connected.add(line.split()[1].replace("\\", ""))
                continue
            if section == "*PORTS" and line.strip():
                listed.add(line.split()[0].replace("\\", ""))
    return listed, connected


# commands that need a reason in the comment block right above them. A run
# of the same exception shares one block, and port budgets share one over
# the lines that set up their group.
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis")
BUDGETS = ("set_input_delay", "set_output_delay")
FORBIDDEN = ((re.compile(r"^\s*source\b"), "it sources a file"),
             (re.compile(r"::env\b|\benv\("), "it reads the environment"),
             (re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b"), "it asks for the mean clock arrival"))


def sdc_commands(code):
    return re.findall(r"(?:^|[;{\[])\s*(set_\w+)\b", code)


def in_group(command, line):
    if not line or line.startswith("#"):
        return False
    found = sdc_commands(line)
    if command in BUDGETS:
        return not set(found) & set(EXCEPTIONS)
    return found[:1] == [command]


def sdc_problems(text):
    # logical lines, each continued line joined to its first
    lines = []
    for number, line in enumerate(text.splitlines(), 1):
        if lines and lines[-1][1].endswith("\\"):
            lines[-1] = (lines[-1][0], lines[-1][1][:-1] + " " + line.strip())
        else:
            lines.append((number, line.strip()))

    problems = []
    for index, (number, line) in enumerate(lines):
        if line.startswith("#"):
            continue
        for pattern, message in FORBIDDEN:
            if pattern.search(line):
                problems.append(f"{message} (line {number})")
        for command in sdc_commands(line):
            if command not in EXCEPTIONS + BUDGETS:
                continue
            above = index - 1
            while above >= 0 and in_group(command, lines[above][1]):
                above -= 1
            reason = lines[above][1] if above >= 0 else ""
            if not reason.startswith("#") or not reason.lstrip("#").strip():
                problems.append(f"{command} on line {number} has no reason in a comment above it")
    return problems


def pin_order(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="layout", required=True, type=Path)
    args = parser.parse_args()

    top = args.top
    views = args.views
    failures = Failures()
    expected = {
        "netlist": views / f"{top}.v",
        "gds": views / f"{top}.gds",
        "lef": views / f"{top}.lef",
        "pins": views / f"{top}_pins.csv",
        "func layout sdc": views / f"{top}_func_layout.sdc",
        "shift layout sdc": views / f"{top}_shift_layout.sdc",
    }
    for corner in CORNERS:
        for mode, prefix in MODELS.items():
            expected[f"{prefix}{corner} liberty"] = views / f"{top}_{prefix.replace(' ', '_')}{corner}.lib"
            expected[f"{mode} {corner} sdc"] = views / f"{top}_{mode}_{corner}.sdc"
        expected[f"{corner} spef"] = views / f"{top}_{corner}.spef"
    for label, path in list(expected.items()) + [("def", args.layout)]:
        if not failures.check(path.is_file() and path.stat().st_size > 0, f"{label}: {path} is missing or empty"):
            print(f"FAIL {label}: {path} is missing or empty")
    if failures.messages:
        print(f"views: FAIL, {len(failures.messages)} problems")
        return 1

    ports = netlist_ports(expected["netlist"], top)
    failures.check(len(ports) > 0, f"netlist: no ports in module {top}")
    print(f"netlist: {len(ports)} ports")

    # abstract
    (width, height), lef_pins = lef_macro(expected["lef"], top)
    die_width, die_height = def_die(args.layout)
    failures.check(abs(width - die_width) < 0.001 and abs(height - die_height) < 0.001,
                   f"lef: size {width} x {height} um, the die is {die_width} x {die_height} um")
    for port, direction in ports.items():
        pin = lef_pins.get(port)
        if failures.check(pin is not None, f"lef: no pin {port}"):
            failures.check(pin["direction"] == direction,
                           f"lef: pin {port} is {pin['direction']}, the netlist has {direction}")
    signal_pins = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for extra in sorted(signal_pins - set(ports)):
        failures.check(False, f"lef: pin {extra} is no port of the netlist")
    straps = def_supply_shapes(args.layout)
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(supply)
        if failures.check(pin is not None and pin["use"] == use, f"lef: no {use.lower()} pin {supply}"):
            failures.check(pin["layers"] == {"M7"} and pin["rectangles"] == straps.get(supply, -1) > 0,
                           f"lef: {supply} has {pin['rectangles']} shapes on {sorted(pin['layers'])}, "
                           f"the layout has {straps.get(supply, 0)} straps on M7")
    print(f"lef: {width} x {height} um, {len(lef_pins)} pins")

    # timing models
    for mode, prefix in MODELS.items():
        models = {}
        for corner, conditions in CORNERS.items():
            label = f"{prefix}{corner} liberty"
            name, pins, arcs, found = liberty_view(expected[label], top)
            models[corner] = arcs
            library = f"{top}_{prefix.replace(' ', '_')}{corner}"
            failures.check(name == library, f"{label}: library is named {name}")
            for port, direction in ports.items():
                if failures.check(port in pins, f"{label}: no pin {port}"):
                    failures.check(pins[port] == direction,
                                   f"{label}: pin {port} is {pins[port]}, the netlist has {direction}")
            for key, value in conditions.items():
                failures.check(key in found and abs(found[key] - value) < 1e-6,
                               f"{label}: {key} is {found.get(key)}, the corner's is {value}")
            operating = {key: found[key] for key in ("operating_voltage", "operating_temperature") if key in found}
            for key, value in operating.items():
                nominal = conditions["nom_" + key.split("_")[1]]
                failures.check(abs(value - nominal) < 1e-6, f"{label}: {key} is {value}, the corner's is {nominal}")
            print(f"{label}: {name}, {len(pins)} pins, {len(arcs)} clocked output arcs, "
                  f"{found.get('nom_voltage')} V, {found.get('nom_temperature')} C")

        # a fast model written with the slow corner loaded keeps the slow
        # clock-to-output within about 1%, where a true one is near half of it
        common = sorted(set(models["SS"]) & set(models["FF"]))
        failures.check(len(common) > 0, f"{prefix}liberty: no clocked output arc in both corners")
        slower = [key for key in common if models["FF"][key] > FAST_RATIO * models["SS"][key]]
        for key in slower[:5]:
            failures.check(False, f"{prefix}liberty: {key[0]} from {key[1]} ({key[3]}) is {models['FF'][key]} ps at FF "
                                  f"and {models['SS'][key]} ps at SS")
        if len(slower) > 5:
            failures.check(False, f"{prefix}liberty: {len(slower) - 5} more arcs at FF above {FAST_RATIO} of their SS value")
        if common:
            ratios = [models["FF"][key] / models["SS"][key] for key in common]
            print(f"{prefix}liberty: {len(common)} arcs in both corners, FF over SS from {min(ratios):.2f} to {max(ratios):.2f}")

    # parasitics
    for corner in CORNERS:
        listed, connected = spef_ports(expected[f"{corner} spef"])
        missing = [port for port in ports if port not in listed or port not in connected]
        failures.check(not missing, f"{corner} spef: {len(missing)} ports without a net, such as {missing[:3]}")
        print(f"{corner} spef: {len(listed)} ports listed, {len(connected)} on nets")

    # constraints
    for mode in ("func", "shift"):
        for corner in CORNERS:
            text = expected[f"{mode} {corner} sdc"].read_text()
            failures.check("create_clock" in text, f"{mode} {corner} sdc: no clock is created")
            for problem in sdc_problems(text):
                failures.check(False, f"{mode} {corner} sdc: {problem}")
        text = expected[f"{mode} layout sdc"].read_text()
        failures.check("create_clock" in text, f"{mode} layout sdc: no clock is created")
        failures.check(re.search(r"^\s*source\b", text, re.M) is None, f"{mode} layout sdc: it still sources a file")
        failures.check("set_input_delay" in text and "set_output_delay" in text,
                       f"{mode} layout sdc: the port budgets are missing")

    # pin order
    rows = pin_order(expected["pins"])
    names = [row["port"] for row in rows]
    failures.check(len(names) == len(set(names)), "pin order: a port is listed twice")
    failures.check(set(names) == set(ports), f"pin order: {len(set(ports) ^ set(names))} ports differ from the netlist")
    for row in rows:
        failures.check(row["side"] in SIDES, f"pin order: {row['port']} has no side")
        pin = lef_pins.get(row["port"])
        if pin is not None:
            failures.check(pin["layers"] == {row["layer"]},
                           f"pin order: {row['port']} is on {row['layer']}, the lef has {sorted(pin['layers'])}")
    print(f"pin order: {len(rows)} ports, " + ", ".join(
        f"{sum(row['side'] == side for row in rows)} {side}" for side in SIDES))

    for message in failures.messages:
        print(f"FAIL {message}")
    if failures.messages:
        print(f"views: FAIL, {len(failures.messages)} problems")
        return 1
    print("views: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL cannot read the views: {error}")
        print("views: FAIL")
        sys.exit(1)
