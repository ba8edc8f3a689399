#!/usr/bin/env python3
import argparse
import re
import sys

ARITHMETIC = {"$add", "$sub", "$alu", "$macc", "$mul", "$neg", "$lt", "$le", "$gt", "$ge"}


def cell_widths(path):
    cells = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "cell":
                current = (words[1], words[2])
                cells[current] = 0
            elif current and len(words) == 3 and words[0] == "parameter" \
                    and re.fullmatch(r"\\[ABY]_WIDTH", words[1]):
                cells[current] = max(cells[current], int(words[2]))
            elif words[:1] == ["end"]:
                current = None
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cone", required=True, help="dump of the arithmetic cells in the cone of the properties")
    parser.add_argument("--model", required=True, help="dump of every arithmetic cell of the model")
    parser.add_argument("--checks", required=True, help="count of property cells, as yosys printed it")
    parser.add_argument("--limit", type=int, default=64)
    args = parser.parse_args()

    with open(args.checks) as handle:
        count = re.search(r"(\d+) objects", handle.read())
    if not count or int(count.group(1)) == 0:
        print("FAIL: no property cells found, so no cone was measured")
        return 1

    cone = cell_widths(args.cone)
    model = cell_widths(args.model)
    if not model or any(kind not in ARITHMETIC for kind, _ in model):
        print("FAIL: the model dump holds no arithmetic cells or cells of another kind")
        return 1
    if any(width == 0 for width in list(cone.values()) + list(model.values())):
        print("FAIL: a cell without a width parameter")
        return 1

    widest_cone = max(cone.items(), key=lambda item: item[1], default=(("-", "-"), 0))
    widest_model = max(model.items(), key=lambda item: item[1])
    print(f"property cells: {count.group(1)}")
    print(f"arithmetic cells in their cone: {len(cone)}, widest {widest_cone[1]} bits ({widest_cone[0][0]} {widest_cone[0][1]})")
    print(f"arithmetic cells in the model: {len(model)}, widest {widest_model[1]} bits ({widest_model[0][0]} {widest_model[0][1]})")
    if widest_cone[1] >= args.limit:
        print(f"FAIL: a property covers a sum of {widest_cone[1]} bits, at or above {args.limit}; "
              "its tasks need z3 as the solver and as the witness solver")
        return 1
    print(f"PASS: no property covers a sum of {args.limit} bits or more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
