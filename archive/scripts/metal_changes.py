import argparse
import csv
import sys
import tomllib
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--figures", required=True)
parser.add_argument("--used", required=True)
parser.add_argument("--touched", required=True)
parser.add_argument("--spare-list", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.figures, newline="") as handle:
    figures = {row["figure"]: int(row["value"]) for row in csv.DictReader(handle)}
for figure in ("spares_used", "touched_nets", "new_nets", "tapped", "tie_nets", "split_nets"):
    if figure not in figures:
        sys.exit(f"{args.figures} has no {figure}")

with open(args.used, newline="") as handle:
    used = list(csv.DictReader(handle))
with open(args.touched) as handle:
    touched = [line.strip() for line in handle if line.strip()]
with open(args.spare_list, newline="") as handle:
    spares = {row["instance"]: row for row in csv.DictReader(line for line in handle if not line.startswith("#"))}
if not spares:
    sys.exit(f"{args.spare_list} lists no spare")

with open(args.config, "rb") as handle:
    goals = {goal["figure"]: goal for goal in tomllib.load(handle).get("goal", [])}
for figure in ("cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted"):
    if figure not in goals:
        sys.exit(f"{args.config} has no goal on {figure}")

problems = []
for row in used:
    spare = spares.get(row["instance"])
    if spare is None:
        problems.append(f"{row['instance']} is not in the spare list")
    elif spare["master"] != row["master"] or spare["function"] != row["function"]:
        problems.append(f"{row['instance']} is a {spare['master']} in the spare list, not a {row['master']}")
if len(used) != figures["spares_used"] or len({row["instance"] for row in used}) != len(used):
    problems.append(f"{len(used)} rows of used spares, the fix counts {figures['spares_used']}")
if len(touched) != figures["touched_nets"] or len(set(touched)) != len(touched):
    problems.append(f"{len(touched)} touched nets listed, the fix counts {figures['touched_nets']}")
parts = figures["new_nets"] + figures["tapped"] + figures["tie_nets"] + figures["split_nets"]
if parts != figures["touched_nets"]:
    problems.append(f"new, tapped, tie and split nets add up to {parts}, not {figures['touched_nets']}")

# a spare on its tie net is connected already; only a tie-high cell that
# gains a net would count as added
tie_high = sum(row["function"] == "tiehi" for row in used)
expected = {"cells_added": tie_high, "cells_removed": 0, "cells_moved": 0, "cells_resized": 0,
            "nets_rerouted": figures["touched_nets"]}
for figure, value in expected.items():
    goal = goals[figure]
    if goal.get("max") != value or goal.get("min", 0) != value:
        problems.append(f"the {figure} goal is {goal.get('min', 0)} to {goal.get('max')}, the fix gives {value}")

lines = [f"spares used {len(used)}, tie-high cells connected {tie_high} (cells added goal "
         f"{goals['cells_added'].get('min', 0)} to {goals['cells_added'].get('max')})",
         f"nets touched {figures['touched_nets']}: {figures['new_nets']} new, {figures['tapped']} tapped, "
         f"{figures['tie_nets']} tie nets, {figures['split_nets']} split (nets rerouted goal "
         f"{goals['nets_rerouted'].get('min', 0)} to {goals['nets_rerouted'].get('max')})",
         "", "area,cluster,master,function,spares"]
counts = Counter((row["area"], row["cluster"], row["master"], row["function"]) for row in used)
lines += [",".join(key) + f",{count}" for key, count in sorted(counts.items())]
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[:2]))
if problems:
    for problem in problems:
        print(f"FAIL: {problem}")
    sys.exit(1)
print("PASS: the fix's changes meet the goals of its configuration")
