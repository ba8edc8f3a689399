import argparse
import collections
import hashlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db


def stop(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


# names of the flow's stream layer map, and the layer properties behind it
def map_names(tech_file):
    try:
        tree = ElementTree.parse(tech_file)
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read the technology file {tech_file}: {error}")
    entry = tree.find("reader-options/lefdef/layer-map")
    if entry is None or not entry.text:
        stop(f"{tech_file} has no layer map for DEF")
    names = {}
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)\s*/\s*(\d+)\s*'", entry.text):
        names[(int(layer), int(datatype))] = name
    if not names:
        stop(f"cannot read the layer map of {tech_file}")
    properties = {}
    entry = tree.find("layer-properties_file")
    if entry is not None and entry.text:
        path = Path(tech_file).parent / entry.text
        if path.exists():
            for label, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)@", path.read_text()):
                words = label.split()
                if len(words) > 3 and words[1] == "/":
                    layer, datatype = (int(value) for value in source.split("/"))
                    properties[(layer, datatype)] = " ".join(words[3:])
    return names, properties


# routing and cut layers of the technology LEF, bottom up
def stack(lef_file):
    try:
        text = Path(lef_file).read_text()
    except OSError as error:
        stop(f"cannot read the technology LEF {lef_file}: {error}")
    layers = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(ROUTING|CUT)\s*;", text, re.M)
    if not layers:
        stop(f"{lef_file} has no routing or cut layer")
    return layers


def open_layers(lef_file, lowest_metal):
    layers = stack(lef_file)
    names = [name for name, kind in layers]
    if lowest_metal not in names:
        stop(f"{lowest_metal} is not a routing layer of {lef_file}")
    above = layers[names.index(lowest_metal) + 1:]
    cuts = [index for index, (name, kind) in enumerate(above) if kind == "CUT"]
    if not cuts:
        stop(f"{lef_file} has no via above {lowest_metal}")
    return [name for name, kind in above[cuts[0]:]]


