#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

TARGET_UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 1.0
TARGET_ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
SIGNAL_LAYERS = "Metal1-Metal5"
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
REPEATERS = ("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")  # the routed layout has all three in its chains
PLAIN_FLOPS = ("sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2")
CHAINS = 8
PCLK_CHAIN = 7
APB = ("pclk", "presetn", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr")
SIDES = {
    "south": (("clk", "rst_n", "fe_valid", "fe_data", "fe_ready"), "Metal2"),
    "north_east": (("rep_valid", "rep_data", "rep_ready"), "Metal2"),
    "north_west": (APB, "Metal2"),
    "west": (("test_mode", "scan_en", "scan_in", "scan_out"), "Metal3"),
}
SYNCHRONIZER = re.compile(r"(^|/)u_(reset_)?sync_[^/]*/")


def settings(path):
    """The flow's Tcl settings as name: words."""
    found = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            found[match[1]] = match[2].strip("{}")
    return found


def read_lef(paths):
    """Sizes and pin directions of the masters."""
    sizes, outputs = {}, defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return sizes, outputs


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.dbu for v in die]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(v) for v in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", entry, re.S)
            if match:
                name, master, x, y, orient = match.groups()
                place = (int(x) / self.dbu, int(y) / self.dbu) if x is not None else None
                self.components[name] = (master, place, orient)
        self.blockages = [[int(v) / self.dbu for v in match.groups()] for match in
                          re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
        self.pins = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)[1]
        for entry in section.split(";"):
            name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if name and layer and place and "USE POWER" not in entry and "USE GROUND" not in entry:
                self.pins[name[1]] = (layer[1], int(place[1]) / self.dbu, int(place[2]) / self.dbu)
        self.nets, self.pin_net, self.special_layers = {}, {}, set()
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)[1]
        for entry in section.split(";\n"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            # A routed net's wire points follow its connections, after the first option.
            members = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", entry.split("+")[0])
            self.nets[match[1]] = members
            for member in members:
                self.pin_net[member] = match[1]
        special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
        if special:
            self.special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\S+)", special[1]))


