#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CELL = "fretwork"
SUPPLY_USES = ("POWER", "GROUND")


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def group_bits(bits, source):
    """Ports as name: (direction, set of bit indexes, or None for a scalar)."""
    ports = {}
    for name, direction in bits:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match[1], int(match[2])) if match else (name, None)
        if not re.fullmatch(r"\w+", base):
            raise CheckError(f"{source}: pin name {name} not understood")
        known = ports.setdefault(base, (direction, set() if bit is not None else None))
        if known[0] != direction or (known[1] is None) != (bit is None):
            raise CheckError(f"{source}: the bits of {base} differ in direction or in being a bus")
        if bit is not None:
            if bit in known[1]:
                raise CheckError(f"{source}: {name} appears twice")
            known[1].add(bit)
    return ports


# ABSTRACT
def lef_pins(path):
    text = read_text(path)
    macro = re.search(rf"^\s*MACRO\s+{CELL}\s*$(.*?)^\s*END\s+{CELL}\s*$", text, re.MULTILINE | re.DOTALL)
    if not macro:
        raise CheckError(f"{path} has no MACRO {CELL}")
    signals, supplies = [], []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", macro[1], re.MULTILINE | re.DOTALL):
        name, body, end = match[1], match[2], match[3]
        if end != name:
            raise CheckError(f"{path}: PIN {name} ends as {end}")
        direction = re.search(r"^\s*DIRECTION\s+(INPUT|OUTPUT|INOUT)\s*;", body, re.MULTILINE)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.MULTILINE)
        if not direction or not use:
            raise CheckError(f"{path}: PIN {name} has no DIRECTION or USE")
        (supplies if use[1] in SUPPLY_USES else signals).append((name, direction[1].lower()))
    if not signals:
        raise CheckError(f"{path}: MACRO {CELL} has no signal pins")
    if len(re.findall(r"^\s*PIN\s", macro[1], re.MULTILINE)) != len(signals) + len(supplies):
        raise CheckError(f"{path}: a PIN of MACRO {CELL} was not read")
    return group_bits(signals, path), group_bits(supplies, path)


# NETLIST
def netlist_ports(path):
    text = read_text(path)
    module = re.search(rf"^\s*module\s+{CELL}\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        raise CheckError(f"{path} has no module {CELL}")
    listed = [name.strip() for name in module[1].split(",")]
    if not all(re.fullmatch(r"\w+", name) for name in listed):
        raise CheckError(f"{path}: the port list of {CELL} is not a plain list of names")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\b\s*(?:\[(\d+):(\d+)\])?\s*([^;]*);", module[2], re.MULTILINE):
        for name in match[4].split(","):
            name = name.strip()
            if not re.fullmatch(r"\w+", name):
                raise CheckError(f"{path}: declaration of '{name}' not understood")
            if name in ports:
                raise CheckError(f"{path}: {name} is declared twice")
            bits = None
            if match[2] is not None:
                high, low = int(match[2]), int(match[3])
                bits = set(range(min(high, low), max(high, low) + 1))
            ports[name] = (match[1], bits)
    if sorted(ports) != sorted(listed):
        missing = sorted(set(listed) ^ set(ports))
        raise CheckError(f"{path}: the port list and the declarations differ on {' '.join(missing)}")
    return ports


def describe(port):
    direction, bits = port
    return direction if bits is None else f"{direction} [{max(bits)}:{min(bits)}]" if bits else f"{direction} []"


def compare(lef, lef_label, netlist, netlist_label):
    faults = []
    for name in sorted(set(lef) | set(netlist)):
        if name not in netlist:
            faults.append(f"{name} is a pin of {lef_label} and no port of {netlist_label}")
        elif name not in lef:
            faults.append(f"{name} is a port of {netlist_label} and no pin of {lef_label}")
        elif lef[name] != netlist[name]:
            faults.append(f"{name} is {describe(lef[name])} in {lef_label} and {describe(netlist[name])} in "
                          f"{netlist_label}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Ports of the netlists against the pins of the abstract.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True, help="the netlist without supply pins")
    parser.add_argument("--power-netlist", required=True, help="the netlist with supply pins")
    options = parser.parse_args()
    try:
        signals, supplies = lef_pins(options.lef)
        faults = compare(signals, "the LEF", netlist_ports(options.netlist), Path(options.netlist).name)
        faults += compare({**signals, **supplies}, "the LEF", netlist_ports(options.power_netlist),
                          Path(options.power_netlist).name)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    bits = sum(1 if bits is None else len(bits) for _, bits in signals.values())
    print(f"ports: the LEF has {len(signals)} signal ports ({bits} pins) and the supplies {' '.join(sorted(supplies))}")
    for fault in faults:
        print(f"ports: {fault}")
    print(f"ports: names, directions and widths against {Path(options.netlist).name} and "
          f"{Path(options.power_netlist).name}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