def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            stop(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            stop(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


class Stream:
    def __init__(self, path, top_name):
        started = time.time()
        self.path = path
        self.layout, self.top = load(path, top_name)
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.signatures = {}
        self.counts = {}
        self.areas = {}
        self.texts = {}
        for index in self.layout.each_cell_bottom_up():
            if index != self.top.cell_index():
                self.describe(self.layout.cell(index))
        self.seconds = time.time() - started

    # a cell's content hash, and its flat shape count, area and labels per layer
    def describe(self, cell):
        digest = hashlib.sha1()
        counts = collections.Counter()
        areas = collections.Counter()
        texts = collections.Counter()
        for key, index in sorted(self.layers.items()):
            shapes = []
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    shapes.append(f"text {shape.text}")
                    texts[key] += 1
                else:
                    shapes.append(str(shape.polygon))
                    counts[key] += 1
                    areas[key] += shape.area()
            if shapes:
                digest.update(f"{key}:{'|'.join(sorted(shapes))};".encode())
        children = []
        for instance in cell.each_inst():
            child = instance.cell_index
            for trans in instance.cell_inst.each_cplx_trans():
                children.append(f"{self.signatures[child]}@{trans}")
            size = instance.size()
            for tally, own in ((counts, self.counts), (areas, self.areas), (texts, self.texts)):
                for key, value in own[child].items():
                    tally[key] += value * size
        digest.update("|".join(sorted(children)).encode())
        self.signatures[cell.cell_index()] = digest.hexdigest()
        self.counts[cell.cell_index()] = counts
        self.areas[cell.cell_index()] = areas
        self.texts[cell.cell_index()] = texts

    # every placement of the top cell, by content and transformation
    def placements(self):
        found = collections.defaultdict(list)
        for instance in self.top.each_inst():
            child = instance.cell_index
            for trans in instance.cell_inst.each_cplx_trans():
                found[(self.signatures[child], str(trans))].append((child, trans))
        return found

    def own_region(self, key):
        region = db.Region()
        if key in self.layers:
            region = db.Region(self.top.shapes(self.layers[key]))
        region.merged_semantics = False
        return region

    def own_texts(self, key):
        if key not in self.layers:
            return collections.Counter()
        return collections.Counter(str(shape.text) for shape in self.top.shapes(self.layers[key]).each() if shape.is_text())

    # the flat shapes of a layer inside a zone, merged
    def flat_inside(self, key, zone):
        if key not in self.layers:
            return db.Region()
        shapes = db.RecursiveShapeIterator(self.layout, self.top, self.layers[key], zone, False)
        return db.Region(shapes) & zone


parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="stream whose front-end and M1 must be kept")
parser.add_argument("--new", required=True)
parser.add_argument("--top", default="")
parser.add_argument("--tech-file", required=True, help="the flow's KLayout technology file with its stream layer map")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lowest-metal", default="M1")
parser.add_argument("--report", default="")
args = parser.parse_args()

started = time.time()
names, properties = map_names(args.tech_file)
allowed = open_layers(args.tech_lef, args.lowest_metal)
first_open = allowed[0]
numbers = collections.defaultdict(set)
for (layer, datatype), name in names.items():
    numbers[layer].add(name.split(".")[0])


def layer_name(key):
    if key in names:
        return names[key]
    if key in properties:
        return properties[key]
    return "-"


def may_change(key):
    bases = numbers.get(key[0], set())
    return bool(bases) and bases <= set(allowed)


for path in (args.base, args.new):
    if not Path(path).is_file():
        stop(f"{path} does not exist")
base = Stream(args.base, args.top)
new = Stream(args.new, args.top)
if base.layout.dbu != new.layout.dbu:
    stop(f"database units differ: {base.layout.dbu} in {args.base}, {new.layout.dbu} in {args.new}")
if base.top.name != new.top.name:
    stop(f"top cells differ: {base.top.name} and {new.top.name}")
dbu = base.layout.dbu
print(f"read {args.base} in {base.seconds:.1f} s and {args.new} in {new.seconds:.1f} s")

# placements in one stream and not the other
base_placements = base.placements()
new_placements = new.placements()
removed_placements = []
added_placements = []
for key in base_placements.keys() | new_placements.keys():
    old = base_placements.get(key, [])
    now = new_placements.get(key, [])
    if len(old) > len(now):
        removed_placements += old[len(now):]
    elif len(now) > len(old):
        added_placements += now[len(old):]
print(f"top cell {base.top.name}: {sum(len(entry) for entry in base_placements.values())} and "
      f"{sum(len(entry) for entry in new_placements.values())} placements, "
      f"{len(added_placements)} added and {len(removed_placements)} removed")

# shapes added and removed on each layer, and the zone that they cover
keys = sorted(base.layers.keys() | new.layers.keys())
added = {key: [0, 0.0] for key in keys}
removed = {key: [0, 0.0] for key in keys}
zones = {key: db.Region() for key in keys}
text_changes = collections.Counter()
for stream, placements, tally in ((base, removed_placements, removed), (new, added_placements, added)):
    for child, trans in placements:
        for key, count in stream.texts[child].items():
            text_changes[key] += count
        for key, count in stream.counts[child].items():
            tally[key][0] += count
            tally[key][1] += stream.areas[child][key] * dbu * dbu
            box = stream.layout.cell(child).bbox(stream.layers[key])
            if not box.empty():
                zones[key].insert(box.transformed(trans))

for key in keys:
    old = base.own_region(key)
    now = new.own_region(key)
    gone = old.not_in(now)
    came = now.not_in(old)
    gone.merged_semantics = False
    came.merged_semantics = False
    removed[key][0] += gone.count()
    removed[key][1] += gone.area() * dbu * dbu
    added[key][0] += came.count()
    added[key][1] += came.area() * dbu * dbu
    for region in (gone, came):
        zones[key].insert(region.extents())
    old_texts = base.own_texts(key)
    new_texts = new.own_texts(key)
    text_changes[key] += sum(((old_texts - new_texts) + (new_texts - old_texts)).values())

# geometry inside each zone, where alone a change can lie
rows = []
frozen_changes = []
for key in keys:
    if added[key][0] == 0 and removed[key][0] == 0 and text_changes[key] == 0:
        continue
    zone = zones[key].merged()
    difference = 0.0
    if not zone.is_empty():
        difference = (base.flat_inside(key, zone) ^ new.flat_inside(key, zone)).area() * dbu * dbu
    geometry = "changed" if difference > 0 or text_changes[key] else "same"
    kept = not may_change(key)
    rows.append((key, layer_name(key), added[key], removed[key], difference, text_changes[key], geometry, kept))
    if kept and geometry == "changed":
        frozen_changes.append(key)

header = f"{'layer':>8}  {'name':<16} {'added':>8} {'area um2':>10} {'removed':>8} {'area um2':>10} {'xor um2':>10} {'labels':>6}  {'geometry':<8} {'rule'}"
lines = [header]
for key, name, (added_count, added_area), (removed_count, removed_area), difference, labels, geometry, kept in rows:
    rule = f"kept below {first_open}" if kept else f"{first_open} and above"
    lines.append(f"{key[0]:>5}/{key[1]:<3} {name:<16} {added_count:>8} {added_area:>10.4f} {removed_count:>8} {removed_area:>10.4f} "
                 f"{difference:>10.4f} {labels:>6}  {geometry:<8} {rule}")
if not rows:
    lines.append("no layer changed")
seconds = time.time() - started

summary = []
if frozen_changes:
    listed = ", ".join(f"{layer_name(key)} {key[0]}/{key[1]}" for key in frozen_changes)
    summary.append(f"FAIL: {len(frozen_changes)} layers below {first_open} changed: {listed}")
else:
    changed = [f"{row[1]} {row[0][0]}/{row[0][1]}" for row in rows if row[6] == "changed"]
    summary.append(f"PASS: no layer below {first_open} changed; {len(changed)} layers changed"
                   + (f": {', '.join(changed)}" if changed else ""))

if args.report:
    with open(args.report, "w") as handle:
        handle.write(f"Layers of {args.new} against {args.base}, top cell {base.top.name}\n\n")
        handle.write("Shapes are counted flat, each placement of a cell with all its shapes. Areas of added and removed\n")
        handle.write("shapes are summed shape by shape. The xor area is that of the merged layer, so a layer whose shapes\n")
        handle.write(f"changed while its geometry did not is listed as the same. Layers from {first_open} up may change.\n\n")
        handle.write("\n".join(lines) + "\n\n")
        handle.write(f"compared in {seconds:.1f} s\n")
        handle.write("\n".join(summary) + "\n")
print("\n".join(lines))
print(f"compared in {seconds:.1f} s")
print("\n".join(summary))
sys.exit(1 if frozen_changes else 0)
