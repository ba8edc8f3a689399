import argparse
import fnmatch
import re
import sys


def sections(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
        if not match:
            sys.exit(f"{path}: no {name} section")
        found[name] = match
    return text, found


def entries(body):
    nets = {}
    order = []
    for entry in re.findall(r"^\s*- .*?;\s*$", body, re.S | re.M):
        name = entry.split()[1]
        nets[name] = entry
        order.append(name)
    return nets, order


def connections(entry):
    head = entry.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


parser = argparse.ArgumentParser()
parser.add_argument("--placed", required=True)
parser.add_argument("--routed", required=True)
nets = parser.add_mutually_exclusive_group(required=True)
nets.add_argument("--nets", help="a pattern of net names")
nets.add_argument("--net-list", help="a file with one net name a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

placed_text, placed = sections(args.placed)
routed_text, routed = sections(args.routed)

# the scratch session may move no cell
if placed["COMPONENTS"].group(1) != routed["COMPONENTS"].group(1):
    sys.exit("the routed def places its components differently from the placed def")

placed_nets, placed_order = entries(placed["NETS"].group(1))
routed_nets, _ = entries(routed["NETS"].group(1))
if args.nets:
    spliced = [name for name in placed_order if fnmatch.fnmatchcase(name, args.nets)]
    if not spliced:
        sys.exit(f"no net matches {args.nets}")
else:
    # the def escapes brackets that the list gives plainly
    listed = {line.strip() for line in open(args.net_list) if line.strip()}
    spliced = [name for name in placed_order if name.replace("\\", "") in listed]
    missing = listed - {name.replace("\\", "") for name in spliced}
    if missing:
        sys.exit(f"{len(missing)} listed nets are not in {args.placed}, first {sorted(missing)[0]}")

for name in spliced:
    if name not in routed_nets:
        sys.exit(f"{name} is missing from the routed def")
    if connections(placed_nets[name]) != connections(routed_nets[name]):
        sys.exit(f"{name} connects other pins in the routed def")
    if "+ ROUTED" not in routed_nets[name]:
        sys.exit(f"{name} has no wires in the routed def")
    if "+ ROUTED" in placed_nets[name]:
        sys.exit(f"{name} already has wires in the placed def")

# every other regular net of the routed def is special wiring there
others = set(routed_nets) - set(spliced)
for name in others:
    if "+ ROUTED" in routed_nets[name]:
        sys.exit(f"{name} was routed in the scratch session")

body = placed["NETS"].group(1)
for name in spliced:
    body = body.replace(placed_nets[name], routed_nets[name], 1)
start, end = placed["NETS"].span(1)
with open(args.out, "w") as handle:
    handle.write(placed_text[:start] + body + placed_text[end:])
print(f"{len(spliced)} nets spliced, {len(placed_order) - len(spliced)} nets kept as placed")
