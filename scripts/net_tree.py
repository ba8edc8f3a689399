#!/usr/bin/env python3
"""The buffer tree of one net of wasaga_iqc and the pins that it reaches, from a netlist or a DEF.

The net is followed through buffers (BUF and HB cells) down to the first pin
of any other cell. The report gives the driver, the buffers, the load pins by
master and pin, the load cells by unit and, from a DEF, the box that holds the
loads and the driver's place. The registers one gate behind the loads are
counted too, since a synchronous reset reaches its registers through the gate
ahead of each data pin.
"""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC)")
FLAVOR = re.compile(r"_ASAP7_75t_\w+$")
VERILOG_CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(\s*$")
VERILOG_PIN = re.compile(r"^\s*\.(\w+)\s*\(\s*(.*?)\s*\)\s*,?\s*$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def unescape(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_verilog(path):
    cells = {}
    current = None
    for line in open(path):
        match = VERILOG_CELL.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            current = unescape(match.group(2))
            cells[current] = [match.group(1), {}, None]
            continue
        if current:
            pin = VERILOG_PIN.match(line)
            if pin:
                cells[current][1][pin.group(1)] = unescape(pin.group(2))
            elif line.strip().startswith(");"):
                current = None
    if not cells:
        fail(f"no cell instances in {path}")
    return cells, 1


def read_def(path):
    text = open(path).read()
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        fail(f"{path} has no END DESIGN line, so it was cut short")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not components or not nets:
        fail(f"{path} lacks its UNITS, COMPONENTS or NETS section")
    cells = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", components.group(2), re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        location = (int(place.group(1)), int(place.group(2))) if place else None
        cells[unescape(match.group(1))] = [match.group(2), {}, location]
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", nets.group(2), re.M | re.S):
        name = unescape(match.group(1))
        connections = match.group(2).split("+")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            inst = unescape(inst)
            if inst in cells:
                cells[inst][1][pin] = name
    return cells, int(units.group(1))


def read_units(path):
    units = {}
    with open(path) as stream:
        reader = csv.DictReader(stream)
        if not reader.fieldnames or not {"cell", "row"} <= set(reader.fieldnames):
            fail(f"{path} lacks the columns cell and row")
        for row in reader:
            units[unescape(row["cell"])] = row["row"]
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="a Verilog netlist (.v) or a DEF")
    parser.add_argument("--net", action="append", required=True, help="net at the root of a tree")
    parser.add_argument("--units", help="cell list of make unit-cells (cell,row columns)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        open(args.layout).close()
    except OSError as error:
        fail(f"cannot read {args.layout}: {error.strerror}")
    cells, scale = read_verilog(args.layout) if args.layout.endswith(".v") else read_def(args.layout)
    units = read_units(args.units) if args.units else {}

    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins, _) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, master, pin)
            else:
                loads[net].append((name, master, pin))

    lines = [f"layout {args.layout}"]
    for root in args.net:
        if root not in drivers:
            fail(f"no driver of net {root} in {args.layout}")
        driver, driver_master, driver_pin = drivers[root]
        buffers = []
        reached = []
        pending = [root]
        while pending:
            net = pending.pop()
            for name, master, pin in loads[net]:
                output = cells[name][1].get("Y")
                if BUFFER.match(master) and output:
                    buffers.append((name, master))
                    pending.append(output)
                else:
                    reached.append((name, master, pin))
        if not reached:
            fail(f"net {root} reaches no pin")

        lines.append("")
        lines.append(f"net {root}: driver {driver} ({driver_master}, pin {driver_pin})")
        input_net = cells[driver][1].get("A")
        if input_net in drivers:
            above = drivers[input_net]
            lines.append(f"  the driver's input {input_net} comes from {above[0]} ({above[1]}, pin {above[2]})")
        lines.append(f"  {len(reached)} load pins on {len(set(name for name, _, _ in reached))} cells, "
                     f"through {len(buffers)} buffers")
        if buffers:
            masters = Counter(FLAVOR.sub("", master) for _, master in buffers)
            lines.append("  buffers: " + ", ".join(f"{name} {count}" for name, count in sorted(masters.items())))
        kinds = Counter(FLAVOR.sub("", master) + "." + pin for _, master, pin in reached)
        lines.append("  load pins: " + ", ".join(f"{name} {count}" for name, count in kinds.most_common(10)))

        registers = set()
        for name, _, _ in reached:
            for pin, net in cells[name][1].items():
                if pin in OUTPUT_PINS:
                    registers.update(reader for reader, master, _ in loads[net] if REGISTER.match(master))
        lines.append(f"  registers one gate behind the loads: {len(registers)}")

        if units:
            unknown = [name for name, _, _ in reached if name not in units]
            if unknown:
                fail(f"{len(unknown)} load cells are not in {args.units}, such as {unknown[0]}")
            by_unit = Counter(units[name] for name, _, _ in reached)
            lines.append("  load pins by unit: " + ", ".join(f"{unit} {count}" for unit, count in by_unit.most_common()))

        places = [cells[name][2] for name, _, _ in reached if cells[name][2]]
        if places and cells[driver][2]:
            xs = [x / scale for x, _ in places]
            ys = [y / scale for _, y in places]
            dx, dy = cells[driver][2][0] / scale, cells[driver][2][1] / scale
            lines.append(f"  loads within x {min(xs):.1f} to {max(xs):.1f} um, y {min(ys):.1f} to {max(ys):.1f} um "
                         f"(half perimeter {max(xs) - min(xs) + max(ys) - min(ys):.0f} um), driver at ({dx:.1f}, {dy:.1f})")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"PASS: {len(args.net)} nets traced in {args.layout}")


if __name__ == "__main__":
    main()
