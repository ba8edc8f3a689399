#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAIN_CLOCKS = ["core_clk"] * 8 + ["ctl_clk", "rx_fclk0", "rx_fclk1", "rx_fclk2", "rx_fclk3"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
FIRST_STAGE = re.compile(r"\.(meta_q|stage_q\[0\])(\[|\$|$)")
ANY_STAGE = re.compile(r"\.(meta_q|sync_q|stage_q)(\[|\$|$)")

TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<symbol>\S)",
    re.S,
)


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.parent = {}
        self.parse(Path(path).read_text())
        self.index()

    def tokens(self, text):
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind != "comment":
                yield kind, match.group(kind)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def parse(self, text):
        stream = list(self.tokens(text))
        position = 0

        def reference():
            # a net name with an optional bit select, a constant, or a concatenation
            nonlocal position
            kind, value = stream[position]
            if value == "{":
                items = []
                position += 1
                while stream[position][1] != "}":
                    if stream[position][1] == ",":
                        position += 1
                        continue
                    items.append(reference())
                position += 1
                return items
            position += 1
            if kind == "number":
                return "const:" + value
            if position + 2 < len(stream) and stream[position][1] == "[" and stream[position + 2][1] == "]":
                value = f"{value}[{stream[position + 1][1]}]"
                position += 3
            return value

        def statement_end():
            nonlocal position
            while stream[position][1] != ";":
                position += 1
            position += 1

        while position < len(stream):
            kind, value = stream[position]
            if value in ("module", "endmodule"):
                position += 1
                if value == "module":
                    statement_end()
                continue
            if value in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if stream[position][1] == "[":
                    high = int(stream[position + 1][1])
                    low = int(stream[position + 3][1])
                    width = (high, low)
                    position += 5
                while stream[position][1] != ";":
                    if stream[position][1] != "," and value != "wire":
                        name = stream[position][1]
                        if width:
                            for bit in range(min(width), max(width) + 1):
                                self.ports[f"{name}[{bit}]"] = value
                        else:
                            self.ports[name] = value
                    position += 1
                position += 1
                continue
            if value == "assign":
                position += 1
                left = reference()
                position += 1
                right = reference()
                statement_end()
                if isinstance(left, str) and isinstance(right, str):
                    self.parent[self.find(right)] = self.find(left)
                continue

            # an instance: cell name ( .pin(net), ... );
            cell = value
            name = stream[position + 1][1]
            position += 3
            pins = {}
            while stream[position][1] != ")":
                if stream[position][1] == ",":
                    position += 1
                    continue
                pin = stream[position + 1][1]
                position += 3
                if stream[position][1] == ")":
                    position += 1
                    continue
                pins[pin] = reference()
                position += 1
            position += 1
            statement_end()
            self.cells[name] = cell
            self.pins[name] = pins

    def index(self):
        self.loads = {}
        self.driver = {}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if not isinstance(net, str) or net.startswith("const:"):
                    continue
                net = self.find(net)
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def net(self, instance, pin):
        net = self.pins[instance].get(pin)
        return self.find(net) if isinstance(net, str) else None


def is_scan_flop(cell):
    return cell.startswith("SDF") or cell.startswith("DFFASR")


def clock_source(netlist, instance):
    net = netlist.net(instance, "CLK")
    inverted = False
    for _ in range(64):
        if net is None:
            break
        if netlist.ports.get(net) == "input":
            return net, inverted
        if net not in netlist.driver:
            break
        driver, _ = netlist.driver[net]
        cell = netlist.cells[driver]
        if cell.startswith("ICG"):
            net = netlist.net(driver, "CLK")
        elif "INV" in cell:
            net = netlist.net(driver, "A")
            inverted = not inverted
        elif cell.startswith(("BUF", "HB", "CKBUF")):
            net = netlist.net(driver, "A")
        else:
            return f"logic ({cell} {driver})", inverted
    return "nothing", inverted


