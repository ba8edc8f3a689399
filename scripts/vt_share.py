#!/usr/bin/env python3
"""SLVT share of the cells and utilization of the core, from a DEF of wasaga_iqc."""

import argparse
import re
import sys

SLVT_LIMIT_PCT = 28.0
FROZEN_UTILIZATION_PCT = 56.0
FLAVOR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for name in ("CORE_WIDTH", "CORE_HEIGHT", "CORE_MARGIN_X", "CORE_MARGIN_Y"):
        if name not in settings:
            fail(f"{path} does not set {name}")
        try:
            settings[name] = float(settings[name])
        except ValueError:
            fail(f"{path} sets {name} to '{settings[name]}', which is no number")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} lacks its UNITS, DIEAREA or COMPONENTS section")
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        fail(f"{path} has no END DESIGN line, so it was cut short")
    scale = float(units.group(1))
    corners = [int(value) / scale for value in die.groups()]

    components = []
    for part in section.group(2).split(";"):
        part = part.strip()
        if not part:
            continue
        match = re.match(r"-\s+\S+\s+(\S+)", part)
        if not match:
            fail(f"cannot read the component '{part[:80]}'")
        components.append(match.group(1))
    if len(components) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return corners[2] - corners[0], corners[3] - corners[1], components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="flow settings with the frozen core size")
    parser.add_argument("--lef", action="append", required=True, help="LEF files with the sizes of every master")
    args = parser.parse_args()

    for path in [args.def_file, args.config] + args.lef:
        try:
            open(path).close()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")

    config = read_config(args.config)
    sizes = read_lef_sizes(args.lef)
    die_width, die_height, components = read_def(args.def_file)

    # the layout must have the outline that the settings give
    core_width = config["CORE_WIDTH"]
    core_height = config["CORE_HEIGHT"]
    expected_die = (core_width + 2 * config["CORE_MARGIN_X"], core_height + 2 * config["CORE_MARGIN_Y"])
    if abs(die_width - expected_die[0]) > 0.01 or abs(die_height - expected_die[1]) > 0.01:
        fail(f"the die is {die_width:.3f} x {die_height:.3f} um, the settings give "
             f"{expected_die[0]:.3f} x {expected_die[1]:.3f} um")
    core_area = core_width * core_height

    # cells by flavor, physical cells and macros apart
    counts = {"L": 0, "SL": 0, "R": 0, "SRAM": 0}
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    unknown = sorted({master for master in components if master not in sizes})
    if unknown:
        fail(f"no LEF size for {len(unknown)} masters, such as {', '.join(unknown[:3])}")
    for master in components:
        if TAP.match(master):
            area["taps"] += sizes[master]
            continue
        if PHYSICAL.match(master):
            continue
        flavor = FLAVOR.search(master)
        if flavor:
            counts[flavor.group(1)] += 1
            area["cells"] += sizes[master]
        else:
            area["macros"] += sizes[master]

    logic_cells = sum(counts.values())
    if logic_cells == 0:
        fail(f"{args.def_file} has no standard cells")
    slvt_pct = 100.0 * counts["SL"] / logic_cells
    utilization_pct = 100.0 * (area["cells"] + area["taps"] + area["macros"]) / core_area

    print(f"{'flavor':<8} {'cells':>8} {'share':>8}")
    for flavor, label in (("L", "LVT"), ("SL", "SLVT"), ("R", "RVT"), ("SRAM", "SRAM")):
        print(f"{label:<8} {counts[flavor]:>8} {100.0 * counts[flavor] / logic_cells:>7.1f}%")
    print(f"{'total':<8} {logic_cells:>8}")
    print()
    print(f"core {core_width:.3f} x {core_height:.3f} um = {core_area:.0f} um2")
    print(f"cells {area['cells']:.0f} um2, taps {area['taps']:.0f} um2, srams {area['macros']:.0f} um2")
    print(f"utilization {utilization_pct:.1f}% against the {FROZEN_UTILIZATION_PCT:.0f}% at which the outline "
          f"was frozen ({utilization_pct - FROZEN_UTILIZATION_PCT:+.1f} points, reported, not judged)")

    if slvt_pct > SLVT_LIMIT_PCT:
        fail(f"SLVT is {slvt_pct:.1f}% of {logic_cells} cells, over the {SLVT_LIMIT_PCT:.0f}% limit")
    print(f"PASS: SLVT is {slvt_pct:.1f}% of {logic_cells} cells, within {SLVT_LIMIT_PCT:.0f}%")


if __name__ == "__main__":
    main()
