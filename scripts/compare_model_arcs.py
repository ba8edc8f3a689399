#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# ports without arcs on either side in a mode, each with its reason
UNTIMED = {
    "func": {
        "scan_en": "held at 0 by case analysis",
        "s_axi_bresp[0]": "tied low, since the response is OKAY or SLVERR",
        "s_axi_rresp[0]": "tied low, since the response is OKAY or SLVERR",
    },
    "shift": {
        "scan_en": "held at 1 by case analysis",
        "core_rst_n": "held inactive by case analysis",
        "ctl_rst_n": "held inactive by case analysis",
        "s_axi_bresp[0]": "tied low, since the response is OKAY or SLVERR",
        "s_axi_rresp[0]": "tied low, since the response is OKAY or SLVERR",
    },
}

# ports whose arcs exist on both sides but mean different things
NOT_COMPARED = {
    "func": {
        "core_rst_n": "only a set_max_delay -ignore_clock_latency from an unclocked port, "
                      "which the model keeps as a setup arc that counts the clock insertion",
        "ctl_rst_n": "only a set_max_delay -ignore_clock_latency from an unclocked port, "
                     "which the model keeps as a setup arc that counts the clock insertion",
    },
    "shift": {},
}


class Refused(Exception):
    pass


# the scan swap puts a multiplexer in front of each asynchronous flop, named
# after the flop, whose scan input case analysis holds off in func
SCAN_MUX = re.compile(r"_scan_mux$")