def check(args):
    faults, notes = [], []
    flow = settings(args.config)
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2")
    sizes, outputs = read_lef([f"{platform}/lef/sg13g2_stdcell.lef", f"{platform}/lef/{SRAM}.lef"])
    layout = Def(args.def_file)

    # SETTINGS
    if flow.get("signal_layers") != SIGNAL_LAYERS:
        faults.append(f"signal layers are {flow.get('signal_layers')}, not {SIGNAL_LAYERS}")
    if abs(float(flow.get("utilization", 0)) * 100 - TARGET_UTILIZATION) > 1e-6:
        faults.append(f"the flow sizes the core for {flow.get('utilization')}, not {TARGET_UTILIZATION / 100}")
    if abs(float(flow.get("aspect", 0)) - TARGET_ASPECT) > ASPECT_TOLERANCE + 1e-9:
        faults.append(f"the flow's aspect is {flow.get('aspect')}, not {TARGET_ASPECT} +- {ASPECT_TOLERANCE}")
    if "TopMetal2" in layout.special_layers:
        faults.append("the supply grid uses TopMetal2, which belongs to the chip")

    # OUTLINE
    core = [min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[2] for r in layout.rows), max(r[1] for r in layout.rows) + sizes["sg13g2_inv_1"][1]]
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    notes.append(f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
    if abs(aspect - TARGET_ASPECT) > ASPECT_TOLERANCE:
        faults.append(f"aspect {aspect:.3f}, not {TARGET_ASPECT} +- {ASPECT_TOLERANCE}")
    area = lambda master: sizes[master][0] * sizes[master][1]
    placed = sum(area(master) for master, _, _ in layout.components.values() if master in sizes and not master.startswith(("sg13g2_fill", "sg13g2_decap")))
    notes.append(f"placed utilization {100 * placed / (width * height):.2f}%")
    if args.netlist:
        cells = re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+\S+\s*\(", open(args.netlist).read(), re.M)
        start = sum(area(SCAN_FLOPS[0]) if master in PLAIN_FLOPS else area(master) for master in cells)
        utilization = 100 * start / (width * height)
        notes.append(f"floorplan utilization {utilization:.2f}% (netlist with scan flops and SRAMs over the core)")
        if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
            faults.append(f"floorplan utilization {utilization:.2f}%, not {TARGET_UTILIZATION} +- {UTILIZATION_TOLERANCE}")

    # SRAMS
    sram_width, sram_height = sizes[SRAM]
    channel_rows, channel_columns = float(flow["sram_row_channel"]), float(flow["sram_column_channel"])
    halo = [float(v) for v in flow["sram_halo"].split()]
    srams = {}
    for name, (master, place, orient) in layout.components.items():
        if master != SRAM:
            continue
        column, index = re.search(r"(tip|ring)", name), re.search(r"(\d+)", name)
        if not column or not index or place is None:
            faults.append(f"SRAM {name} is unplaced or names no tip or ring index")
            continue
        srams[column[1], int(index[1])] = (name, place, orient)
    if len(srams) != 6:
        faults.append(f"{len(srams)} SRAMs found, not 6")
    for (column, row), (name, (x, y), orient) in sorted(srams.items()):
        if orient != "N":
            faults.append(f"SRAM {name} is oriented {orient}, not R0")
        expected_top = core[3] - (2 - row) * (sram_height + channel_rows)
        if abs(y + sram_height - expected_top) > 0.01:
            faults.append(f"SRAM {name} top at {y + sram_height:.2f}, not {expected_top:.2f} (row {row}, flush north)")
        box = [x - halo[0], y - halo[1], x + sram_width + halo[2], min(core[3], y + sram_height + halo[3])]
        if not any(b[0] <= box[0] + 0.01 and b[1] <= box[1] + 0.01 and b[2] >= box[2] - 0.01 and b[3] >= box[3] - 0.01 for b in layout.blockages):
            faults.append(f"SRAM {name} has no placement blockage over its halo")
        for row_x0, row_y, row_x1 in layout.rows:
            if row_x0 < x + sram_width and x < row_x1 and row_y < y + sram_height and y < row_y + sizes["sg13g2_inv_1"][1]:
                faults.append(f"a placement row runs under SRAM {name}")
                break
    for row in range(3):
        if ("tip", row) in srams and ("ring", row) in srams:
            west, east = srams["tip", row][1][0], srams["ring", row][1][0]
            if abs(east - west - sram_width - channel_columns) > 0.01:
                faults.append(f"row {row}: tip SRAM is not west of the ring SRAM with a {channel_columns} um channel")

    # ROUTING CORRIDORS
    # Beside the SRAM block, between the columns and along the outer edges, no placement row may run.
    if ("tip", 0) in srams and ("ring", 0) in srams:
        west, bottom = srams["tip", 0][1]
        east = srams["ring", 0][1][0]
        foot = bottom - float(flow["corridor_foot"])
        corridors = {"west": (west - halo[0], west), "central": (west + sram_width, east),
                     "east": (east + sram_width, east + sram_width + halo[2])}
        for side, (left, right) in corridors.items():
            inside = [r for r in layout.rows if r[1] >= foot - 0.01 and r[0] < right - 0.01 and r[2] > left + 0.01]
            if inside:
                faults.append(f"{len(inside)} placement rows run in the {side} corridor, first at "
                              f"({inside[0][0]:.2f}, {inside[0][1]:.2f})")

    # PINS
    middle = (layout.die[0] + layout.die[2]) / 2
    for side, (prefixes, layer) in SIDES.items():
        for name, (pin_layer, x, y) in layout.pins.items():
            base = re.sub(r"\\?\[.*", "", name)
            if base not in prefixes:
                continue
            where = {"south": abs(y - layout.die[1]) < 1.0, "west": abs(x - layout.die[0]) < 1.0,
                     "north_east": abs(y - layout.die[3]) < 1.0 and x > middle,
                     "north_west": abs(y - layout.die[3]) < 1.0 and x < middle}[side]
            if not where:
                faults.append(f"pin {name} at ({x:.1f}, {y:.1f}) is not on the {side.replace('_', ' ')} edge")
            if pin_layer != layer:
                faults.append(f"pin {name} is on {pin_layer}, not {layer}")
    for name in ("clk", "rst_n"):
        if name in layout.pins and abs(layout.pins[name][1] - middle) > 0.05 * (layout.die[2] - layout.die[0]):
            faults.append(f"pin {name} is not at the south centre")

    # SCAN CHAINS
    def driver_of(net):
        for component, pin in layout.nets.get(net, ()):
            if component == "PIN" or pin in outputs[layout.components.get(component, ("",))[0]]:
                return component, pin
        return None, None

    def clock_of(component):
        net = layout.pin_net.get((component, "CLK"))
        for _ in range(64):
            source, pin = driver_of(net)
            if source in (None, "PIN"):
                return pin
            master = layout.components[source][0]
            net = layout.pin_net.get((source, "CLK" if "gcp" in master else "A"))
        return None

    def next_links(net, seen):
        """Scan flops and scan outputs that the net reaches through buffers, delay cells and inverter pairs."""
        found = []
        for component, pin in layout.nets.get(net, ()):
            master = layout.components.get(component, ("",))[0]
            if component == "PIN" and pin.startswith("scan_out"):
                found.append(("PIN", pin))
            elif master in SCAN_FLOPS and pin == "SCD":
                found.append((component, pin))
            elif master.startswith(REPEATERS) and pin == "A" and component not in seen:
                seen.add(component)
                output = "Y" if master.startswith("sg13g2_inv") else "X"
                found += next_links(layout.pin_net.get((component, output)), seen)
        return found

    flops = {name for name, (master, _, _) in layout.components.items() if master in SCAN_FLOPS}
    stitched = set()
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        links, members, end = next_links(layout.pin_net.get(("PIN", port)), set()), [], None
        while len(links) == 1 and links[0][0] != "PIN":
            members.append(links[0][0])
            links = next_links(layout.pin_net.get((links[0][0], "Q")), set())
        end = [pin for component, pin in links if component == "PIN"]
        if end != [f"scan_out[{chain}]"]:
            faults.append(f"chain {chain} does not run from {port} to scan_out[{chain}] ({len(members)} flops traced)")
            continue
        clocks = {clock_of(member) for member in members}
        wanted = {"pclk"} if chain == PCLK_CHAIN else {"clk"}
        notes.append(f"chain {chain}: {len(members)} flops on {', '.join(sorted(map(str, clocks)))}")
        if clocks != wanted:
            faults.append(f"chain {chain} holds flops of {sorted(map(str, clocks))}, not only {sorted(wanted)}")
        if members and SYNCHRONIZER.search(members[-1].replace("\\", "")):
            faults.append(f"chain {chain} ends on the synchronizer flop {members[-1]}")
        stitched |= set(members)
    # Spare flops of release 1.3 stay out of the chains, with their scan pins tied.
    spares = {name for name in flops if name.startswith("spare_g")}
    if flops - spares - stitched:
        faults.append(f"{len(flops - spares - stitched)} scan flops are on no chain")
    if spares & stitched:
        faults.append(f"{len(spares & stitched)} spare flops are on a chain")
    if spares:
        notes.append(f"{len(spares)} spare flops, none on a chain")
    if any(master in PLAIN_FLOPS for master, _, _ in layout.components.values()):
        faults.append("flops remain that are not scan flops")

    for note in notes:
        print(f"note: {note}")
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"{0 if faults else 1} passed, {1 if faults else 0} failed")
    return 1 if faults else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="flow/config.tcl")
    parser.add_argument("--netlist", help="synthesized netlist, for the utilization at the floorplan")
    sys.exit(check(parser.parse_args()))
