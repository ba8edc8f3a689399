#!/usr/bin/env python3
"""Writes a copy of a netlist whose s_axi_bvalid flop takes its own inverted output as data."""

import argparse
import re
import sys

FLOP = r"\\u_axi\.s_axi_bvalid\S*"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    found = list(re.finditer(r"^\s*(\w+)\s+(" + FLOP + r")\s*\((.*?)\);", text, re.M | re.S))
    if len(found) != 1:
        sys.exit(f"bad_netlist: {len(found)} instances named like u_axi.s_axi_bvalid in {args.netlist}, expected 1")
    match = found[0]
    pins = match.group(3)
    output = re.search(r"\.QN?\(([^)]*)\)", pins)
    data = re.search(r"\.D\(([^)]*)\)", pins)
    if not output or not data:
        sys.exit(f"bad_netlist: {match.group(2)} has no Q or QN and D pin")
    changed = pins[:data.start(1)] + output.group(1) + pins[data.end(1):]
    text = text[:match.start(3)] + changed + text[match.end(3):]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"bad_netlist: {match.group(1)} {match.group(2)} takes {output.group(1).strip()} at D in {args.out}")


if __name__ == "__main__":
    main()
