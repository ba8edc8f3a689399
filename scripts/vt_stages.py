#!/usr/bin/env python3
"""SLVT cells of wasaga_iqc stage by stage, from the synthesized netlist and the stage layouts.

Cells keep their names from synthesis to the final layout, so each stage is
compared with the one before it: a cell that changes flavor was swapped by
that stage, a name that appears was added by it. The cells of the last stage
are then counted by the stage that made them SLVT, by unit and by master.
Physical cells (taps, fill, decaps) and macros are left out, as the SLVT share
check leaves them out.
"""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

FLAVOR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(\s*$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def flavor_of(master):
    if PHYSICAL.match(master):
        return None
    match = FLAVOR.search(master)
    return match.group(1) if match else None


def unescape(name):
    return name.lstrip("\\").replace("\\", "")


def read_def(path):
    text = open(path).read()
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        fail(f"{path} has no END DESIGN line, so it was cut short")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    cells = {}
    listed = 0
    for part in section.group(2).split(";"):
        part = part.strip()
        if not part:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)", part)
        if not match:
            fail(f"cannot read the component '{part[:80]}' of {path}")
        listed += 1
        cells[unescape(match.group(1))] = match.group(2)
    if listed != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {listed}")
    return cells


def read_verilog(path):
    cells = {}
    for line in open(path):
        match = VERILOG_CELL.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            cells[unescape(match.group(2).strip())] = match.group(1)
    if not cells:
        fail(f"no cell instances in {path}")
    return cells


def read_units(path):
    units = {}
    with open(path) as stream:
        reader = csv.DictReader(stream)
        if not reader.fieldnames or not {"cell", "row"} <= set(reader.fieldnames):
            fail(f"{path} lacks the columns cell and row")
        for row in reader:
            units[unescape(row["cell"])] = row["row"]
    return units


SLACK_BINS = [(25.0, "<25"), (50.0, "25-50"), (100.0, "50-100"), (200.0, "100-200"), (float("inf"), ">=200")]


def read_slack(path, cells):
    slack = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            fail(f"{path} line {number} has {len(fields)} fields where 3 are expected")
        name, master, value = unescape(fields[0]), fields[1], fields[2]
        if cells.get(name) != master:
            fail(f"{path} line {number}: {name} is {master} there and {cells.get(name)} in the layout")
        if value == "untimed":
            slack[name] = None
        else:
            try:
                slack[name] = float(value)
            except ValueError:
                fail(f"{path} line {number}: '{value}' is no slack")
    return slack


def slack_bin(value):
    if value is None:
        return "untimed"
    for limit, label in SLACK_BINS:
        if value < limit:
            return label


