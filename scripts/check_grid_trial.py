#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

from layout_shapes import Design, Macro, Technology, contains, distance, microns, overlaps, rect_text, shift


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, type=Path)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--def", dest="layout", required=True, type=Path)
    parser.add_argument("--failed-vias", required=True, type=Path)
    arguments = parser.parse_args()
    failures = []

    technology = Technology(arguments.tech)
    macro = Macro(arguments.lef, arguments.macro)
    layout = Design(arguments.layout, technology)
    instance = layout.components.get(arguments.instance)
    if instance is None or instance["master"] != arguments.macro:
        sys.exit(f"FAIL grid: no instance {arguments.instance} of {arguments.macro} in {arguments.layout}")
    if instance["status"] not in ("FIXED", "PLACED") or instance["orient"] != "N":
        sys.exit(f"FAIL grid: {arguments.instance} is {instance['status']} {instance.get('orient')}, "
                 f"only a placed instance in N is handled")
    origin = (instance["x"], instance["y"])

    # supply pins and blockage of the abstract, where the instance stands
    pins = []
    for net, pin in macro.supply_pins().items():
        for layer, rect in pin["shapes"]:
            pins.append({"net": net, "layer": layer, "rect": shift(rect, *origin), "vias": 0})
    blockage = [(layer, shift(rect, *origin)) for layer, rect in macro.obstructions]
    if not pins:
        sys.exit(f"FAIL grid: no supply pins in {arguments.lef}")
    pin_layers = sorted({pin["layer"] for pin in pins})
    count = Counter((pin["net"], pin["layer"]) for pin in pins)
    print(f"abstract: {arguments.lef}, supply pins " + ", ".join(f"{number} {net} on {layer}" for (net, layer), number in sorted(count.items())))
    print(f"blockage: {len(blockage)} rectangles on " + " ".join(sorted({layer for layer, _ in blockage})))

    # vias from each pin up to a strap of its own net
    supply_nets = sorted({pin["net"] for pin in pins})
    straps = [shape for shape in layout.shapes if shape["kind"] == "wire" and shape["net"] in supply_nets]
    cuts = Counter(next((layer for layer, _ in via["shapes"] if technology.is_cut(layer)), "no cut") for via in layout.via_placements)
    print(f"grid: {arguments.layout}, {len(layout.shapes)} wires and "
          + " and ".join(f"{number} {layer}" for layer, number in sorted(cuts.items()))
          + " vias of " + " ".join(supply_nets) + f", from {layout.statements['SPECIALNETS']} route statements")
    pin_vias = 0
    for via in layout.via_placements:
        landings = [(layer, rect) for layer, rect in via["shapes"] if layer in pin_layers]
        for layer, rect in landings:
            own = [pin for pin in pins if pin["layer"] == layer and pin["net"] == via["net"] and contains(pin["rect"], rect)]
            other = [pin for pin in pins if pin["layer"] == layer and pin["net"] != via["net"] and overlaps(pin["rect"], rect)]
            if other:
                failures.append(f"FAIL short: {via['net']} via {via['name']} at {rect_text(via['at'])} lands on a {other[0]['net']} pin")
            if not own:
                continue
            metals = [(shape_layer, shape_rect) for shape_layer, shape_rect in via["shapes"]
                      if shape_layer != layer and not technology.is_cut(shape_layer)]
            strapped = all(any(strap["net"] == via["net"] and strap["layer"] == shape_layer and contains(strap["rect"], shape_rect)
                               for strap in straps) for shape_layer, shape_rect in metals)
            if not metals or not strapped:
                failures.append(f"FAIL strap: via {via['name']} at {rect_text(via['at'])} on a {via['net']} pin has no strap of its net above")
                continue
            own[0]["vias"] += 1
            pin_vias += 1

    unreached = [pin for pin in pins if pin["vias"] == 0]
    counts = sorted(pin["vias"] for pin in pins)
    print(f"pins reached: {len(pins) - len(unreached)} of {len(pins)}, {pin_vias} vias, "
          f"{counts[0]} to {counts[-1]} on each pin shape")
    for pin in unreached:
        failures.append(f"FAIL unreached: {pin['net']} pin {pin['layer']} {rect_text(pin['rect'])} has no via from a strap of its net")

    # every wire and via of the grid against the block's blockage
    shapes = [(shape["net"], shape["layer"], shape["rect"], shape["kind"]) for shape in layout.shapes]
    shapes += [(via["net"], layer, rect, f"via {via['name']}") for via in layout.via_placements for layer, rect in via["shapes"]]
    blocked_layers = {layer for layer, _ in blockage}
    spacing = {layer: technology.spacing(layer) for layer in blocked_layers & {shape[1] for shape in shapes}}
    landed = Counter()
    close = Counter()
    examples = {}
    for net, layer, rect, kind in shapes:
        if layer not in blocked_layers:
            continue
        for blocked_layer, blocked in blockage:
            if blocked_layer != layer:
                continue
            if overlaps(rect, blocked):
                landed[layer] += 1
                examples.setdefault(("on", layer), (net, kind, rect, blocked))
                break
            if distance(rect, blocked) < spacing[layer]:
                close[layer] += 1
                examples.setdefault(("near", layer), (net, kind, rect, blocked))
                break
    print("on the blockage: " + (", ".join(f"{number} on {layer}" for layer, number in sorted(landed.items())) or "none")
          + "; closer than the spacing: " + (", ".join(f"{number} on {layer}" for layer, number in sorted(close.items())) or "none"))
    for layer, number in sorted(landed.items()):
        net, kind, rect, blocked = examples[("on", layer)]
        failures.append(f"FAIL blockage: {number} shapes on the block's {layer} blockage, such as {net} {kind} {rect_text(rect)} in {rect_text(blocked)}")
    for layer, number in sorted(close.items()):
        net, kind, rect, blocked = examples[("near", layer)]
        failures.append(f"FAIL spacing: {number} shapes within {microns(spacing[layer])} um of the block's {layer} blockage, "
                        f"such as {net} {kind} {rect_text(rect)}")

    # the builder writes its report of failed vias only when some failed
    if arguments.failed_vias.exists():
        lines = [line for line in arguments.failed_vias.read_text().splitlines() if line.strip()]
        failures.append(f"FAIL failed vias: {len(lines)} lines in {arguments.failed_vias}")
    else:
        print(f"failed vias: none, {arguments.failed_vias} was not written")

    for line in failures:
        print(line)
    print(f"grid trial: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL grid: {error}\ngrid trial: FAIL")
