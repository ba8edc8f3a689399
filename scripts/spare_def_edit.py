#!/usr/bin/env python3
"""Writes a copy of a layout DEF with spare cells edited, for the checks' refused inputs."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path


class Layout:
    def __init__(self, text):
        self.text = text
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise ValueError("no UNITS line")
        self.units = int(units.group(1))

    def section(self, name):
        found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", self.text, re.M | re.S)
        if not found:
            raise ValueError(f"no {name} section")
        return found

    def replace_section(self, name, count, body):
        found = self.section(name)
        self.text = self.text[: found.start()] + f"{name} {count} ;\n{body}END {name}\n" + self.text[found.end():]

    def statements(self, name):
        found = self.section(name)
        parts = re.findall(r"\s*-.*?;\n", found.group(2), re.S)
        if "".join(parts) != found.group(2):
            raise ValueError(f"the {name} section does not split into statements")
        return int(found.group(1)), parts

    def set_master(self, instance, master):
        count, parts = self.statements("COMPONENTS")
        hits = 0
        for index, part in enumerate(parts):
            match = re.match(r"(\s*-\s+)(\S+)(\s+)(\S+)", part)
            if match and match.group(2) == instance:
                parts[index] = match.group(1) + instance + match.group(3) + master + part[match.end():]
                hits += 1
        if hits != 1:
            raise ValueError(f"component {instance} found {hits} times")
        self.replace_section("COMPONENTS", count, "".join(parts))

    def shift(self, pattern, dx_um):
        count, parts = self.statements("COMPONENTS")
        step = round(dx_um * self.units)
        hits = 0
        for index, part in enumerate(parts):
            match = re.match(r"\s*-\s+(\S+)", part)
            if not match or not fnmatch.fnmatchcase(match.group(1), pattern):
                continue
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", part)
            if not place:
                raise ValueError(f"component {match.group(1)} has no place")
            moved = f"+ {place.group(1)} ( {int(place.group(2)) + step} {place.group(3)} )"
            parts[index] = part[: place.start()] + moved + part[place.end():]
            hits += 1
        if hits == 0:
            raise ValueError(f"no component matches {pattern}")
        self.replace_section("COMPONENTS", count, "".join(parts))
        return hits

    def take_pin(self, parts, instance, pin):
        token = re.compile(rf"\(\s+{re.escape(instance)}\s+{re.escape(pin)}\s+\)\s*")
        for index, part in enumerate(parts):
            if token.search(part):
                parts[index] = token.sub("", part, count=1)
                return
        raise ValueError(f"pin {instance}/{pin} is on no net")

    def net_of(self, parts, instance, pin):
        token = re.compile(rf"\(\s+{re.escape(instance)}\s+{re.escape(pin)}\s+\)")
        hits = [index for index, part in enumerate(parts) if token.search(part)]
        if len(hits) != 1:
            raise ValueError(f"pin {instance}/{pin} is on {len(hits)} nets")
        return hits[0]

    def move_pin(self, instance, pin, to_instance, to_pin):
        count, parts = self.statements("NETS")
        target = self.net_of(parts, to_instance, to_pin)
        self.take_pin(parts, instance, pin)
        match = re.match(r"\s*-\s+\S+", parts[target])
        parts[target] = parts[target][: match.end()] + f" ( {instance} {pin} )" + parts[target][match.end():]
        self.replace_section("NETS", count, "".join(parts))

    def new_net(self, name, pins):
        count, parts = self.statements("NETS")
        for instance, pin in pins:
            try:
                self.take_pin(parts, instance, pin)
            except ValueError:
                pass
        terms = " ".join(f"( {instance} {pin} )" for instance, pin in pins)
        parts.append(f"    - {name} {terms} + USE SIGNAL ;\n")
        self.replace_section("NETS", count + 1, "".join(parts))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--master", nargs=2, action="append", default=[], metavar=("INSTANCE", "MASTER"))
    parser.add_argument("--move-pin", nargs=4, action="append", default=[],
                        metavar=("INSTANCE", "PIN", "TO_INSTANCE", "TO_PIN"),
                        help="move a pin onto the net that holds another pin")
    parser.add_argument("--new-net", nargs="+", action="append", default=[], metavar="NAME INSTANCE PIN",
                        help="a new net of the pins given, each taken off its own net")
    parser.add_argument("--shift", nargs=2, action="append", default=[], metavar=("PATTERN", "DX_UM"))
    arguments = parser.parse_args()

    try:
        layout = Layout(Path(arguments.def_file).read_text())
        for instance, master in arguments.master:
            layout.set_master(instance, master)
        for instance, pin, to_instance, to_pin in arguments.move_pin:
            layout.move_pin(instance, pin, to_instance, to_pin)
        for entry in arguments.new_net:
            if len(entry) < 3 or len(entry) % 2 != 1:
                raise ValueError(f"--new-net {' '.join(entry)}: a name and instance and pin pairs are expected")
            layout.new_net(entry[0], list(zip(entry[1::2], entry[2::2])))
        for pattern, dx in arguments.shift:
            layout.shift(pattern, float(dx))
    except (OSError, ValueError) as error:
        print(f"spare_def_edit: {error}")
        return 1
    Path(arguments.out).write_text(layout.text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