def netlist_loads(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise Refused(f"no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    loads = {}
    drives = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, pins in instance.findall(body):
        for pin, net in re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", pins):
            if not net:
                continue
            if re.match(r"BUF", cell) and pin == "Y":
                drives[name] = net
            else:
                loads.setdefault(net, []).append((name, cell, pin))
    return loads, drives


# the pins that a port reaches through buffers alone
def port_ends(port, loads, drives):
    ends = []
    nets = [port]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, cell, pin in loads.get(net, []):
            if name in drives and pin == "A":
                nets.append(drives[name])
            else:
                ends.append((name, cell, pin))
    return ends


def scan_mux_inputs(path, top, ports):
    loads, drives = netlist_loads(path, top)
    held = {}
    for port in ports:
        if not port.startswith("scan_in["):
            continue
        ends = port_ends(port, loads, drives)
        if ends and all(SCAN_MUX.search(name.lstrip("\\")) for name, _, _ in ends):
            flop = ends[0][0].lstrip("\\").removesuffix("_scan_mux")
            held[port] = (f"held off by case analysis on scan_en at the scan multiplexer of {flop}, "
                          "the asynchronous flop that begins its chain")
    return held


def netlist_ports(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise Refused(f"no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, msb, lsb, names in declaration.findall(body):
        for name in names.split(","):
            ports.append((name.strip(), direction, msb or None, lsb or None))
    if not ports:
        raise Refused(f"module {top} in {path} declares no ports")
    return ports


def port_bits(ports):
    bits = {}
    for name, direction, msb, lsb in ports:
        if msb is None:
            bits[name] = direction
            continue
        step = -1 if int(msb) > int(lsb) else 1
        for bit in range(int(msb), int(lsb) + step, step):
            bits[f"{name}[{bit}]"] = direction
    return bits


def liberty_pins(path, cell):
    text = Path(path).read_text()
    start = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text, re.M)
    if not start:
        raise Refused(f"{path}: no cell {cell}")
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text[start.end():]):
        pins[match.group(1)] = match.group(2)
    return pins


def write_wrapper(args):
    ports = netlist_ports(args.netlist, args.top)
    bits = port_bits(ports)
    for model in args.model:
        pins = liberty_pins(model, args.top)
        missing = sorted(set(bits) - set(pins))
        extra = sorted(set(pins) - set(bits))
        turned = sorted(name for name in set(bits) & set(pins) if bits[name] != pins[name])
        if missing:
            raise Refused(f"{model}: {len(missing)} ports of the netlist are no pins of the model, such as {missing[0]}")
        if extra:
            raise Refused(f"{model}: {len(extra)} pins of the model are no ports of the netlist, such as {extra[0]}")
        if turned:
            raise Refused(f"{model}: pin {turned[0]} is {pins[turned[0]]}, the netlist has {bits[turned[0]]}")

    lines = [f"// written by scripts/compare_model_arcs.py from the ports of {args.top} in {args.netlist}",
             f"module {args.wrapper_top} ({', '.join(name for name, *_ in ports)});"]
    for name, direction, msb, lsb in ports:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append("")
    connections = ",\n    ".join(f".{name}({name})" for name, *_ in ports)
    lines.append(f"  {args.top} block (\n    {connections});")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"wrapper: {len(bits)} ports of {args.netlist}, pins of {len(args.model)} models alike, written to {args.out}")


def read_table(path):
    table = Path(path)
    if not table.is_file() or table.stat().st_size == 0:
        raise Refused(f"{path} is missing or empty")
    ports = {}
    arcs = {}
    ended = None
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if number == 1 and fields[0] == "session":
            continue
        if ended is not None:
            raise Refused(f"{path}:{number}: a line after the end")
        if fields[0] == "port" and len(fields) == 3:
            ports[fields[1]] = fields[2]
        elif fields[0] == "arc" and len(fields) == 8:
            try:
                arcs[tuple(fields[1:7])] = float(fields[7])
            except ValueError:
                raise Refused(f"{path}:{number}: no slack in '{line}'")
        elif fields[0] == "end" and len(fields) == 5:
            ended = (int(fields[1]), int(fields[3]))
        else:
            raise Refused(f"{path}:{number}: cannot read '{line}'")
    if ended is None:
        raise Refused(f"{path} ends early, with no end line")
    if ended != (len(ports), len(arcs)):
        raise Refused(f"{path} counts {ended[0]} ports and {ended[1]} arcs, and holds {len(ports)} and {len(arcs)}")
    return ports, arcs


def arc_name(key):
    port, direction, kind, clock, edge, role = key
    text = f"{port} {kind} ({clock} {edge}"
    return text + (", max delay)" if role == "path_delay" else ")")


def compare(args):
    label = f"{args.mode} {args.corner}"
    untimed = dict(UNTIMED[args.mode])
    skipped = NOT_COMPARED[args.mode]
    layout_ports, layout_arcs = read_table(args.layout)
    model_ports, model_arcs = read_table(args.model)
    if args.mode == "func":
        if not args.netlist:
            raise Refused("func needs --netlist, to find the scan inputs that begin on a scan multiplexer")
        untimed.update(scan_mux_inputs(args.netlist, args.top, layout_ports))
    print(f"{label}: layout {args.layout}, model {args.model}")

    failures = []
    if layout_ports != model_ports:
        names = sorted(set(layout_ports) ^ set(model_ports)) or \
            sorted(name for name in layout_ports if layout_ports[name] != model_ports[name])
        failures.append(f"ports differ between the sessions, such as {names[0]}")
    for name in sorted(set(untimed) | set(skipped)):
        if name not in layout_ports:
            failures.append(f"{name} is listed, and no port of the design")

    by_port = {}
    for source, arcs in (("layout", layout_arcs), ("model", model_arcs)):
        for key in arcs:
            by_port.setdefault(key[0], {"layout": set(), "model": set()})[source].add(key)

    differences = []
    listed = []
    for port in sorted(layout_ports):
        if layout_ports[port] == "clock":
            continue
        keys = by_port.get(port, {"layout": set(), "model": set()})
        if port in skipped:
            listed.append(f"{port}: arcs not compared, {skipped[port]}")
            if keys["layout"] != keys["model"]:
                failures.append(f"{port}: {len(keys['layout'])} arcs in the layout and {len(keys['model'])} "
                                "in the model, which should match even where the slacks are not compared")
            continue
        if not keys["layout"] and not keys["model"]:
            if port in untimed:
                listed.append(f"{port}: untimed, {untimed[port]}")
            else:
                failures.append(f"{port}: no arcs in either session, and not listed as untimed")
            continue
        if port in untimed:
            failures.append(f"{port}: listed as untimed, and has {len(keys['layout'])} arcs in the layout")
        for key in sorted(keys["layout"] - keys["model"]):
            failures.append(f"{arc_name(key)}: in the layout with {layout_arcs[key]:.2f} ps of slack, not in the model")
        for key in sorted(keys["model"] - keys["layout"]):
            failures.append(f"{arc_name(key)}: in the model with {model_arcs[key]:.2f} ps of slack, not in the layout")
        for key in sorted(keys["layout"] & keys["model"]):
            differences.append((model_arcs[key] - layout_arcs[key], key))

    if not differences:
        failures.append("no arc was compared")
    outside = [(difference, key) for difference, key in differences if abs(difference) > args.tolerance]
    for difference, key in sorted(outside, key=lambda item: -abs(item[0]))[:args.show]:
        failures.append(f"{arc_name(key)}: model {difference:+.2f} ps against the layout "
                        f"({model_arcs[key]:.2f} and {layout_arcs[key]:.2f} ps of slack)")
    if len(outside) > args.show:
        failures.append(f"{len(outside) - args.show} more arcs outside {args.tolerance} ps")

    for line in listed:
        print(f"{label}: {line}")
    if args.without_to:
        effect(label, layout_arcs, args.without_to)
    if differences:
        worst_difference, worst_key = max(differences, key=lambda item: abs(item[0]))
        optimistic, optimistic_key = max(differences)
        print(f"{label}: most optimistic {optimistic:+.2f} ps at {arc_name(optimistic_key)}")
        print(f"{label}: {len(differences)} arcs compared, worst {worst_difference:+.2f} ps at "
              f"{arc_name(worst_key)}, tolerance {args.tolerance} ps")
    for line in failures:
        print(f"FAIL {label}: {line}")
    print(f"{label}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


# the layout once more without the exceptions that the model writer leaves out
def effect(label, layout_arcs, path):
    _, arcs = read_table(path)
    changed = sorted(set(layout_arcs) ^ set(arcs))
    moved = [(arcs[key] - layout_arcs[key], key) for key in sorted(set(layout_arcs) & set(arcs))
             if abs(arcs[key] - layout_arcs[key]) > 0.001]
    lead = f"{label}: without the exceptions that use -to or -through"
    if not changed and not moved:
        print(f"{lead}, no port arc of the layout moves")
        return
    ports = sorted({key[0] for key in changed} | {key[0] for _, key in moved})
    text = f"{lead}, {len(moved)} arcs move and {len(changed)} appear or vanish in the layout"
    if moved:
        difference, key = max(moved, key=lambda item: abs(item[0]))
        text += f", most {difference:+.2f} ps at {arc_name(key)}"
    print(f"{text}; ports: {' '.join(ports)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--model", action="append", required=True)
    wrapper.add_argument("--wrapper-top", required=True)
    wrapper.add_argument("--out", required=True)

    check = commands.add_parser("compare")
    check.add_argument("--layout", required=True)
    check.add_argument("--model", required=True)
    check.add_argument("--without-to")
    check.add_argument("--mode", required=True, choices=sorted(UNTIMED))
    check.add_argument("--corner", required=True)
    check.add_argument("--tolerance", type=float, required=True)
    check.add_argument("--show", type=int, default=20)
    check.add_argument("--netlist")
    check.add_argument("--top")

    args = parser.parse_args()
    try:
        if args.command == "wrapper":
            write_wrapper(args)
            return 0
        return compare(args)
    except (Refused, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
