import argparse
import csv
import sys
import tomllib


def read_csv(path, key, value):
    with open(path, newline="") as handle:
        return {row[key]: row[value] for row in csv.DictReader(handle)}


parser = argparse.ArgumentParser()
parser.add_argument("--patch", required=True)
parser.add_argument("--layout", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

patch = read_csv(args.patch, "figure", "value")
layout = read_csv(args.layout, "kind", "cells")
with open(args.config, "rb") as handle:
    goals = {goal["figure"]: goal for goal in tomllib.load(handle).get("goal", [])}

for figure in ("cells_added", "nets_rerouted"):
    if figure not in goals:
        sys.exit(f"{args.config} has no goal on {figure}")

nets = int(layout.pop("nets_routed_again"))
added = {kind.split("_ASAP7")[0]: int(count) for kind, count in layout.items()}
patch_cells = int(patch["cells"])
repair_cells = sum(added.values()) - patch_cells
if repair_cells < 0:
    sys.exit(f"the layout holds {sum(added.values())} new cells, fewer than the patch's {patch_cells}")


def bounds(figure):
    goal = goals[figure]
    return f"{goal.get('min', '')} to {goal.get('max', '')}".strip()


lines = [
    "ECO changes, measured beside the goals of the ECO's configuration",
    "",
    f"{'figure':<28}{'ECO':>8}  goal",
    f"{'cells added':<28}{sum(added.values()):>8}  {bounds('cells_added')}",
    f"{'  of the patch':<28}{patch_cells:>8}",
    f"{'  of repair':<28}{repair_cells:>8}",
    f"{'register inputs patched':<28}{patch['registers']:>8}",
    f"{'nets reached by the patch':<28}{patch['nets']:>8}",
    f"{'nets routed again':<28}{nets:>8}  {bounds('nets_rerouted')}",
    "",
    "cells added by kind",
]
lines += [f"  {kind:<26}{count:>8}" for kind, count in sorted(added.items())]
text = "\n".join(lines) + "\n"
with open(args.out, "w") as handle:
    handle.write(text)
print(text, end="")
