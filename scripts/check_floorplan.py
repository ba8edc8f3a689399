#!/usr/bin/env python3
"""Holds a placed DEF of wasaga_iqc and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

SRAM = "fakeram_256x64"
TAP = re.compile(r"^TAPCELL_ASAP7_75t_")
FLOP = re.compile(r"^(S?DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_")
NO_SCAN_TWIN = re.compile(r"^DFFASRHQNx1_ASAP7_75t_")
NOT_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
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
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text):
    return [part.strip() for part in text.split(";") if part.strip()]


def read_def(path):
    text = open(path).read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"check_floorplan: {path} has no UNITS line, so it is no DEF that can be read")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    design["rows"] = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        name, site, x, y, orient, count, _, step, _ = match.groups()
        x, y = int(x) / scale, int(y) / scale
        design["rows"].append({"name": name, "x": x, "y": y, "right": x + int(count) * int(step) / scale})

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not found:
            sys.exit(f"check_floorplan: {path} has no {name} section")
        return found.group(1)

    design["components"] = []
    for part in statements(section("COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", part, re.S)
        if not match:
            sys.exit(f"check_floorplan: cannot read the component '{part[:80]}'")
        name, master, rest = match.groups()
        where = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        entry = {"name": name, "master": master, "placed": bool(where)}
        if where:
            entry.update(x=int(where.group(2)) / scale, y=int(where.group(3)) / scale, orient=where.group(4))
        design["components"].append(entry)

    design["pins"] = {}
    for part in statements(section("PINS")):
        match = re.match(r"-\s+(\S+)", part)
        if not match:
            sys.exit(f"check_floorplan: cannot read the pin '{part[:80]}'")
        layers = re.findall(r"\+ LAYER (\S+)", part)
        where = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
        design["pins"][match.group(1)] = {
            "layers": layers,
            "x": int(where.group(2)) / scale if where else None,
            "y": int(where.group(3)) / scale if where else None,
            "special": "+ SPECIAL" in part,
        }

    design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section("SPECIALNETS")))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", nets.group(1))) if nets else set()
    return design


def side_of(pin, die, tolerance=0.5):
    x, y = pin["x"], pin["y"]
    if x is None:
        return None
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(y - die[3]) < tolerance:
        return "north"
    return "inside"


def expected_side(name):
    if re.match(r"rx_(data|frame|fclk)\d", name):
        return "west"
    if name.startswith(("tx_", "scan_")):
        return "south"
    if name.startswith("out_"):
        return "east"
    if name.startswith("s_axi_") or name in ("core_clk", "ctl_clk", "core_rst_n", "ctl_rst_n"):
        return "north"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF files with the sizes of every master")
    parser.add_argument("--synth-area", help="area report of synthesis, whose utilization is printed")
    args = parser.parse_args()

    config = read_config(args.config)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    fail = Failures()

    def setting(name):
        if name not in config:
            sys.exit(f"check_floorplan: {args.config} does not set {name}")
        return config[name]

    # outline
    margin_x, margin_y = float(setting("CORE_MARGIN_X")), float(setting("CORE_MARGIN_Y"))
    width, height = float(setting("CORE_WIDTH")), float(setting("CORE_HEIGHT"))
    die = design["die"]
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    fail.check(abs(core[2] - core[0] - width) < 0.002 and abs(core[3] - core[1] - height) < 0.002,
               f"outline: the core is {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, the settings say {width} x {height}")
    aspect = width / height
    fail.check(1.4 <= aspect <= 1.6, f"outline: aspect ratio {aspect:.3f} is not near 1.5:1 (1.4 to 1.6)")
    core_area = width * height

    # every instance placed, and the areas
    unplaced = [entry["name"] for entry in design["components"] if not entry["placed"]]
    fail.check(not unplaced, f"placement: {len(unplaced)} instances are not placed, such as {unplaced[:3]}")
    missing = sorted({entry["master"] for entry in design["components"] if entry["master"] not in sizes})
    if missing:
        sys.exit(f"check_floorplan: no LEF size for {missing[:5]}; name every cell LEF with --lef")
    area = defaultdict(float)
    for entry in design["components"]:
        w, h = sizes[entry["master"]]
        kind = "macro" if entry["master"] == SRAM else "tap" if TAP.match(entry["master"]) else \
            "other" if NOT_CELLS.match(entry["master"]) else "cell"
        area[kind] += w * h
    utilization = (area["cell"] + area["tap"] + area["macro"]) / core_area
    print(f"core {width:.3f} x {height:.3f} um, cells {area['cell']:.0f} um2, taps {area['tap']:.0f} um2, "
          f"srams {area['macro']:.0f} um2, placed utilization {100 * utilization:.1f}%")
    fail.check(utilization <= 0.75, f"utilization: {100 * utilization:.1f}% of the core is over the 75% that placement can route")
    frozen = (area["cell"] + area["macro"]) / core_area
    print(f"placed cells and srams over the core, taps left out: {100 * frozen:.1f}%")
    fail.check(abs(frozen - 0.56) <= 0.02,
               f"utilization: the placed cells and srams fill {100 * frozen:.1f}% of the core, the outline was set for 56% (within 2 points)")
    if args.synth_area:
        text = open(args.synth_area).read()
        found = re.search(r"area\s+([\d.]+)", text)
        if not found:
            sys.exit(f"check_floorplan: no area in {args.synth_area}")
        synthesized = float(found.group(1)) / core_area
        print(f"synthesized cells and srams over the core: {100 * synthesized:.1f}%")

    # srams: two rows of three facing pairs, MY then R0, flush with the core edge
    halo_x, halo_y = float(setting("MACRO_ROWS_HALO_X")), float(setting("MACRO_ROWS_HALO_Y"))
    channel = float(setting("SRAM_CHANNEL"))
    sram_w, sram_h = sizes[SRAM]
    srams = [entry for entry in design["components"] if entry["master"] == SRAM and entry["placed"]]
    fail.check(len(srams) == 12, f"srams: {len(srams)} placed, 12 expected")
    rows = {"north": [], "south": []}
    for sram in srams:
        if abs(sram["y"] + sram_h - core[3]) < 0.002:
            rows["north"].append(sram)
        elif abs(sram["y"] - core[1]) < 0.002:
            rows["south"].append(sram)
        else:
            fail.check(False, f"srams: {sram['name']} at y {sram['y']:.3f} is flush with neither the north nor the south core edge")
    for side, members in rows.items():
        members.sort(key=lambda entry: entry["x"])
        if not fail.check(len(members) == 6, f"srams: the {side} row holds {len(members)}, 6 expected"):
            continue
        fail.check(abs(members[-1]["x"] + sram_w - core[2]) < 0.002, f"srams: the {side} row does not end at the east core edge")
        for index, sram in enumerate(members):
            want = "MY" if index % 2 == 0 else "R0"
            got = ORIENT.get(sram["orient"], sram["orient"])
            fail.check(got == want, f"orientation: {sram['name']} is {got}, the {side} row wants {want} at place {index}")
        for index in range(0, 6, 2):
            gap = members[index + 1]["x"] - (members[index]["x"] + sram_w)
            fail.check(abs(gap - channel) < 0.002, f"srams: the channel of {side} pair {index // 2} is {gap:.3f} um, {channel} expected")
        for index in range(1, 5, 2):
            gap = members[index + 1]["x"] - (members[index]["x"] + sram_w)
            fail.check(abs(gap) < 0.002, f"srams: {side} pairs {index // 2} and {index // 2 + 1} do not abut ({gap:.3f} um)")
    reference = [sram for sram in rows["south"][:4] if "reference_buffer" in sram["name"]]
    fail.check(len(reference) == 4, "srams: the transmit buffer does not fill the two west pairs of the south row")

    # keep-outs: no row and no cell within the halo of an sram
    keepouts = [(s["name"], s["x"] - halo_x, s["y"] - halo_y, s["x"] + sram_w + halo_x, s["y"] + sram_h + halo_y) for s in srams]
    cell_height = 0.27
    for row in design["rows"]:
        for name, left, bottom, right, top in keepouts:
            if row["x"] < right - 0.001 and row["right"] > left + 0.001 and row["y"] < top - 0.001 and row["y"] + cell_height > bottom + 0.001:
                fail.check(False, f"keep-out: row {row['name']} enters the halo of {name}")
    intruders = 0
    for entry in design["components"]:
        if entry["master"] == SRAM or not entry["placed"]:
            continue
        w, h = sizes[entry["master"]]
        for name, left, bottom, right, top in keepouts:
            if entry["x"] < right - 0.001 and entry["x"] + w > left + 0.001 and entry["y"] < top - 0.001 and entry["y"] + h > bottom + 0.001:
                intruders += 1
                if intruders <= 3:
                    fail.check(False, f"keep-out: {entry['name']} lies within the halo of {name}")
    fail.check(intruders <= 3, f"keep-out: {intruders} cells in all lie within sram halos")

    # taps: every site of every row within the tap distance of a tap in that row
    reach = float(setting("TAP_DISTANCE")) / 2
    taps = defaultdict(list)
    for entry in design["components"]:
        if TAP.match(entry["master"]) and entry["placed"]:
            taps[round(entry["y"], 3)].append(entry["x"] + sizes[entry["master"]][0] / 2)
    bare_rows = []
    channel_rows = 0
    for row in design["rows"]:
        centers = sorted(x for x in taps[round(row["y"], 3)] if row["x"] - 0.001 <= x <= row["right"] + 0.001)
        farthest = max([centers[0] - row["x"], row["right"] - centers[-1]] +
                       [(b - a) / 2 for a, b in zip(centers, centers[1:])]) if centers else float("inf")
        if row["right"] - row["x"] < 14.0:
            channel_rows += 1
        if farthest > reach + 0.001:
            bare_rows.append((row["name"], farthest))
    print(f"rows {len(design['rows'])}, of them {channel_rows} shorter than 14 um")
    fail.check(not bare_rows, f"taps: {len(bare_rows)} rows have sites farther than {reach} um from a tap, such as {bare_rows[:3]}")

    # pins: sides, layers, lane order and the forwarded clock in the middle of its lane
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    for name, pin in signal_pins.items():
        want = expected_side(name)
        got = side_of(pin, die)
        if not fail.check(want is not None, f"pins: {name} has no side in the pin order"):
            continue
        fail.check(got == want, f"pins: {name} is on the {got} side, the pin order puts it {want}")
        layer = "M4" if want in ("west", "east") else "M5"
        fail.check(pin["layers"] == [layer], f"pins: {name} is on {pin['layers']}, {layer} expected on the {want} side")
    centers = []
    for lane in range(4):
        group = [pin for name, pin in signal_pins.items() if re.match(rf"rx_(data{lane}\[|frame{lane}$)", name)]
        clock = signal_pins.get(f"rx_fclk{lane}")
        if not fail.check(len(group) == 9 and clock is not None, f"pins: lane {lane} lacks its nine data pins or its clock"):
            continue
        low, high = min(pin["y"] for pin in group), max(pin["y"] for pin in group)
        fail.check(low < clock["y"] < high and abs(clock["y"] - (low + high) / 2) <= 1.0,
                   f"pins: rx_fclk{lane} at y {clock['y']:.3f} is not in the middle of its lane ({low:.3f} to {high:.3f})")
        centers.append(clock["y"])
    fail.check(centers == sorted(centers, reverse=True), "pins: lanes 0 to 3 do not run from north to south on the west side")

    # supply pins and routing layers
    top_layer = setting("MAX_ROUTING_LAYER")
    fail.check(setting("MIN_ROUTING_LAYER") == "M2" and top_layer == "M7",
               f"layers: signal routing is {setting('MIN_ROUTING_LAYER')} to {top_layer}, M2 to M7 expected")
    for supply in ("VDD", "VSS"):
        pin = design["pins"].get(supply)
        if fail.check(pin is not None, f"supply: no {supply} pin"):
            fail.check(set(pin["layers"]) == {"M7"}, f"supply: the {supply} pins are on {sorted(set(pin['layers']))}, M7 expected")
    high = {layer for layer in design["wire_layers"] | design["signal_layers"] if layer in ("M8", "M9")}
    fail.check(not high, f"layers: wires on {sorted(high)}, which belong to the chip's grid")

    # scan: every flop with a scan twin is a scan flop
    flops = defaultdict(int)
    for entry in design["components"]:
        if FLOP.match(entry["master"]):
            flops[entry["master"]] += 1
    total = sum(flops.values())
    scan = sum(count for master, count in flops.items() if SCAN_FLOP.match(master))
    apart = sum(count for master, count in flops.items() if NO_SCAN_TWIN.match(master))
    plain = {master: count for master, count in flops.items() if not SCAN_FLOP.match(master) and not NO_SCAN_TWIN.match(master)}
    if total:
        print(f"flops {total}: scan {scan} ({100 * scan / total:.1f}%), without a scan twin {apart}")
    fail.check(total > 0, "scan: the design holds no flops")
    fail.check(not plain, f"scan: flops that have a scan twin were not swapped: {plain}")

    if fail.items:
        for item in fail.items:
            print(f"FAIL {item}")
        print(f"check_floorplan: {len(fail.items)} failures in {args.def_file}")
        return 1
    print(f"check_floorplan: {args.def_file} holds the floorplan and scan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
