import argparse
import fnmatch
import re
import sys


def nets(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        sys.exit(f"{path}: no NETS section")
    found = {}
    for entry in re.findall(r"^\s*- .*?;\s*$", match.group(1), re.S | re.M):
        found[entry.split()[1]] = entry
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
allowed = parser.add_mutually_exclusive_group(required=True)
allowed.add_argument("--allowed", help="pattern of the nets that the stage may add or route")
allowed.add_argument("--allowed-list", help="file of the nets that the stage must add or route, one a line")
args = parser.parse_args()

start = nets(args.start)
final = nets(args.final)
removed = sorted(set(start) - set(final))
added = sorted(set(final) - set(start))
changed = sorted(name for name in set(start) & set(final) if start[name] != final[name])

print(f"{len(start)} nets at the start, {len(final)} at the end: {len(added)} added, {len(removed)} removed, {len(changed)} changed")
if args.allowed:
    others = [name for name in added + changed if not fnmatch.fnmatchcase(name, args.allowed)]
    missed = []
else:
    # the def escapes brackets that the list gives plainly
    listed = {line.strip() for line in open(args.allowed_list) if line.strip()}
    touched = {name.replace("\\", "") for name in added + changed}
    others = [name for name in added + changed if name.replace("\\", "") not in listed]
    missed = sorted(listed - touched)
for name in missed:
    print(f"FAIL: {name} is listed but was neither added nor changed")
for name in removed:
    print(f"FAIL: {name} was removed")
for name in others:
    print(f"FAIL: {name} was {'added' if name in added else 'changed'}, and is not a net of the stage")
if removed or others or missed:
    sys.exit(1)
if args.allowed:
    print(f"PASS: every added or changed net matches {args.allowed}")
else:
    print(f"PASS: exactly the {len(listed)} nets of {args.allowed_list} were added or changed")