def scan_successors(netlist, start, port):
    # chain loads reachable from a net through buffers and inverters, with their inversion
    found = []
    stack = [(start, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == port:
            found.append(("port", port, inversions))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if cell.startswith("SDF") and pin == "SI":
                found.append(("flop", instance, inversions))
            elif instance.endswith("_scan_mux") and pin == "A2":
                flop = instance[: -len("_scan_mux")]
                if flop in netlist.cells and netlist.net(flop, "D") == netlist.net(instance, "Y"):
                    found.append(("flop", flop, inversions))
                else:
                    found.append(("broken", instance, inversions))
            elif cell.startswith(("BUF", "HB")) and pin == "A":
                stack.append((netlist.net(instance, "Y"), inversions))
            elif "INV" in cell and pin == "A":
                stack.append((netlist.net(instance, "Y"), inversions + 1))
    return found


def trace(netlist, chain):
    port_in = netlist.find(f"scan_in[{chain}]")
    port_out = netlist.find(f"scan_out[{chain}]")
    flops = []
    inversions = 0
    net = port_in
    visited = set()
    while True:
        found = scan_successors(netlist, net, port_out)
        where = flops[-1] if flops else f"scan_in[{chain}]"
        if len(found) != 1:
            what = "ends" if not found else "forks into " + ", ".join(item[1] for item in found)
            return flops, inversions, f"chain {chain} {what} after {where}"
        kind, target, count = found[0]
        inversions += count
        if kind == "port":
            return flops, inversions, None
        if kind == "broken" or target in visited:
            return flops, inversions, f"chain {chain} loops or breaks at {target}"
        visited.add(target)
        flops.append(target)
        inversions += 1
        net = netlist.net(target, "QN")
        if net is None:
            return flops, inversions, f"chain {chain} ends on {target}, whose output is open"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", help="chain list that the stitching wrote")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    faults = []
    notes = []

    scan_flops = {name for name, cell in netlist.cells.items() if is_scan_flop(cell)}
    for name, cell in sorted(netlist.cells.items()):
        if re.match(r"(DFF|DHL|DLL)", cell) and not is_scan_flop(cell):
            faults.append(f"{name} ({cell}) cannot shift")

    chains = []
    on_chain = {}
    for chain, expected_clock in enumerate(CHAIN_CLOCKS):
        flops, inversions, fault = trace(netlist, chain)
        if fault:
            faults.append(fault)
        edges = []
        for flop in flops:
            if flop in on_chain:
                faults.append(f"{flop} is on chains {on_chain[flop]} and {chain}")
            on_chain[flop] = chain
            clock, inverted = clock_source(netlist, flop)
            if clock != expected_clock:
                faults.append(f"chain {chain} ({expected_clock}) holds {flop}, clocked by {clock}")
            falling = netlist.cells[flop].startswith("SDFL") != inverted
            edges.append("falling" if falling else "rising")
        for position in range(1, len(edges)):
            if edges[position - 1] == "rising" and edges[position] == "falling":
                faults.append(f"chain {chain}: falling-edge {flops[position]} follows rising-edge {flops[position - 1]}")
        if flops and FIRST_STAGE.search(flops[-1]):
            faults.append(f"chain {chain} ends on the first stage of a synchronizer, {flops[-1]}")
        elif flops and ANY_STAGE.search(flops[-1]):
            notes.append(f"chain {chain} ends on a synchronizer stage, {flops[-1]}")
        chains.append((chain, expected_clock, flops, edges, inversions))

    missing = scan_flops - set(on_chain)
    for flop in sorted(missing)[:20]:
        faults.append(f"{flop} is on no chain")
    if len(missing) > 20:
        faults.append(f"and {len(missing) - 20} more flops on no chain")

    core = [len(flops) for chain, clock, flops, edges, inversions in chains if clock == "core_clk"]
    if core and max(core) - min(core) > 1:
        faults.append(f"core_clk chains are unbalanced, {min(core)} to {max(core)} flops")

    if arguments.chains:
        planned = {}
        for line in Path(arguments.chains).read_text().splitlines():
            chain, clock, edge, name = line.split(maxsplit=3)
            planned.setdefault(int(chain), []).append(name.replace("\\", ""))
        for chain, clock, flops, edges, inversions in chains:
            if planned.get(chain, []) != flops:
                faults.append(f"chain {chain} differs from the stitching's chain list")

    with open(out / "chains.txt", "w") as table:
        for chain, clock, flops, edges, inversions in chains:
            table.write(f"{chain} {clock} {len(flops)} {inversions % 2}\n")
            with open(out / f"chain_{chain}.txt", "w") as listing:
                for flop, edge in zip(flops, edges):
                    listing.write(f"{edge} {flop}\n")

    for chain, clock, flops, edges, inversions in chains:
        falling = edges.count("falling")
        print(f"CHAIN {chain:2d} {clock:9s} {len(flops):5d} flops, {falling} falling-edge first, "
              f"{inversions} inversions, last {flops[-1] if flops else '-'}")
    print(f"{len(scan_flops)} scan flops, {len(on_chain)} on chains")
    for note in notes:
        print(f"note: {note}")
    for fault in faults:
        print(f"FAULT: {fault}")
    print("SCAN CHAINS " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
