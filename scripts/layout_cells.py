#!/usr/bin/env python3
"""Cells that the layout adds: hold buffers by mode and endpoint group, repair buffers by reason, cells that drive nothing."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")


class Failure(Exception):
    pass


def read_table(path, columns):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) == 2 and fields[1] == "none":
            rows.append(fields + ["-"] * (columns - 2))
            continue
        if len(fields) != columns:
            raise Failure(f"{path}:{number}: {len(fields)} fields where {columns} are expected")
        rows.append(fields)
    return rows


def components(path):
    names = {}
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            return names
        if inside:
            match = COMPONENT.match(line)
            if match:
                names[match.group(1).replace("\\", "")] = match.group(2)
    raise Failure(f"{path} has no COMPONENTS section")


def labelled(values, option):
    pairs = []
    for value in values:
        label, separator, path = value.partition("=")
        if not separator:
            raise Failure(f"{option} takes LABEL=FILE, not '{value}'")
        if not Path(path).is_file():
            raise Failure(f"{option} {label}: {path} does not exist")
        pairs.append((label, path))
    return pairs


def plain(name):
    return name.replace("\\", "")


def bus(name):
    return re.sub(r"\[\d+\]", "[]", plain(name))


def hold_group(row):
    start, end, end_cell = row[4], row[5], row[9]
    pin = end.rsplit("/", 1)[-1]
    if "/" not in start:
        for prefix, group in (("tx_", "transmit inputs"), ("s_axi_", "AXI inputs"), ("rx_", "lane inputs"),
                              ("scan_in", "scan inputs")):
            if start.startswith(prefix):
                return group
        return "other inputs"
    if end_cell.startswith("fakeram"):
        return "SRAM inputs"
    if pin == "SI" or (pin == "A2" and end.split("/")[0].endswith("_scan_mux")):
        if row[7] != "-" and row[7] == row[10]:
            return "scan links within a leaf"
        return "scan links across leaves"
    if "/" not in end:
        return "outputs"
    return "register inputs"


HOLD_GROUPS = ["scan links across leaves", "scan links within a leaf", "scan inputs", "SRAM inputs",
               "transmit inputs", "AXI inputs", "lane inputs", "register inputs", "outputs", "other inputs"]
MODES = ["func and shift", "func", "shift", "neither"]


def hold_report(arguments, lines):
    tables = {}
    for mode, path in (("func", arguments.hold_func), ("shift", arguments.hold_shift)):
        tables[mode] = {row[0]: row for row in read_table(path, 12)}
    if set(tables["func"]) != set(tables["shift"]):
        raise Failure("the two modes list different hold buffers")

    # the stage that added each buffer, from the stage layouts in order
    stage_of = {}
    seen = set()
    for label, path in labelled(arguments.stage, "--stage"):
        names = {name for name in components(path) if name.startswith("hold")}
        for name in names - seen:
            stage_of[name] = label
        seen |= names
    missing = set(plain(name) for name in tables["func"]) - seen
    if arguments.stage and missing:
        raise Failure(f"{len(missing)} hold buffers are in no stage layout, such as {sorted(missing)[0]}")

    counts = defaultdict(Counter)
    stages = defaultdict(Counter)
    examples = {}
    for name, func_row in tables["func"].items():
        shift_row = tables["shift"][name]
        needs = []
        for mode, row in (("func", func_row), ("shift", shift_row)):
            if row[1] != "none" and float(row[1]) - float(row[2]) < arguments.margin:
                needs.append(mode)
        mode = {2: "func and shift", 1: needs[0] if needs else "", 0: "neither"}[len(needs)]
        row = func_row if func_row[1] != "none" else shift_row
        if row[1] == "none":
            raise Failure(f"no hold path passes {name} in either mode")
        group = hold_group(row)
        counts[group][mode] += 1
        stages[group][stage_of.get(plain(name), "-")] += 1
        if group not in examples or float(row[1]) < float(examples[group][1]):
            examples[group] = row

    stage_labels = [label for label, _ in labelled(arguments.stage, "--stage")]
    lines.append("hold buffers by endpoint group and by the mode that needs them")
    lines.append(f"(needed: the path through the buffer misses the {arguments.margin:g} ps margin at FF once their delay is taken off)")
    header = f"{'group':28}" + "".join(f"{mode:>16}" for mode in MODES) + f"{'total':>8}"
    if stage_labels:
        header += "   " + "".join(f"{label:>14}" for label in stage_labels)
    lines.append(header)
    totals = Counter()
    stage_totals = Counter()
    for group in HOLD_GROUPS:
        if group not in counts:
            continue
        line = f"{group:28}" + "".join(f"{counts[group][mode]:>16}" for mode in MODES)
        line += f"{sum(counts[group].values()):>8}"
        if stage_labels:
            line += "   " + "".join(f"{stages[group][label]:>14}" for label in stage_labels)
        lines.append(line)
        totals.update(counts[group])
        stage_totals.update(stages[group])
    line = f"{'all':28}" + "".join(f"{totals[mode]:>16}" for mode in MODES) + f"{sum(totals.values()):>8}"
    if stage_labels:
        line += "   " + "".join(f"{stage_totals[label]:>14}" for label in stage_labels)
    lines.append(line)

    lines.append("")
    lines.append("worst path through a hold buffer of each group, func at FF")
    for group in HOLD_GROUPS:
        if group not in examples:
            continue
        row = examples[group]
        leaves = ""
        if row[7] != "-" or row[10] != "-":
            leaves = f", leaves {row[7]} ({row[8]} ps) to {row[10]} ({row[11]} ps)"
        lines.append(f"  {group}: {plain(row[4])} to {plain(row[5])}, slack {float(row[1]):.1f} ps"
                     f" with {row[3]} hold buffers of {float(row[2]):.1f} ps{leaves}")
    lines.append("")


REPAIR_CLASSES = ["capacitance, many loads", "capacitance, long wire", "slew, many loads", "slew, long wire",
                  "slew over half the limit", "setup", "none at the legal placement"]


def repair_report(arguments, lines):
    counts = Counter()
    nets = Counter()
    examples = {}
    for row in read_table(arguments.repair, 11):
        name, driver, cell, buffers, sinks, span, pin_load, wire_load, limits, slack, bare = row
        buffers = int(buffers)
        broken = set(filter(None, limits.split(",")))
        if broken:
            load = "many loads" if float(pin_load) >= float(wire_load) else "long wire"
            kind = f"{'capacitance' if 'capacitance' in broken else 'slew'}, {load}"
        elif bare != "-" and float(bare) > arguments.slew_limit / 2:
            kind = "slew over half the limit"
        elif slack != "-" and float(slack) < arguments.setup_margin + arguments.setup_aim:
            kind = "setup"
        else:
            kind = "none at the legal placement"
        counts[kind] += buffers
        nets[kind] += 1
        if kind not in examples or buffers > int(examples[kind][3]):
            examples[kind] = row

    lines.append("repair buffers by the limit that their net breaks without them, on the placed layout")
    lines.append(f"(many loads where the pins outweigh the wire; setup where no limit is broken, the slowest edge is"
                 f" under half the {arguments.slew_limit:g} ps limit and the driver keeps less than"
                 f" {arguments.setup_margin + arguments.setup_aim:g} ps of setup slack with the buffers)")
    lines.append(f"{'reason':32}{'buffers':>9}{'nets':>7}   largest")
    for kind in REPAIR_CLASSES:
        if kind not in counts:
            continue
        row = examples[kind]
        slack = "" if row[9] == "-" else f", setup slack {float(row[9]):.1f} ps at its driver"
        if row[10] != "-":
            slack += f", slowest edge {float(row[10]):.0f} ps bare"
        lines.append(f"{kind:32}{counts[kind]:>9}{nets[kind]:>7}   {plain(row[0])} from {plain(row[1])} ({row[2]}):"
                     f" {row[3]} buffers, {row[4]} loads over {row[5]} um, {row[6]} fF of pins and {row[7]} fF of wire{slack}")
    lines.append(f"{'all':32}{sum(counts.values()):>9}{sum(nets.values()):>7}")
    lines.append("")

    # the step that added each repair buffer of the last stage layout
    stages = labelled(arguments.repair_stage, "--repair-stage")
    if stages:
        pattern = re.compile(r"^(" + arguments.repair_names + r")\d+$")
        first = {}
        for label, path in stages:
            for name in components(path):
                if pattern.match(name):
                    first.setdefault(name, label)
        last = {name for name in components(stages[-1][1]) if pattern.match(name)}
        added = Counter(first[name] for name in last)
        lines.append(f"repair buffers of {stages[-1][1]} by the stage that added them")
        for label, _ in stages:
            lines.append(f"  {label:20}{added[label]:>8}")
        lines.append(f"  {'all':20}{len(last):>8}")
        lines.append("")


def idle_kind(name, master):
    family = re.sub(r"x\d.*$", "", master)
    if SYNTHESIS_NAME.match(plain(name)):
        return f"{family} of synthesis"
    origin = re.match(r"[a-z_]+", plain(name))
    return f"{family} named {origin.group(0) if origin else plain(name)}"


def idle_report(arguments, lines):
    rows = read_table(arguments.idle, 3)
    first_idle = {}
    for label, path in labelled(arguments.idle_stage, "--idle-stage"):
        for row in read_table(path, 3):
            first_idle.setdefault(plain(row[0]), label)
    kinds = Counter()
    examples = {}
    for name, master, inputs in rows:
        key = (idle_kind(name, master), first_idle.get(plain(name), "-"))
        kinds[key] += 1
        examples.setdefault(key, (plain(name), master, plain(inputs)))

    lines.append("cells that drive nothing, by kind and the first stage layout where they stand idle")
    lines.append(f"{'kind':32}{'since':>18}{'cells':>7}   example")
    for (kind, since), count in sorted(kinds.items()):
        name, master, inputs = examples[(kind, since)]
        lines.append(f"{kind:32}{since:>18}{count:>7}   {name} ({master}) on {inputs or 'no input'}")
    lines.append(f"{'all':50}{len(rows):>7}")
    lines.append("")


# what each repair step of the flow says it did
LOG_LINES = [
    ("placer's repair, um2", re.compile(r"GPL-0107\] Timing-driven: repair_design delta area: ([0-9.]+)")),
    ("slew misses", re.compile(r"RSZ-0034\] Found (\d+) slew violations")),
    ("capacitance misses", re.compile(r"RSZ-0036\] Found (\d+) capacitance violations")),
    ("design repair buffers", re.compile(r"RSZ-0038\] Inserted (\d+) buffers")),
    ("setup repair buffers", re.compile(r"RSZ-0040\] Inserted (\d+) buffers")),
    ("buffers taken out", re.compile(r"RSZ-0059\] Removed (\d+) buffers")),
    ("hold ends", re.compile(r"RSZ-0046\] Found (\d+) endpoints with hold violations")),
    ("hold buffers", re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")),
    ("tree buffers", re.compile(r"CTS-0018\]\s+Created (\d+) clock buffers")),
]

LAYOUT_PREFIXES = ["hold", "rebuffer", "load_slew", "split", "wire", "fanout", "max_length", "remap", "clkbuf", "lane",
                   "scan_enable", "ctl_clk_delay", "input", "output", "scan_in_buffer", "scan_out_buffer", "port_buffer"]


def log_report(arguments, lines):
    lines.append("repair steps as their logs give them")
    labels = [label for label, _ in labelled(arguments.log, "--log")]
    lines.append(f"{'step':26}" + "".join(f"{label:>18}" for label in labels))
    values = {}
    for label, path in labelled(arguments.log, "--log"):
        text = Path(path).read_text()
        for name, pattern in LOG_LINES:
            found = pattern.findall(text)
            values[(name, label)] = sum(float(value) for value in found) if found else None
    for name, _ in LOG_LINES:
        cells = []
        for label in labels:
            value = values[(name, label)]
            cells.append("-" if value is None else (f"{value:.1f}" if "um2" in name else f"{value:.0f}"))
        lines.append(f"{name:26}" + "".join(f"{cell:>18}" for cell in cells))
    lines.append("")


def final_report(arguments, lines):
    names = components(arguments.final)
    counts = Counter()
    cells = 0
    for name, master in names.items():
        if re.match(r"(TAPCELL|FILLER|DECAP|fakeram)", master):
            continue
        cells += 1
        match = re.match(r"(" + "|".join(LAYOUT_PREFIXES) + r")(\d|_|$)", name)
        counts[match.group(1) if match else "netlist"] += 1
    lines.append(f"cells of {arguments.final} by the name their step gives them")
    for prefix in ["netlist"] + LAYOUT_PREFIXES:
        if counts[prefix]:
            lines.append(f"  {prefix:20}{counts[prefix]:>8}")
    lines.append(f"  {'standard cells':20}{cells:>8}")
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hold-func", help="hold buffer table of the functional mode at FF")
    parser.add_argument("--hold-shift", help="hold buffer table of the shift mode at FF")
    parser.add_argument("--stage", action="append", default=[], metavar="LABEL=DEF",
                        help="stage layouts in flow order, to find the stage that added each hold buffer")
    parser.add_argument("--repair", help="repair tree table of the placed layout")
    parser.add_argument("--repair-stage", action="append", default=[], metavar="LABEL=DEF",
                        help="stage layouts in flow order, to find the stage that added each repair buffer")
    parser.add_argument("--repair-names", default="rebuffer|load_slew|split|wire|fanout|max_length",
                        help="name prefixes of the repair buffers")
    parser.add_argument("--idle", help="table of cells that drive nothing in the layout")
    parser.add_argument("--idle-stage", action="append", default=[], metavar="LABEL=TABLE",
                        help="the same table of earlier stage layouts, in flow order")
    parser.add_argument("--log", action="append", default=[], metavar="LABEL=LOG", help="stage logs in flow order")
    parser.add_argument("--final", help="the final layout, whose cells are counted by name")
    parser.add_argument("--margin", type=float, default=8.0, help="hold margin in ps")
    parser.add_argument("--slew-limit", type=float, default=320.0, help="the kit's slew limit in ps")
    parser.add_argument("--setup-margin", type=float, default=5.0, help="setup margin in ps")
    parser.add_argument("--setup-aim", type=float, default=13.3,
                        help="slack in ps that repair on a placement aims at beyond the margin, 1.5%% of the period")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    try:
        if bool(arguments.hold_func) != bool(arguments.hold_shift):
            raise Failure("hold buffers need the tables of both modes")
        if arguments.hold_func:
            hold_report(arguments, lines)
        if arguments.repair:
            repair_report(arguments, lines)
        if arguments.idle:
            idle_report(arguments, lines)
        if arguments.log:
            log_report(arguments, lines)
        if arguments.final:
            final_report(arguments, lines)
        if not lines:
            raise Failure("nothing to report: give --hold-func and --hold-shift, --repair, --idle, --log or --final")
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
