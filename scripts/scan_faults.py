#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def scan_pin(name, cells):
    # the flop's own SI, or the scan leg of the mux ahead of an asynchronously reset flop
    mux = name + "_scan_mux"
    return (mux, "A2") if mux in cells else (name, "SI")


def instance_pattern(name):
    return re.compile(r"(?<!\S)(\\?" + re.escape(name) + r"\s+\()(.*?)(\);)", re.S)


def read_pin(text, instance, pin):
    match = instance_pattern(instance).search(text)
    if not match:
        sys.exit(f"no instance {instance} in the netlist")
    connection = re.search(r"\." + pin + r"\(([^()]*)\)", match.group(2))
    if not connection:
        sys.exit(f"{instance} has no pin {pin}")
    return connection.group(1)


def write_pin(text, instance, pin, net):
    match = instance_pattern(instance).search(text)
    body = re.sub(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", match.group(2), count=1)
    return text[: match.start(2)] + body + text[match.end(2):]


def listing(folder, chain):
    return [line.split(maxsplit=1) for line in (Path(folder) / f"chain_{chain}.txt").read_text().splitlines()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="folder of the chain listings")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lane-chain", type=int, default=9)
    parser.add_argument("--core-chain", type=int, default=3)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    cells = set(re.findall(r"^\s*\w+\s+\\?(\S+)\s+\(", text, re.M))
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # swap: the last falling-edge flop and the first rising-edge one change
    # places, so that P -> F -> R -> S becomes P -> R -> F -> S
    lane = listing(arguments.chains, arguments.lane_chain)
    edges = [edge for edge, name in lane]
    first_rising = edges.index("rising")
    if first_rising == 0 or first_rising + 1 >= len(lane):
        sys.exit(f"chain {arguments.lane_chain} has no falling-edge flop ahead of two rising-edge ones")
    falling = lane[first_rising - 1][1]
    rising = lane[first_rising][1]
    after = lane[first_rising + 1][1]
    pins = {name: scan_pin(name, cells) for name in (falling, rising, after)}
    nets = {name: read_pin(text, *pins[name]) for name in pins}
    swapped = write_pin(text, *pins[rising], nets[falling])
    swapped = write_pin(swapped, *pins[falling], nets[after])
    swapped = write_pin(swapped, *pins[after], nets[rising])
    (out / "swap.v").write_text(swapped)
    print(f"swap: chain {arguments.lane_chain}, {rising} now ahead of {falling}")

    # end: the lane chain's first synchronizer stage moves to the end of the chain
    stage = next((index for index, (edge, name) in enumerate(lane) if re.search(r"\.meta_q(\[|\$|$)", name)), None)
    if stage is None or stage == 0 or stage + 1 >= len(lane):
        sys.exit(f"chain {arguments.lane_chain} has no synchronizer stage inside it")
    first_stage = lane[stage][1]
    following = lane[stage + 1][1]
    last = lane[-1][1]
    out_buffer = f"scan_out_buffer_{arguments.lane_chain}"
    stage_pin = scan_pin(first_stage, cells)
    stage_in = read_pin(text, *stage_pin)
    stage_out = read_pin(text, *scan_pin(following, cells))
    last_out = read_pin(text, out_buffer, "A")
    ended = write_pin(text, *scan_pin(following, cells), stage_in)
    ended = write_pin(ended, *stage_pin, last_out)
    ended = write_pin(ended, out_buffer, "A", stage_out)
    (out / "end.v").write_text(ended)
    print(f"end: chain {arguments.lane_chain} now ends on {first_stage}, after {last}")

    # cut: the middle flop of a core chain takes a constant
    core = listing(arguments.chains, arguments.core_chain)
    middle = core[len(core) // 2][1]
    cut = write_pin(text, *scan_pin(middle, cells), "1'b0")
    (out / "cut.v").write_text(cut)
    print(f"cut: chain {arguments.core_chain}, scan input of {middle} tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
