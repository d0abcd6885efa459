#!/usr/bin/env python3
"""Functional ECO cones: the logic of a resynthesized netlist that a routed database must take."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Masters that hold state or bound the logic cones
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram|fakeregfile)")
CLOCK_PINS = {"CLK"}

parser = argparse.ArgumentParser()
parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--differences", required=True, help="report of the equivalence run of the two netlists")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--tag", required=True, help="prefix of the new cells and nets")
parser.add_argument("--tcl", required=True, help="edit list for the layout")
parser.add_argument("--report", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"eco-cones: {message}")


# Read the pin directions of every master
directions = defaultdict(dict)
for path in args.lef:
    master = None
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
        elif words[0] == "PIN" and master:
            pin = words[1]
        elif words[0] == "DIRECTION" and master and pin:
            directions[master][pin] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == master:
            master = None
print(f"eco-cones: {len(directions)} masters from {len(args.lef)} LEF files")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# Read a flat netlist of library cells: ports, and each instance with its pins and nets
def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module ")) + 2 : text.rindex("endmodule")]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = unescape(name.strip())
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if "assign " in body:
        fail(f"{path} has assign statements, which this reader does not take")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)", connections):
            pins[pin] = unescape(net.strip())
        if master not in directions:
            fail(f"{path}: no LEF for {master} of {name}")
        instances[unescape(name)] = (master, pins)
    return ports, instances


frozen_ports, frozen = read_netlist(args.frozen)
ports, patched = read_netlist(args.patched)
print(f"eco-cones: {len(frozen)} frozen and {len(patched)} patched instances")
if frozen_ports != ports:
    fail("the patched netlist has other ports than the frozen one")

# Drivers and loads of the patched netlist
drivers = {}
loads = defaultdict(list)
for name, direction in ports.items():
    if direction == "input":
        drivers[name] = ("port", name)
    else:
        loads[name].append(("port", name))
for name, (master, pins) in patched.items():
    for pin, net in pins.items():
        if directions[master].get(pin) == "OUTPUT":
            if net in drivers:
                fail(f"net {net} has two drivers")
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))


def sequential(name):
    return bool(SEQUENTIAL.match(patched[name][0]))


# New registers, and registers that the patch removes
new_registers = sorted(name for name in patched if sequential(name) and name not in frozen)
removed = sorted(name for name in frozen if SEQUENTIAL.match(frozen[name][0]) and name not in patched)
if removed:
    fail(f"the patch removes {len(removed)} registers, such as {removed[:3]}, which this ECO does not handle")
for name in new_registers:
    if not patched[name][0].startswith("DFF"):
        fail(f"new state element {name} is a {patched[name][0]}, not a flop")

# Endpoints: each data pin of the new registers
endpoints = set()
for name in new_registers:
    master, pins = patched[name]
    for pin in pins:
        if directions[master].get(pin) == "INPUT" and pin not in CLOCK_PINS:
            endpoints.add((name, pin))

# Endpoints: each pin or output that the new registers reach through logic
reached = set()
pending = [patched[name][1][pin] for name in new_registers for pin in patched[name][1] if directions[patched[name][0]].get(pin) == "OUTPUT"]
while pending:
    net = pending.pop()
    if net in reached:
        continue
    reached.add(net)
    for name, pin in loads[net]:
        if name == "port":
            endpoints.add(("port", pin))
        elif sequential(name):
            if pin in CLOCK_PINS:
                fail(f"a new register reaches the clock pin of {name}")
            endpoints.add((name, pin))
        else:
            master, pins = patched[name]
            pending.extend(net for out, net in pins.items() if directions[master].get(out) == "OUTPUT")

# Endpoints: the points that differ between the two netlists, from the equivalence run
report = json.loads(Path(args.differences).read_text())
points = report.get("diagnosis", {}).get("failing", [])
pin_of_kind = {"data": "D", "enable": "ENA"}
for point in points:
    name, kind = point["golden"].rsplit(":", 1)
    if kind not in pin_of_kind:
        fail(f"point {point['golden']} is of a kind that this ECO does not handle")
    if name not in patched or name not in frozen:
        fail(f"point {point['golden']} names an instance that is not in both netlists")
    endpoints.add((name, pin_of_kind[kind]))
print(f"eco-cones: {len(new_registers)} new registers, {len(points)} differing points, {len(endpoints)} endpoints")

# Fan-in cone of every endpoint, down to registers, macros, ports and ties
cone = set()
leaves = set()
pending = []
for name, pin in endpoints:
    net = patched[name][1][pin] if name != "port" else pin
    pending.append(net)
seen = set()
while pending:
    net = pending.pop()
    if net in seen:
        continue
    seen.add(net)
    if net not in drivers:
        fail(f"net {net} has no driver")
    name, pin = drivers[net]
    if name == "port" or sequential(name):
        leaves.add(net)
        continue
    cone.add(name)
    master, pins = patched[name]
    pending.extend(net for inpin, net in pins.items() if directions[master].get(inpin) == "INPUT")

# Name the new nets and the references of the leaves
tag = args.tag
net_names = {}


def new_name(name):
    head, _, tail = name.rpartition("/")
    return f"{head}/{tag}{tail}" if head else f"{tag}{name}"


def reference(net):
    """A net of the database: a new net, or the one on an unchanged driver."""
    if net in net_names:
        return ["new", net_names[net]]
    name, pin = drivers[net]
    if name == "port":
        return ["port", pin]
    if name in new_registers:
        net_names[net] = f"{tag}net_{len(net_names)}"
        return ["new", net_names[net]]
    return ["pin", name, pin]


lines = [f"# generated by flow/eco_cones.py from {args.patched} against {args.frozen}", ""]
cells = []
for name in sorted(cone):
    master, pins = patched[name]
    connections = []
    for pin, net in sorted(pins.items()):
        if directions[master].get(pin) == "OUTPUT":
            if net not in net_names:
                net_names[net] = f"{tag}net_{len(net_names)}"
            connections.append([pin, "new", net_names[net]])
        else:
            connections.append([pin] + reference(net))
    cells.append([new_name(name), master, connections])

# New registers keep their names; their clocks come from a register that shares the patched netlist's clock net
registers = []
for name in new_registers:
    master, pins = patched[name]
    connections = []
    siblings = []
    for pin, net in sorted(pins.items()):
        if pin in CLOCK_PINS:
            siblings = sorted(
                other for other, other_pin in loads[net] if other_pin in CLOCK_PINS and other in frozen and patched[other][0].startswith("DFF")
            )
            if not siblings:
                fail(f"no frozen register shares the clock of {name}")
            continue
        if directions[master].get(pin) == "OUTPUT":
            reference(net)
            connections.append([pin, "new", net_names[net]])
        else:
            connections.append([pin] + reference(net))
    registers.append([name, master, connections, siblings])

# Endpoints of unchanged instances take the new cone's net
reconnections = []
for name, pin in sorted(endpoints):
    if name == "port":
        fail(f"output {pin} changes, which this ECO does not handle")
    if name in new_registers:
        continue
    reconnections.append([name, pin] + reference(patched[name][1][pin]))


def tcl_list(items):
    return "{" + " ".join(tcl_list(item) if isinstance(item, list) else "{" + item + "}" for item in items) + "}"


lines.append(f"set eco_cells {tcl_list(cells)}")
lines.append(f"set eco_registers {tcl_list(registers)}")
lines.append(f"set eco_reconnections {tcl_list(reconnections)}")
Path(args.tcl).write_text("\n".join(lines) + "\n")

# Count the cone by unit and master, for the plan's estimate
units = defaultdict(int)
for name in cone:
    units[name.split("/")[0] if "/" in name else "top"] += 1
with open(args.report, "w") as out:
    out.write(f"new registers {len(new_registers)}\n")
    out.write(f"differing points {len(points)}\n")
    out.write(f"endpoints {len(endpoints)}\n")
    out.write(f"reconnected pins {len(reconnections)}\n")
    out.write(f"cone cells {len(cone)}\n")
    out.write(f"leaf nets {len(leaves)}\n")
    for unit in sorted(units):
        out.write(f"cone cells in {unit} {units[unit]}\n")
    for name, pin in sorted(endpoints):
        out.write(f"endpoint {name}/{pin}\n")
print(Path(args.report).read_text(), end="")
