#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# LIBERTY
def read_liberty(path):
    """Pin directions of every cell, and the cells that hold state."""
    directions = {}
    sequential = set()
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match[1]
            directions[cell] = {}
            pin = None
            continue
        if cell is None:
            continue
        match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            pin = match[1]
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and pin is not None:
            directions[cell][pin] = match[1]
            continue
        if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
            sequential.add(cell)
    return directions, sequential


# NETLIST
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
EXPRESSION = rf"(?:{IDENTIFIER}\s*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+)"


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def net_name(expression):
    if expression.startswith("\\"):
        parts = expression[1:].split(None, 1)
        return parts[0] + (parts[1].replace(" ", "") if len(parts) > 1 else "")
    return expression.replace(" ", "")


def read_netlist(path, top):
    text = open(path).read()
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"no module {top} in {path}")
    body = module[1]
    inputs = set()
    for match in re.finditer(r"\binput\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?(" + IDENTIFIER + r")\s*;", body):
        if match[1]:
            high, low = map(int, re.findall(r"\d+", match[1]))
            for index in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{plain(match[2])}[{index}]")
        else:
            inputs.add(plain(match[2]))
    if re.search(r"^\s*assign\b", body, re.M):
        fail("the netlist has assign statements, which this reader does not follow")
    instances = {}
    pattern = re.compile(rf"^\s*(\w+)\s+({IDENTIFIER})\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, connections = match[1], plain(match[2]), match[3]
        if master in ("module", "input", "output", "wire", "inout", "reg"):
            continue
        pins = {}
        connection = rf"\.(\w+)\s*\(\s*({EXPRESSION}|\{{[^}}]*\}})?\s*\)"
        for pin in re.finditer(connection, connections):
            if pin[2] is None:
                continue
            if pin[2].startswith("{"):
                bits = [net_name(bit[0]) for bit in re.finditer(EXPRESSION, pin[2][1:-1])]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin[1]}[{index}]"] = net
            else:
                pins[pin[1]] = net_name(pin[2])
        leftover = re.sub(connection, "", connections).replace(",", "").strip()
        if leftover:
            fail(f"connection of {name} not understood: {leftover[:80]}")
        instances[name] = (master, pins)
    return inputs, instances


# CONE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--registers", required=True, help="file with one register instance name a line")
    parser.add_argument("--top", default="fretwork")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    directions = {}
    sequential = set()
    for path in arguments.liberty:
        cell_directions, cell_sequential = read_liberty(path)
        directions.update(cell_directions)
        sequential |= cell_sequential
    inputs, instances = read_netlist(arguments.netlist, arguments.top)

    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            fail(f"{name} is a {master}, which no library holds")
        for pin, net in pins.items():
            direction = directions[master].get(pin.split("[")[0])
            if direction is None:
                fail(f"{master} has no pin {pin}")
            if direction == "output":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    registers = [line.strip() for line in open(arguments.registers) if line.strip() and not line.startswith("#")]
    if not registers:
        fail(f"{arguments.registers} names no register")

    endpoints = []
    cone = []
    sources = {}
    seen = set()
    stack = []
    for register in registers:
        if register not in instances:
            fail(f"register {register} is not in {arguments.netlist}")
        master, pins = instances[register]
        if master not in sequential or "D" not in pins:
            fail(f"{register} is a {master}, not a flop with a D pin")
        endpoints.append((register, "D", pins["D"]))
        stack.append(pins["D"])

    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            fail(f"a constant ({net}) feeds the cone, which this reader does not copy")
        if net in drivers:
            name, pin = drivers[net]
            master, pins = instances[name]
            if master in sequential or master.startswith("RM_"):
                sources[net] = ("register", name, pin)
                continue
            cone.append(name)
            for input_pin, input_net in pins.items():
                if directions[master][input_pin.split("[")[0]] == "input":
                    stack.append(input_net)
        elif net in inputs:
            sources[net] = ("port", net, "")
        else:
            fail(f"net {net} in the cone has no driver")

    # TCL LISTS
    def item(text):
        return "{" + text + "}"

    cone.sort()
    with open(arguments.output, "w") as output:
        output.write("set eco_endpoints [list \\\n")
        for register, pin, net in endpoints:
            output.write(f"  [list {item(register)} {pin} {item(net)}] \\\n")
        output.write("]\n")
        output.write("set eco_sources [list \\\n")
        for net in sorted(sources):
            kind, name, pin = sources[net]
            output.write(f"  [list {item(net)} {kind} {item(name)} {item(pin)}] \\\n")
        output.write("]\n")
        output.write("set eco_cells [list \\\n")
        for name in cone:
            master, pins = instances[name]
            connections = " ".join(f"{pin} {item(net)}" for pin, net in sorted(pins.items()))
            output.write(f"  [list {item(name)} {master} [list {connections}]] \\\n")
        output.write("]\n")
    print(f"cone: {len(endpoints)} registers, {len(cone)} gates, {len(sources)} sources")


if __name__ == "__main__":
    main()