def kind(master):
    return re.sub(r"(x[0-9p]+\w*)?_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", action="append", required=True,
                        help="LABEL=FILE in flow order, a DEF or a Verilog netlist (.v)")
    parser.add_argument("--units", help="cell list of make unit-cells for the last stage (cell,row columns)")
    parser.add_argument("--slack", help="cell, master and setup slack in ps of the last stage, tab-separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stages = []
    for entry in args.stage:
        label, separator, path = entry.partition("=")
        if not separator or not label or not path:
            fail(f"--stage '{entry}' is not LABEL=FILE")
        try:
            open(path).close()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        cells = read_verilog(path) if path.endswith(".v") else read_def(path)
        logic = {name: flavor_of(master) for name, master in cells.items() if flavor_of(master)}
        stages.append((label, path, cells, logic))
    if len(stages) < 2:
        fail("at least two stages are needed")

    lines = []
    lines.append(f"{'stage':<10} {'cells':>7} {'SLVT':>6} {'share':>7} {'to SLVT':>8} {'from SLVT':>9} "
                 f"{'new SLVT':>8} {'gone SLVT':>9} {'net':>6}")

    # the stage that last turned each cell SLVT
    made_by = {}
    for index, (label, path, cells, logic) in enumerate(stages):
        slvt = sum(1 for flavor in logic.values() if flavor == "SL")
        if index == 0:
            for name, flavor in logic.items():
                if flavor == "SL":
                    made_by[name] = label
            lines.append(f"{label:<10} {len(logic):>7} {slvt:>6} {100.0 * slvt / len(logic):>6.2f}%")
            continue
        before = stages[index - 1][3]
        to_slvt = from_slvt = new_slvt = gone_slvt = 0
        for name, flavor in logic.items():
            old = before.get(name)
            if old is None:
                if flavor == "SL":
                    new_slvt += 1
                    made_by[name] = label
            elif old != "SL" and flavor == "SL":
                to_slvt += 1
                made_by[name] = label
            elif old == "SL" and flavor != "SL":
                from_slvt += 1
                made_by.pop(name, None)
        for name, flavor in before.items():
            if flavor == "SL" and name not in logic:
                gone_slvt += 1
                made_by.pop(name, None)
        net = to_slvt - from_slvt + new_slvt - gone_slvt
        lines.append(f"{label:<10} {len(logic):>7} {slvt:>6} {100.0 * slvt / len(logic):>6.2f}% {to_slvt:>8} "
                     f"{from_slvt:>9} {new_slvt:>8} {gone_slvt:>9} {net:>+6}")

    label, path, cells, logic = stages[-1]
    final_slvt = [name for name, flavor in logic.items() if flavor == "SL"]
    if len(made_by) != len(final_slvt):
        fail(f"{len(made_by)} SLVT cells traced against {len(final_slvt)} in {path}")

    units = read_units(args.units) if args.units else {}
    missing = [name for name in final_slvt if units and name not in units]
    if missing:
        fail(f"{len(missing)} SLVT cells of {path} are not in {args.units}, such as {missing[0]}")

    lines.append("")
    lines.append(f"SLVT cells of {label} by the stage that made them SLVT")
    by_stage = Counter(made_by.values())
    for stage_label, _, _, _ in stages:
        lines.append(f"  {stage_label:<10} {by_stage.get(stage_label, 0):>6}")

    if units:
        lines.append("")
        lines.append(f"SLVT cells of {label} by unit and stage")
        table = defaultdict(Counter)
        for name in final_slvt:
            table[units[name]][made_by[name]] += 1
        header = "  " + f"{'unit':<24}" + "".join(f"{s[0]:>10}" for s in stages) + f"{'all':>8}"
        lines.append(header)
        for unit in sorted(table, key=lambda unit: -sum(table[unit].values())):
            lines.append("  " + f"{unit:<24}" + "".join(f"{table[unit].get(s[0], 0):>10}" for s in stages)
                         + f"{sum(table[unit].values()):>8}")

    if args.slack:
        slack = read_slack(args.slack, cells)
        unread = [name for name in logic if name not in slack]
        if unread:
            fail(f"{len(unread)} cells of {path} have no slack in {args.slack}, such as {unread[0]}")
        labels = [label for _, label in SLACK_BINS] + ["untimed"]
        lines.append("")
        lines.append(f"cells of {label} by worst setup slack through them (ps)")
        lines.append("  " + f"{'cells':<24}" + "".join(f"{name:>9}" for name in labels) + f"{'all':>8}")
        rows = [("LVT", [n for n, f in logic.items() if f == "L"])]
        rows += [(f"SLVT since {stage[0]}", [n for n in final_slvt if made_by[n] == stage[0]]) for stage in stages]
        rows.append(("SLVT", final_slvt))
        for row_label, names in rows:
            if not names:
                continue
            counts = Counter(slack_bin(slack[name]) for name in names)
            lines.append("  " + f"{row_label:<24}" + "".join(f"{counts.get(name, 0):>9}" for name in labels)
                         + f"{len(names):>8}")

    lines.append("")
    lines.append(f"masters made SLVT after {stages[0][0]}, most common")
    kinds = Counter(kind(cells[name]) for name in final_slvt if made_by[name] != stages[0][0])
    lines.append("  " + ", ".join(f"{name} {count}" for name, count in kinds.most_common(12)))

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"PASS: {len(final_slvt)} SLVT cells of {label} traced through {len(stages)} stages")


if __name__ == "__main__":
    main()
