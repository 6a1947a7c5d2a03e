#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GROUPS = 48
SPARE_MASTERS = ("sg13g2_inv_1", "sg13g2_inv_4", "sg13g2_buf_2", "sg13g2_buf_8", "sg13g2_nand2_1", "sg13g2_nor2_1",
                 "sg13g2_nand3_1", "sg13g2_a21oi_1", "sg13g2_a22oi_1", "sg13g2_o21ai_1", "sg13g2_xor2_1",
                 "sg13g2_xnor2_1", "sg13g2_mux2_1", "sg13g2_sdfrbpq_1", "sg13g2_slgcp_1", "sg13g2_dlygate4sd3_1")
SPARE_FLOP = "sg13g2_sdfrbpq_1"
SPARE_CLOCK_GATE = "sg13g2_slgcp_1"
TIES = 5
TIE_MASTER = "sg13g2_tielo"
TIE_PIN = "L_LO"
MAX_TIE_LOADS = 8             # the library's fanout limit
# Manhattan, from any flop to its nearest group. The clustering alone leaves about 250 um, and the rest is room
# for the spread, so the farthest cell of that group is held to the same bound.
DISTANCE_LIMIT_UM = 300.0
DONT_TOUCH = "spare_dont_touch"  # the spare stage's count on the final database
FUNCTIONAL_FLOP = re.compile(r"sg13g2_sdfrbpq_\w+$")
SHOWN = 6                     # problems named in one line


class CheckError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as file:
            yield from file
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def spare_name(group, master):
    return f"spare_g{group:02d}_{master.removeprefix('sg13g2_')}"


def tie_name(group, index):
    return f"spare_g{group:02d}_tie{index}"


def tie_net(group, index):
    return f"spare_g{group:02d}_low{index}"


# The DEF escapes a name's brackets and slashes where the netlist gave them (u_apb_regs\/prdata_q\[16\]), and
# names made on the database later are written bare.
def unescaped(name):
    return re.sub(r"\\(.)", r"\1", name)


def plural(count, word):
    return f"{count:,} {word}" if count == 1 else f"{count:,} {word}s"


def listed(problems):
    text = "; ".join(problems[:SHOWN])
    return text + (f"; and {len(problems) - SHOWN} more" if len(problems) > SHOWN else "")


