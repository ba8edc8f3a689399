#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

from layout_shapes import Macro, microns, rect_text


def shapes_text(shapes):
    return ", ".join(f"{layer} {rect_text(rect)}" for layer, rect in sorted(shapes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, type=Path)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--macro", required=True)
    arguments = parser.parse_args()

    try:
        reference = Macro(arguments.reference, arguments.macro)
        candidate = Macro(arguments.lef, arguments.macro)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL lef pins: {error}")
    if not reference.pins or not candidate.pins:
        sys.exit(f"FAIL lef pins: {len(reference.pins)} pins in {arguments.reference}, {len(candidate.pins)} in {arguments.lef}")
    print(f"reference: {arguments.reference}, {len(reference.pins)} pins")
    print(f"lef: {arguments.lef}, {len(candidate.pins)} pins")

    failures = []
    if reference.size != candidate.size:
        failures.append("FAIL size: " + " x ".join(microns(value) for value in candidate.size)
                        + " um against " + " x ".join(microns(value) for value in reference.size))

    for name in sorted(set(reference.pins) | set(candidate.pins)):
        if name not in candidate.pins:
            failures.append(f"FAIL pin {name}: missing")
            continue
        if name not in reference.pins:
            failures.append(f"FAIL pin {name}: not in the reference")
            continue
        was, now = reference.pins[name], candidate.pins[name]
        for key in ("direction", "use"):
            if was[key] != now[key]:
                failures.append(f"FAIL pin {name}: {key} {now[key]} against {was[key]}")

        # shapes compared as sets with their counts, since the writer may order them differently
        if Counter(was["shapes"]) != Counter(now["shapes"]):
            lost = list((Counter(was["shapes"]) - Counter(now["shapes"])).elements())
            gained = list((Counter(now["shapes"]) - Counter(was["shapes"])).elements())
            failures.append(f"FAIL pin {name}: shapes {shapes_text(gained) or 'none'} in place of {shapes_text(lost) or 'none'}")

    shapes = sum(len(pin["shapes"]) for pin in reference.pins.values())
    for line in failures:
        print(line)
    if failures:
        print(f"lef pins: FAIL, {len(failures)} differences")
        return 1
    print(f"lef pins: PASS, {len(reference.pins)} pins and {shapes} shapes equal, "
          + " x ".join(microns(value) for value in reference.size) + " um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
