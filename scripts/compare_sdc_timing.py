#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

def read_timing(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} is cut short")
    values = {}
    findings = []
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind in ("endpoint", "port") and len(fields) == 4:
            values[(kind, fields[1], fields[2])] = fields[3]
        elif kind == "group" and len(fields) == 5:
            values[("group", fields[1], fields[2])] = fields[3]
            values[("count", fields[1], fields[2])] = fields[4]
        elif kind == "constrained" and len(fields) == 4:
            values[("constrained", fields[1], fields[2])] = fields[3]
        elif kind == "check_setup" and len(fields) == 2:
            findings.append(fields[1])
        else:
            raise ValueError(f"{path} line {number}: cannot read '{line}'")
    return values, findings


def difference(source, handoff):
    if source == "none" or handoff == "none":
        return 0.0 if source == handoff else None
    return abs(float(source) - float(handoff))


def compare(label, source_path, handoff_path, tolerance, shown):
    source, source_findings = read_timing(source_path)
    handoff, handoff_findings = read_timing(handoff_path)
    failures = []
    for key in sorted(set(source) - set(handoff)):
        failures.append(f"{' '.join(key)} is timed only with the source constraints")
    for key in sorted(set(handoff) - set(source)):
        failures.append(f"{' '.join(key)} is timed only with the hand-off constraints")

    largest = {}
    for key in sorted(set(source) & set(handoff)):
        kind, name, check = key
        if kind in ("count", "constrained"):
            if source[key] != handoff[key]:
                failures.append(f"{kind} {name} {check}: {source[key]} against {handoff[key]}")
            continue
        gap = difference(source[key], handoff[key])
        if gap is None or gap > tolerance:
            apart = "a path on one side only" if gap is None else f"{gap:.4f} ps apart"
            failures.append(f"{kind} {name} {check}: {source[key]} against {handoff[key]}, {apart}")
        elif gap is not None and gap >= largest.get((kind, check), (-1.0, ""))[0]:
            largest[(kind, check)] = (gap, name)

    if source_findings != handoff_findings:
        failures.append(f"check_setup: {source_findings} against {handoff_findings}")

    print(f"{label}: source against hand-off constraints")
    print(f"  {'group':<14} {'check':<6} {'source':>10} {'hand-off':>10} {'endpoints':>10}")
    for key in sorted(key for key in source if key[0] == "group"):
        count = source.get(("count", key[1], key[2]), "")
        print(f"  {key[1]:<14} {key[2]:<6} {source[key]:>10} {handoff.get(key, 'missing'):>10} {count:>10}")
    for check in ("setup", "hold"):
        print(f"  constrained endpoints, {check}: {source.get(('constrained', 'endpoints', check))} "
              f"against {handoff.get(('constrained', 'endpoints', check))}")
    for (kind, check), (gap, name) in sorted(largest.items()):
        print(f"  largest {kind} difference within tolerance, {check}: {gap:.4f} ps ({name})")
    print(f"  check_setup: {len(source_findings)} findings, {'the same' if source_findings == handoff_findings else 'different'}")
    for failure in failures[:shown]:
        print(f"  FAIL {label} {failure}")
    if len(failures) > shown:
        print(f"  FAIL {label}: {len(failures) - shown} more differences")
    return len(failures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--shown", type=int, default=12, help="differences printed for each run")
    parser.add_argument("--run", nargs=3, action="append", required=True,
                        metavar=("LABEL", "SOURCE_TIMING", "HANDOFF_TIMING"))
    args = parser.parse_args()

    failed = 0
    for label, source, handoff in args.run:
        failed += compare(label, source, handoff, args.tolerance, args.shown)
    if failed:
        print(f"hand-off sdc timing: FAIL, {failed} differences over {args.tolerance} ps in {len(args.run)} runs")
        return 1
    print(f"hand-off sdc timing: PASS, {len(args.run)} runs the same within {args.tolerance} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        # exit 2 apart from a difference, so that a bad-input test is not
        # passed by a crash
        print(f"FAIL cannot compare the timing: {error!r}")
        print("hand-off sdc timing: FAIL")
        sys.exit(2)
