#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_views import sdc_problems  # noqa: E402

# the reason of each port budget group, under its heading in the constraints
BUDGET_NOTES = {
    "func": {
        "# west, receive lanes:": "# counted from the lane clock at its port, with no reference pin, "
                                  "since the valid window is given at the pins",
        "# south, transmit reference": "# counted from the reference pin of core_clk",
        "# east, corrected output": "# counted from the reference pin of core_clk",
        "# north, axi4-lite": "# counted from the reference pin of ctl_clk",
        "# scan ports,": "# counted from the reference pin of each chain's clock",
    },
    "shift": {
        "# west, receive lanes": "# counted from the reference pin of each lane clock",
        "# south, transmit reference, and east, corrected output": "# counted from the reference pin of core_clk",
        "# north, axi4-lite": "# counted from the reference pin of ctl_clk",
        "# scan chains:": "# counted from the reference pin of each chain's clock",
    },
}

REFERENCE_NOTE = """\
# the clock tree is built, so every clock is propagated. Each port budget
# counts from the clock at one register clock pin, the one nearest the mean
# clock arrival of the clock's registers at {corners}, because the block was
# timed against that mean"""

BUDGET = re.compile(r"\bset_(input|output)_delay\b")


def arrivals(path):
    table = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6:
            raise ValueError(f"{path} line {number}: expected six fields")
        table.setdefault(fields[0], {})[fields[1]] = [float(value) for value in fields[2:]]
    if not table:
        raise ValueError(f"{path} holds no arrivals")
    return table


# the reference pin of each clock in the constraints as read, and the edges
# that its budgets count from
def reference_pins(path):
    found = {}
    edges = {}
    pattern = re.compile(r"-clock \[get_clocks \{([^}]+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")
    for line in Path(path).read_text().splitlines():
        match = pattern.search(line)
        if match:
            found.setdefault(match.group(1), set()).add(match.group(2))
            edges.setdefault(match.group(1), set()).add("fall" if "-clock_fall" in line else "rise")
    for clock, pins in found.items():
        if len(pins) != 1:
            raise ValueError(f"{path}: {clock} has {len(pins)} reference pins")
    if not found:
        raise ValueError(f"{path} has no reference pin")
    return {clock: (pins.pop(), edges[clock]) for clock, pins in found.items()}


# columns of an arrival table for each edge, early and late
COLUMNS = {"rise": (0, 1), "fall": (2, 3)}


# for each clock, the register whose arrivals on the edges in use come
# nearest, at every corner, to those of the pin that the constraints took in
# that corner's session
def choose_pins(corners):
    clocks = set.union(*(set(pins) for pins, _ in corners.values()))
    chosen = {}
    for clock in sorted(clocks):
        targets = {}
        columns = set()
        for corner, (pins, table) in corners.items():
            if clock not in pins:
                raise ValueError(f"{corner}: no reference pin for {clock}")
            pin, edges = pins[clock]
            if pin not in table.get(clock, {}):
                raise ValueError(f"{corner}: no arrival of {clock} at {pin}")
            targets[corner] = table[clock][pin]
            columns.update(column for edge in edges for column in COLUMNS[edge])
        taken = {corner: pins[clock][0] for corner, (pins, _) in corners.items()}
        candidates = set.intersection(*(set(table[clock]) for _, table in corners.values()))
        scored = []
        for pin in candidates:
            gap = max(abs(table[clock][pin][column] - targets[corner][column])
                      for corner, (_, table) in corners.items() for column in columns)
            scored.append((gap, pin not in taken.values(), pin))
        gap, _, pin = min(scored)
        chosen[clock] = (pin, gap, taken)
    return chosen


