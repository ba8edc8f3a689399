import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--stream-in", required=True)
parser.add_argument("--stream-out", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--cell-lef", required=True, help="library LEF whose core site gives the step")
parser.add_argument("--edit-out", required=True)
args = parser.parse_args()

site = re.search(r"^SITE\s+\S+.*?^\s*CLASS\s+CORE\s*;.*?^\s*SIZE\s+([\d.]+)\s+BY", Path(args.cell_lef).read_text(), re.M | re.S)
if not site:
    sys.exit(f"no core site in {args.cell_lef}")

layout = db.Layout()
layout.read(args.stream_in)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.stream_in}")
step = round(float(site.group(1)) / layout.dbu)

# the logic cell nearest the lower left corner; taps, fill and decaps have
# no pins to move, so they are passed over
chosen = None
for instance in top.each_inst():
    name = instance.cell.name
    if not re.search(r"_ASAP7_75t_[LRS]+$", name) or re.match(r"(TAPCELL|FILLER|DECAP)", name):
        continue
    place = instance.trans.disp
    if chosen is None or (place.y, place.x) < (chosen.trans.disp.y, chosen.trans.disp.x):
        chosen = instance
if chosen is None:
    sys.exit(f"no standard cell placed in {args.top}")

before = chosen.trans.disp
chosen.transform(db.Trans(db.Vector(step, 0)))
print(f"moved {chosen.cell.name} at ({before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) um "
      f"by {step * layout.dbu:.3f} um, one site, to the east")
layout.write(args.stream_out)
with open(args.edit_out, "w") as handle:
    handle.write(f"{chosen.cell.name} {before.x * layout.dbu:.3f} {before.y * layout.dbu:.3f}\n")