# CELL VIEWS
# Signal pin directions and sizes of every macro in the LEF.
def read_lef(path):
    cells = {}
    macro = pin = None
    for line in read_lines(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            cells[macro] = {"pins": {}, "size": None}
        elif macro is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            cells[macro]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            cells[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
        elif words[0] == "DIRECTION" and pin:
            cells[macro]["pins"][pin]["direction"] = words[1]
        elif words[0] == "USE" and pin:
            cells[macro]["pins"][pin]["use"] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                macro = None
    if not cells:
        raise CheckError(f"{path} holds no MACRO")
    return cells


def signal_pins(cells, master, direction):
    if master not in cells:
        raise CheckError(f"the LEF has no cell {master}")
    return sorted(name for name, pin in cells[master]["pins"].items()
                  if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND"))


# WIRING TABLE
# Rows of instance, pin, net and the start net's driver, tab-separated, with names as the database gives them.
def read_wiring(path):
    rows = []
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or not all(fields):
            raise CheckError(f"unparsed row {number} of {path}: {line.strip()[:120]}")
        rows.append(tuple(fields))
    if not rows:
        raise CheckError(f"{path} has no rows")
    return rows


# Table names mapped to the DEF's. Two DEF names that read alike would make the match a guess.
def def_names(names, kind):
    found = {}
    for name in names:
        plain = unescaped(name)
        if plain in found:
            raise CheckError(f"the DEF names two {kind}s {plain} ({found[plain]} and {name})")
        found[plain] = name
    return found


# LAYOUT
# Components with their places, nets with their pins and use, and the scan chain section's text.
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")


def read_def(path):
    layout = {"units": None, "components": {}, "nets": {}, "scan_text": ""}
    section = None
    statement = []
    net = None
    pins_open = False
    for line in read_lines(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SCANCHAINS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue

        if section == "COMPONENTS":
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                head = text.split()
                if head[0] != "-":
                    raise CheckError(f"unparsed component in {path}: {text.strip()[:120]}")
                placement = PLACEMENT.search(text)
                status = placement.group(1) if placement else "UNPLACED"
                place = None
                if placement and placement.group(2) is not None:
                    place = (int(placement.group(2)), int(placement.group(3)), placement.group(4))
                layout["components"][head[1]] = {"master": head[2], "status": status, "place": place}

        elif section == "NETS":
            if words[0] == "-":
                net_name = words[1]
                net = {"pins": [], "use": "SIGNAL"}
                layout["nets"][net_name] = net
                words = words[2:]
                pins_open = True
            if net is None:
                raise CheckError(f"unparsed line in the nets of {path}: {line.strip()[:120]}")
            # Connections come first, and end at the first option or the statement's end.
            if pins_open:
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        net["pins"].append((words[index + 1], words[index + 2]))
                        index = words.index(")", index) + 1
                    elif word in ("+", ";"):
                        pins_open = False
                        break
                    else:
                        raise CheckError(f"unparsed connection of net {net_name} in {path}: {word}")
            if "+ USE" in line:
                net["use"] = line.split("+ USE", 1)[1].split()[0]

        elif section == "SCANCHAINS":
            layout["scan_text"] += line
    if layout["units"] is None or not layout["components"] or not layout["nets"]:
        raise CheckError(f"{path} lacks its units, components or nets")
    return layout


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centre(layout, cells, name):
    component = layout["components"][name]
    x, y, orient = component["place"]
    width, height = cells[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    scale = layout["units"]
    return x / scale + width / 2, y / scale + height / 2


# CHECKS
def check(arguments):
    cells = read_lef(arguments.lef)
    layout = read_def(arguments.def_file)
    components = layout["components"]
    pin_net = {}
    for net_name, net in layout["nets"].items():
        for instance, pin in net["pins"]:
            pin_net[(instance, pin)] = net_name
    verdicts = []

    # GROUPS
    planned = {}
    for group in range(GROUPS):
        for master in SPARE_MASTERS:
            planned[spare_name(group, master)] = (group, master)
        for index in range(TIES):
            planned[tie_name(group, index)] = (group, TIE_MASTER)
    problems = []
    for name, (group, master) in planned.items():
        component = components.get(name)
        if component is None:
            problems.append(f"g{group:02d} lacks {name}")
        elif component["master"] != master:
            problems.append(f"{name} is {component['master']}, not {master}")
        elif component["status"] not in ("PLACED", "FIXED") or component["place"] is None:
            problems.append(f"{name} is not placed")
    unplanned = sorted(name for name in components if name.startswith("spare_") and name not in planned)
    problems += [f"{name} ({components[name]['master']}) is not in the plan" for name in unplanned]
    found = sum(1 for name in planned if name in components)
    verdicts.append((not problems, f"groups: {found:,} of {len(planned):,} planned cells in {GROUPS} groups of "
                                   f"{len(SPARE_MASTERS)} spares and {TIES} ties"
                                   + (f", {listed(problems)}" if problems else ", all placed")))

    # DONT_TOUCH
    # The DEF carries no dont_touch, so the count is the one that the spare stage took on the final database.
    try:
        counts = re.findall(rf"^{DONT_TOUCH} (\d+)\s*$", "".join(read_lines(arguments.stage_report)), re.MULTILINE)
        if len(counts) != 1:
            raise CheckError(f"{arguments.stage_report} has {len(counts)} {DONT_TOUCH} lines, not one")
        verdicts.append((int(counts[0]) == len(planned), f"dont_touch: {int(counts[0]):,} cells of the final "
                                                         f"database, where {len(planned):,} are planned"))
    except CheckError as error:
        verdicts.append((False, f"dont_touch: {error}"))

    present = {name: planned[name] for name in planned if name in components
               and components[name]["master"] == planned[name][1]}
    spares = {name: entry for name, entry in present.items() if entry[1] != TIE_MASTER}

    # USED SPARES
    # Each table pin of a spare is left to the table's own verdict, and the spare's other pins are held as before.
    wiring = read_wiring(arguments.used) if arguments.used else []
    instances = def_names(components, "component") if wiring else {}
    net_names = def_names(layout["nets"], "net") if wiring else {}
    used = {}
    for instance, pin, net, driver in wiring:
        name = instances.get(instance, instance)
        if name in spares:
            used.setdefault(name, {})[pin] = net
    used_groups = {spares[name][0] for name in used}

    # SPARE INPUTS
    problems = []
    inputs = 0
    wired = 0
    for name, (group, master) in spares.items():
        own_ties = {tie_net(group, index) for index in range(TIES)}
        for pin in signal_pins(cells, master, "INPUT"):
            if pin in used.get(name, {}):
                wired += 1
                continue
            inputs += 1
            net = pin_net.get((name, pin))
            if net is None:
                problems.append(f"{name} {pin} is on no net")
            elif net not in own_ties:
                problems.append(f"{name} {pin} is on {net}, not a tie net of g{group:02d}")
    verdicts.append((not problems and inputs > 0,
                     f"spare inputs: {inputs:,} inputs of {len(spares):,} spares"
                     + (f", {listed(problems)}" if problems else " on tie nets of their own groups")
                     + (f", {wired} more wired by the table" if wired else "")))

    # TIE NETS
    problems = []
    loads = []
    for group in range(GROUPS):
        for index in range(TIES):
            cell, name = tie_name(group, index), tie_net(group, index)
            net = layout["nets"].get(name)
            if net is None:
                problems.append(f"no net {name}")
                continue
            drivers = [(instance, pin) for instance, pin in net["pins"] if instance != "PIN"
                       and instance in components and pin in signal_pins(cells, components[instance]["master"],
                                                                         "OUTPUT")]
            if drivers != [(cell, TIE_PIN)] or components.get(cell, {}).get("master") != TIE_MASTER:
                problems.append(f"{name} is driven by {' '.join('/'.join(driver) for driver in drivers) or 'nothing'}, "
                                f"not by its {TIE_MASTER}")
            others = [connection for connection in net["pins"] if connection not in drivers]
            strangers = [f"{instance} {pin}" for instance, pin in others if spares.get(instance, (None,))[0] != group]
            if strangers:
                problems.append(f"{name} also loads {', '.join(strangers[:3])}")
            if len(others) > MAX_TIE_LOADS:
                problems.append(f"{name} has {len(others)} loads")
            if not others and group not in used_groups:
                problems.append(f"{name} has no load")
            loads.append(len(others))
    span = f"{min(loads)} to {max(loads)} loads" if loads else "no loads"
    verdicts.append((not problems and len(loads) == GROUPS * TIES,
                     f"tie nets: {len(loads)} of {GROUPS * TIES} nets, {span} (limit {MAX_TIE_LOADS})"
                     + (f", {listed(problems)}" if problems else f", each driven by its own {TIE_MASTER} alone")))

    # SPARE OUTPUTS
    problems = []
    outputs = 0
    wired = 0
    for name, (group, master) in spares.items():
        for pin in signal_pins(cells, master, "OUTPUT"):
            if pin in used.get(name, {}):
                wired += 1
                continue
            outputs += 1
            net = pin_net.get((name, pin))
            if net is not None:
                problems.append(f"{name} {pin} is on {net} ({plural(len(layout['nets'][net]['pins']), 'pin')})")
    verdicts.append((not problems and outputs > 0, f"spare outputs: {outputs:,} outputs"
                                                   + (f", {listed(problems)}" if problems else " on no net")
                                                   + (f", {wired} more wired by the table" if wired else "")))

    # SPARE FLOPS AND CLOCK GATES
    # Every pin of theirs must be on a tie net of the group or on none, so that no clock, reset or chain reaches them.
    problems = []
    sequential = {name: entry for name, entry in spares.items() if entry[1] in (SPARE_FLOP, SPARE_CLOCK_GATE)}
    for name, (group, master) in sequential.items():
        own_ties = {tie_net(group, index) for index in range(TIES)}
        for pin in cells[master]["pins"]:
            net = pin_net.get((name, pin))
            if net is None or pin in used.get(name, {}):
                continue
            use = layout["nets"][net]["use"]
            if use in ("CLOCK", "SCAN", "RESET"):
                problems.append(f"{name} {pin} is on the {use.lower()} net {net}")
            elif net not in own_ties:
                problems.append(f"{name} {pin} is on {net}")
        if not pin_net.get((name, "CLK")):
            problems.append(f"{name} CLK is on no net")
        if re.search(rf"\b{re.escape(name)}\b", layout["scan_text"]):
            problems.append(f"{name} is in the DEF's scan chains")
    flops = sum(1 for entry in sequential.values() if entry[1] == SPARE_FLOP)
    used_sequential = sorted(name for name in used if name in sequential)
    verdicts.append((not problems and flops == GROUPS and len(sequential) == 2 * GROUPS,
                     f"spare flops and clock gates: {flops} flops and {len(sequential) - flops} clock gates"
                     + (f", {listed(problems)}" if problems else
                        " with every pin on their own tie nets or open, none on a clock net or scan chain")
                     + (f", except the table's pins of {', '.join(used_sequential)}" if used_sequential else "")))

    # TABLE PINS
    # A pin of the table must be on exactly the table's net, whether it belongs to a spare or to a cell that a
    # spare now drives.
    if wiring:
        problems = []
        others = 0
        for instance, pin, net, driver in wiring:
            name = instances.get(instance)
            if name is None:
                problems.append(f"the table's {instance} is not in the layout")
                continue
            if name in planned and name not in spares:
                problems.append(f"the table wires {instance}, which is no spare gate or flop")
                continue
            master = components[name]["master"]
            if pin not in cells.get(master, {}).get("pins", {}):
                problems.append(f"{instance} ({master}) has no pin {pin}")
                continue
            others += name not in spares
            found = pin_net.get((name, pin))
            if found is None:
                problems.append(f"{instance} {pin} is on no net, not {net}")
            elif found != net_names.get(net):
                problems.append(f"{instance} {pin} is on {unescaped(found)}, not {net}")
        pins = sum(len(entry) for entry in used.values())
        verdicts.append((not problems and bool(used),
                         f"used spares: {plural(len(used), 'spare')} with {plural(pins, 'pin')} in "
                         f"{arguments.used}" + (f" and {plural(others, 'pin')} of other cells" if others else "")
                         + (f", {listed(problems)}" if problems else ", each on the table's net")))

    # GROUP PLACES
    members = {}
    for name, (group, master) in present.items():
        if components[name]["place"] is not None:
            members.setdefault(group, []).append(centre(layout, cells, name))
    places = {group: (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
              for group, points in members.items()}
    spreads = {group: max(manhattan(places[group], point) for point in points) for group, points in members.items()}

    # FLOP DISTANCE
    flop_names = sorted(name for name, component in components.items() if FUNCTIONAL_FLOP.match(component["master"])
                        and not name.startswith("spare_") and component["place"] is not None)
    unplaced = sum(1 for name, component in components.items() if FUNCTIONAL_FLOP.match(component["master"])
                   and not name.startswith("spare_") and component["place"] is None)
    served = dict.fromkeys(places, 0)
    if not places or not flop_names:
        verdicts.append((False, f"flop distance: {plural(len(flop_names), 'flop')} and "
                                f"{plural(len(places), 'group')} placed, nothing to measure"))
    else:
        worst = (-1.0, None, None)
        farthest = (-1.0, None, None)
        total = 0.0
        for name in flop_names:
            point = centre(layout, cells, name)
            distance, group = min((manhattan(point, place), group) for group, place in places.items())
            served[group] += 1
            total += distance
            worst = max(worst, (distance, name, group))
            farthest = max(farthest, (distance + spreads[group], name, group))
        distance, name, group = worst
        text = (f"flop distance: largest {distance:.1f} um from {name.replace(chr(92), '')} to g{group:02d}, "
                f"mean {total / len(flop_names):.1f} um over {len(flop_names):,} flops and {len(places)} groups "
                f"(limit {arguments.distance_limit:g} um)")
        if unplaced:
            text += f", {plural(unplaced, 'flop')} not placed"
        verdicts.append((distance <= arguments.distance_limit and not unplaced, text))

    # GROUP SPREAD
    # A flop's distance to its group's place plus that group's spread bounds the wire to any of its cells.
    if spreads and flop_names:
        widest = max(spreads, key=spreads.get)
        mean = sum(spreads.values()) / len(spreads)
        reach, name, group = farthest
        verdicts.append((reach <= arguments.reach_limit,
                         f"group spread: largest {spreads[widest]:.1f} um in g{widest:02d}, mean {mean:.1f} um, "
                         f"so every cell of a flop's nearest group is within {reach:.1f} um of it (largest from "
                         f"{name.replace(chr(92), '')} to g{group:02d}, limit {arguments.reach_limit:g} um)"))
    else:
        verdicts.append((False, "group spread: no group or flop placed"))

    lines = [f"{'PASS' if passed else 'FAIL'}  {text}" for passed, text in verdicts]
    lines += ["", f"{'group':<6} {'x_um':>8} {'y_um':>8} {'cells':>5} {'spread_um':>9} {'flops':>6}"]
    for group in sorted(places):
        x, y = places[group]
        lines.append(f"g{group:02d}    {x:8.1f} {y:8.1f} {len(members[group]):5d} {spreads[group]:9.1f} "
                     f"{served[group]:6d}")
    if used:
        lines += ["", f"{'used spare':<22} {'master':<18} pins"]
        for name in sorted(used):
            pins = ",".join(f"{pin}={net}" for pin, net in sorted(used[name].items()))
            lines.append(f"{name:<22} {spares[name][1]:<18} {pins}")
    print("\n".join(lines))
    return 0 if all(passed for passed, text in verdicts) else 1


# BAD INPUTS
# Each case makes one change to the text of a good layout. The targets are chosen from the layout itself, so the
# cases follow whatever the spare stage placed and tied.
def bad_input(arguments):
    layout = read_def(arguments.def_file)
    original = text = Path(arguments.def_file).read_text()
    nets = layout["nets"]
    first_group = tie_name(0, 0)[:-len("tie0")]

    # Nets are looked up after the NETS line. A net's connections may run over several lines.
    def connections(name):
        start = re.search(r"^NETS \d+ ;$", text, re.MULTILINE)
        pattern = re.compile(rf"^\s*- {re.escape(name)}((?:\s+\( \S+ \S+ \))*)", re.MULTILINE)
        match = start and pattern.search(text, start.end())
        if not match:
            raise CheckError(f"no net {name} in {arguments.def_file}")
        return match.start(1), match.end(1)

    def remove_pin(net, instance, pin):
        nonlocal text
        start, end = connections(net)
        block, count = re.subn(rf"\s+\( {re.escape(instance)} {re.escape(pin)} \)", "", text[start:end], count=1)
        if count != 1:
            raise CheckError(f"no pin {instance} {pin} on {net}")
        text = text[:start] + block + text[end:]

    def add_pin(net, instance, pin):
        nonlocal text
        start, end = connections(net)
        text = text[:start] + f" ( {instance} {pin} )" + text[start:]

    ties = sorted((name for name in nets if name.startswith(first_group + "low")))
    if not ties:
        raise CheckError(f"{arguments.def_file} has no tie net of g00")

    # A gate's input, so that the flop and clock gate check is not touched.
    if arguments.case == "floating_input":
        tie, name, pin = next((tie, instance, pin) for tie in ties for instance, pin in nets[tie]["pins"]
                              if instance.startswith(first_group + "nand2"))
        remove_pin(tie, name, pin)

    elif arguments.case == "output_on_net":
        used = next(name for name, net in nets.items() if not name.startswith("spare_") and net["use"] == "SIGNAL"
                    and len(net["pins"]) >= 2 and all(instance != "PIN" for instance, pin in net["pins"]))
        add_pin(used, first_group + "inv_1", "Y")

    # The cell goes with its connections, so that only the group is short.
    elif arguments.case == "missing_cell":
        name = spare_name(7, "sg13g2_xor2_1")
        text, count = re.subn(rf"^\s*- {re.escape(name)} .*;\n", "", text, count=1, flags=re.MULTILINE)
        if count != 1:
            raise CheckError(f"no component {name} in {arguments.def_file}")
        for net_name, net in nets.items():
            for instance, pin in net["pins"]:
                if instance == name:
                    remove_pin(net_name, instance, pin)

    # A clock pin that a later fix would move, moved onto the tree, so it fails both the inputs and this check.
    elif arguments.case == "flop_on_clock":
        flop = spare_name(0, SPARE_FLOP)
        tie = next(tie for tie in ties if (flop, "CLK") in nets[tie]["pins"])
        clock = next(name for name, net in nets.items() if net["use"] == "CLOCK" and any(
            pin == "CLK" and FUNCTIONAL_FLOP.match(layout["components"].get(instance, {}).get("master", ""))
            for instance, pin in net["pins"]))
        remove_pin(tie, flop, "CLK")
        add_pin(clock, flop, "CLK")

    # With 37 inputs on five ties, some tie has 8 loads: one input of another tie moves onto it.
    elif arguments.case == "tie_overload":
        full = max(ties, key=lambda tie: len(nets[tie]["pins"]))
        donor = next(tie for tie in ties if tie != full and len(nets[tie]["pins"]) > 2)
        instance, pin = next((instance, pin) for instance, pin in nets[donor]["pins"]
                             if instance != tie_name(0, int(donor.removeprefix(first_group + "low"))))
        if len(nets[full]["pins"]) - 1 != MAX_TIE_LOADS:
            raise CheckError(f"{full} has {len(nets[full]['pins']) - 1} loads, so one more is not {MAX_TIE_LOADS + 1}")
        remove_pin(donor, instance, pin)
        add_pin(full, instance, pin)

    # USED SPARES
    # The last input of a spare gate in the table goes back to the least loaded tie net of its group, and the
    # first input on a start net moves to the table's next start net. Only the table's own verdict may fail.
    elif arguments.case in ("used_pin_tied", "used_pin_moved"):
        if not arguments.used or not arguments.lef:
            raise CheckError(f"the case {arguments.case} needs the wiring table (--used) and the LEF")
        cells = read_lef(arguments.lef)
        wiring = read_wiring(arguments.used)
        instances = def_names(layout["components"], "component")
        net_names = def_names(nets, "net")
        masters = {instance: layout["components"][instances[instance]]["master"] for instance, *row in wiring
                   if instance in instances}
        gates = [(instances[instance], pin, net_names[net], driver) for instance, pin, net, driver in wiring
                 if instance.startswith("spare_") and masters.get(instance, SPARE_FLOP) != SPARE_FLOP
                 and net in net_names and pin in signal_pins(cells, masters[instance], "INPUT")]
        if not gates:
            raise CheckError(f"{arguments.used} wires no input of a spare gate in {arguments.def_file}")
        if arguments.case == "used_pin_tied":
            instance, pin, net, driver = gates[-1]
            group = int(re.match(r"spare_g(\d+)_", instance).group(1))
            tie = min((tie_net(group, index) for index in range(TIES)), key=lambda name: len(nets[name]["pins"]))
            remove_pin(net, instance, pin)
            add_pin(tie, instance, pin)
        else:
            starts = [row for row in gates if row[3] != "new"]
            instance, pin, net, driver = starts[0]
            other = next((row[2] for row in starts if row[2] != net), None)
            if other is None:
                raise CheckError(f"{arguments.used} has no second start net for {instance} {pin}")
            remove_pin(net, instance, pin)
            add_pin(other, instance, pin)

    if text == original:
        raise CheckError(f"the case {arguments.case} changed nothing in {arguments.def_file}")
    Path(arguments.output).write_text(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Spare cells of the layout against the plan.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("check", help="groups, ties, open outputs and distances")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", required=True, help="the standard cells' LEF")
    command.add_argument("--stage-report", required=True, help=f"the spare stage's figures, with {DONT_TOUCH}")
    command.add_argument("--distance-limit", type=float, default=DISTANCE_LIMIT_UM, help="um")
    command.add_argument("--reach-limit", type=float, default=DISTANCE_LIMIT_UM,
                         help="um, from a flop to the farthest cell of its nearest group")
    command.add_argument("--used", metavar="WIRING_TABLE", help="the metal fix's table of the spares that it wires")
    command = commands.add_parser("bad-input", help="a copy of a good layout with one fault")
    command.add_argument("case", choices=("floating_input", "output_on_net", "missing_cell", "tie_overload",
                                          "flop_on_clock", "used_pin_tied", "used_pin_moved"))
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--used", metavar="WIRING_TABLE", help="the wiring table, for the used spares' cases")
    command.add_argument("--lef", help="the standard cells' LEF, for the used spares' cases")
    arguments = parser.parse_args()

    try:
        if arguments.command == "check":
            return check(arguments)
        return bad_input(arguments)
    except CheckError as error:
        print(f"FAIL  {error}")
        return 1
    except (KeyError, ValueError, IndexError, StopIteration, TypeError) as error:
        print(f"FAIL  unparsed layout: {error!r}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