def matching_bracket(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "[":
            depth += 1
        elif text[index] == "]":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError(f"unbalanced brackets in: {text.strip()}")


def replace_mean_arrival(line):
    while True:
        at = line.find("[at_mean_arrival ")
        if at < 0:
            return line
        end = matching_bracket(line, at)
        clock = line[at + len("[at_mean_arrival "):end].strip()
        line = f"{line[:at]}[list -clock {clock} -reference_pin $reference_pin({clock})]{line[end + 1:]}"


# a flag that the flow reads from the environment takes its sign-off value,
# which is 0 since sign-off leaves the variable unset. The comment above the
# flag speaks of the flow and goes with it.
def environment_branch(lines):
    pattern = re.compile(r"^set (\w+) \[expr \{\[info exists ::env\((\w+)\)\] && \$::env\(\2\)\}\]$")
    for index, line in enumerate(lines):
        match = pattern.match(line.strip())
        if not match:
            continue
        flag = match.group(1)
        start = index
        while start > 0 and lines[start - 1].lstrip().startswith("#"):
            start -= 1
        result = lines[:start]
        position = index + 1
        while position < len(lines):
            line = lines[position]
            branch = re.match(r"^(\s*)if \{(!?)\$" + flag + r"\} \{$", line)
            if branch:
                close = position + 1
                while lines[close].rstrip() != branch.group(1) + "}":
                    close += 1
                if branch.group(2) == "!":
                    indent = len(branch.group(1)) + 2
                    result += [body[indent:] if body[:indent].strip() == "" else body
                               for body in lines[position + 1:close]]
                position = close + 1
                continue
            result.append(re.sub(r"\[expr \{\$" + flag + r" \? \S+ : (\S+)\}\]", r"\1", line))
            position += 1
        if any(re.search(r"\$" + flag + r"\b", line) for line in result):
            raise ValueError(f"${flag} is still used in a form that the generator does not resolve")
        return environment_branch(result)
    return lines


def budget_notes(lines, notes):
    result = []
    used = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        result.append(line)
        heading = next((key for key in notes if line.startswith(key)), None)
        if heading is not None and (index == 0 or not lines[index - 1].lstrip().startswith("#")):
            if heading in used:
                raise ValueError(f"the heading '{heading}' appears twice")
            used.add(heading)
            while index + 1 < len(lines) and lines[index + 1].lstrip().startswith("#"):
                index += 1
                result.append(lines[index])
            result.append(notes[heading])
        index += 1
    missing = set(notes) - used
    if missing:
        raise ValueError(f"no port budget group under {sorted(missing)}")
    return result


def budget_groups_noted(lines, notes):
    problems = []
    block_start = 0
    for index, line in enumerate(lines + [""]):
        if line.strip() == "":
            block = lines[block_start:index]
            if any(BUDGET.search(text) for text in block if not text.lstrip().startswith("#")):
                if not any(text in notes.values() for text in block):
                    problems.append(f"the port budgets from line {block_start + 1} have no note in this generator")
            block_start = index + 1
    return problems


def write_handoff(source, mode, chosen, corners):
    lines = source.read_text().splitlines()
    if not lines or not lines[0].startswith("# units:"):
        raise ValueError(f"{source} does not open with its units")
    lines = environment_branch(lines)

    pins = [f"set reference_pin({clock}) [get_pins {{{pin}}}]" for clock, (pin, _, _) in sorted(chosen.items())]
    note = REFERENCE_NOTE.format(corners=" and at ".join(corners)).splitlines()
    result = [lines[0], f"# generated from {source} and the routed layout, do not edit"]
    sourced = 0
    for line in lines[1:]:
        if re.match(r"^\s*source\s", line):
            sourced += 1
            result += note + ["set_propagated_clock [all_clocks]"] + pins
        else:
            result.append(replace_mean_arrival(line))
    if sourced != 1:
        raise ValueError(f"{source} sources {sourced} files, where one was expected")

    result = budget_notes(result, BUDGET_NOTES[mode])
    problems = budget_groups_noted(result, BUDGET_NOTES[mode])
    problems += sdc_problems("\n".join(result) + "\n")
    if problems:
        raise ValueError("; ".join(problems))
    return "\n".join(result) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, type=Path)
    parser.add_argument("--mode", required=True, choices=sorted(BUDGET_NOTES))
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "EFFECTIVE_SDC", "ARRIVALS"))
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    corners = {name: (reference_pins(effective), arrivals(table)) for name, effective, table in args.corner}
    chosen = choose_pins(corners)
    text = write_handoff(args.source, args.mode, chosen, list(corners))

    for clock, (pin, gap, picks) in sorted(chosen.items()):
        taken = ", ".join(f"{corner} {name}" for corner, name in picks.items())
        print(f"{args.mode} {clock}: {pin}, within {gap:.4f} ps of the pins taken at {taken}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    temporary = args.out.with_name(args.out.name + ".new")
    temporary.write_text(text)
    temporary.replace(args.out)
    print(f"{args.mode}: wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
