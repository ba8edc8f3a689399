import argparse
import csv
import sys
import tomllib
from collections import Counter

CELLS = {"uniform": 16, "mask": 17}

parser = argparse.ArgumentParser()
parser.add_argument("--plan", required=True)
parser.add_argument("--changes", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.plan, newline="") as handle:
    clusters = list(csv.DictReader(handle))
if not clusters:
    sys.exit(f"{args.plan} holds no cluster")
planned_cells = sum(CELLS[cluster["cells"]] for cluster in clusters)
planned_nets = len(clusters)

cells = Counter()
areas = Counter()
figures = {}
with open(args.changes, newline="") as handle:
    for row in csv.DictReader(handle):
        if row["figure"] == "cells":
            kind = row["kind"].split("_ASAP7")[0]
            area = row["area"].rstrip("_0123456789") if row["area"].startswith("channel") else row["area"]
            cells[kind] += int(row["value"])
            areas[area] += int(row["value"])
        else:
            figures[row["figure"]] = float(row["value"])
for figure in ("cell_area_um2", "tie_nets", "tie_nets_routed"):
    if figure not in figures:
        sys.exit(f"{args.changes} has no {figure}")

with open(args.config, "rb") as handle:
    goals = {goal["figure"]: goal for goal in tomllib.load(handle).get("goal", [])}
for figure in ("cells_added", "nets_rerouted"):
    if figure not in goals:
        sys.exit(f"{args.config} has no goal on {figure}")

problems = []
added = sum(cells.values())
if added != planned_cells:
    problems.append(f"{added} cells added, the plan has {planned_cells}")
if figures["tie_nets"] != planned_nets or figures["tie_nets_routed"] != planned_nets:
    problems.append(f"{figures['tie_nets']:.0f} tie nets, {figures['tie_nets_routed']:.0f} routed, the plan has {planned_nets}")
# the sign-off command counts only cells with a signal connection, which
# leaves out the tie-high cell of each uniform cluster
counted_cells = planned_cells - sum(cluster["cells"] == "uniform" for cluster in clusters)
goal = goals["cells_added"]
if goal.get("min") != counted_cells or goal.get("max") != counted_cells:
    problems.append(f"the cells_added goal is not the plan's {counted_cells} connected cells")
goal = goals["nets_rerouted"]
if goal.get("min") != planned_nets:
    problems.append(f"the nets_rerouted goal does not start at the plan's {planned_nets} tie nets")

lines = [f"{len(clusters)} clusters: " + ", ".join(f"{count} {kind}" for kind, count in sorted(Counter(c['kind'] for c in clusters).items())),
         f"cells added {added}, {added - (planned_cells - counted_cells)} with a signal connection "
         f"(goal {goals['cells_added'].get('min')} to {goals['cells_added'].get('max')}), {figures['cell_area_um2']:.1f} um2",
         f"tie nets {figures['tie_nets']:.0f}, routed {figures['tie_nets_routed']:.0f} "
         f"(nets rerouted goal {goals['nets_rerouted'].get('min')} to {goals['nets_rerouted'].get('max')})",
         "", "kind,cells"]
lines += [f"{kind},{count}" for kind, count in sorted(cells.items())]
lines += ["", "area,cells"]
lines += [f"{area},{count}" for area, count in sorted(areas.items())]
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[:3]))
if problems:
    for problem in problems:
        print(f"FAIL: {problem}")
    sys.exit(1)
