#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from layout_shapes import Design, Macro, Technology, contains, grow, microns, overlaps, rect_text


def merge_intervals(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


# the die less the openings, as slabs between the openings' x edges, with
# neighbouring slabs of the same gaps merged
def blockage_rects(die, openings):
    edges = sorted({die[0], die[2]} | {x for rect in openings for x in (rect[0], rect[2])})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        holes = merge_intervals((rect[1], rect[3]) for rect in openings if rect[0] <= left and right <= rect[2])
        gaps = []
        bottom = die[1]
        for low, high in holes:
            if low > bottom:
                gaps.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < die[3]:
            gaps.append((bottom, die[3]))
        if slabs and slabs[-1][1] == left and slabs[-1][2] == gaps:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, gaps])
    return [(left, low, right, high) for left, right, gaps in slabs for low, high in gaps]


def union_area(rects):
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = merge_intervals((rect[1], rect[3]) for rect in rects if rect[0] <= left and right <= rect[2])
        area += (right - left) * sum(high - low for low, high in spans)
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--tech", required=True, type=Path)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--block-def", type=Path)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    technology = Technology(arguments.tech)
    macro = Macro(arguments.lef, arguments.macro)
    layer = arguments.layer
    clearance = technology.spacing(layer)
    die = (0, 0) + macro.size
    failures = []

    supply = {name: [rect for shape_layer, rect in pin["shapes"] if shape_layer == layer]
              for name, pin in macro.supply_pins().items()}
    pin_count = sum(len(rects) for rects in supply.values())
    if pin_count == 0:
        sys.exit(f"FAIL openings: no supply pin shape on {layer} in {arguments.lef}")
    blocked = [rect for shape_layer, rect in macro.obstructions if shape_layer == layer]
    if not blocked:
        sys.exit(f"FAIL openings: no {layer} blockage in {arguments.lef}, nothing to open")
    if any(not contains(die, rect) for rect in blocked):
        sys.exit(f"FAIL openings: the {layer} blockage reaches outside the die")

    openings = []
    for net, rects in supply.items():
        for rect in rects:
            opening = grow(rect, clearance)
            opening = (max(opening[0], die[0]), max(opening[1], die[1]), min(opening[2], die[2]), min(opening[3], die[3]))
            openings.append((net, opening))
    print(f"abstract: {arguments.lef}, {pin_count} supply pin shapes on {layer}, "
          f"openings {microns(clearance)} um round each, the largest spacing of {layer}")

    # only the pin's own net may show through its opening
    for pin_name, pin in macro.pins.items():
        for shape_layer, rect in pin["shapes"]:
            for net, opening in openings:
                if shape_layer == layer and pin_name != net and overlaps(rect, opening):
                    failures.append(f"FAIL openings: pin {pin_name} {rect_text(rect)} lies in the opening of {net} {rect_text(opening)}")

    if arguments.block_def:
        design = Design(arguments.block_def, technology, layers=[layer])
        shapes = [(shape["net"], shape["rect"], shape["kind"]) for shape in design.shapes]
        shapes += [(via["net"], rect, f"via {via['name']}") for via in design.via_placements
                   for shape_layer, rect in via["shapes"] if shape_layer == layer]
        exposed = [(net, rect, kind, owner) for net, rect, kind in shapes for owner, opening in openings
                   if net != owner and overlaps(rect, opening)]
        print(f"block layout: {arguments.block_def}, {len(shapes)} shapes on {layer} read "
              f"from {design.statements['SPECIALNETS']} special and {design.statements['NETS']} regular route statements, "
              f"{len(exposed)} of other nets in an opening")
        if not design.statements["NETS"] or not shapes:
            failures.append(f"FAIL openings: no routing read from {arguments.block_def}")
        for net, rect, kind, owner in exposed[:5]:
            failures.append(f"FAIL openings: {kind} of net {net} {rect_text(rect)} lies in an opening of {owner}")
    else:
        print("block layout: not read, so metal of other nets under the openings is not checked")

    if failures:
        print("\n".join(failures))
        sys.exit(1)

    rects = blockage_rects(die, [opening for _, opening in openings])
    lines = arguments.lef.read_text().splitlines(keepends=True)
    start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    layer_line = next(index for index in range(start, end) if lines[index].split()[:2] == ["LAYER", layer])
    following = next((index for index in range(layer_line + 1, end) if lines[index].split()[:1] == ["LAYER"]), end)
    indent = re.match(r"\s*", lines[layer_line + 1]).group(0)
    body = [f"{indent}RECT  {microns(rect[0])} {microns(rect[1])} {microns(rect[2])} {microns(rect[3])} ;\n" for rect in rects]
    text = "".join(lines[:layer_line + 1] + body + lines[following:])

    # the rewritten layer must cover the die less the openings exactly
    holes = [rect for _, rect in openings]
    covered = union_area(rects)
    if covered != sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in rects) \
            or any(overlaps(rect, hole) for rect in rects for hole in holes) \
            or covered + union_area(holes) != (die[2] - die[0]) * (die[3] - die[1]):
        sys.exit(f"FAIL openings: {layer} blockage and openings do not tile the die")
    arguments.out.write_text(text)
    print(f"{layer} blockage: {len(blocked)} rectangles replaced by {len(rects)} round {len(openings)} openings, "
          f"{(covered / (die[2] - die[0]) / (die[3] - die[1])) * 100:.1f}% of the die still blocked")
    print(f"written: {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, StopIteration) as error:
        sys.exit(f"FAIL openings: {error}")
