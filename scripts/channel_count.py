#!/usr/bin/env python3
"""Count the nets that cross each SRAM row, and the vertical tracks beside the SRAMs that can carry them."""
import argparse
import re
import sys
from collections import defaultdict

SRAM_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
VERTICAL_LAYERS = ("Metal2", "Metal4")
SPACING = {"Metal2": 210, "Metal4": 210}  # minimum spacing, nm
WIRE_WIDTH = 200                           # signal wire, nm


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def section(text, name):
    found = re.search(rf"\n{name} \d+ ;(.*?)\nEND {name}", text, re.S)
    if not found:
        fail(f"no {name} section")
    return found.group(1)


# VIA FOOTPRINTS
# The width of each generated via's metal on the layers it joins, from its rule's cut array and enclosures.
def via_widths(text):
    widths = {}
    for name, body in re.findall(r"- (\S+) (\+ VIARULE .*?);", section(text, "VIAS")):
        cut = re.search(r"CUTSIZE (\d+) (\d+)", body)
        space = re.search(r"CUTSPACING (\d+) (\d+)", body)
        layers = re.search(r"LAYERS (\S+) \S+ (\S+)", body)
        enclosure = re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body)
        grid = re.search(r"ROWCOL (\d+) (\d+)", body)
        if not (cut and space and layers and enclosure and grid):
            fail(f"via {name} has no cut array")
        columns = int(grid.group(2))
        array = columns * int(cut.group(1)) + (columns - 1) * int(space.group(1))
        widths[name] = {layers.group(1): array + 2 * int(enclosure.group(1)),
                        layers.group(2): array + 2 * int(enclosure.group(3))}
    return widths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--adjust", default="Metal2=0.65,Metal4=0.15",
                        help="share of each vertical layer held back by the global router")
    args = parser.parse_args()
    text = open(args.def_file).read()
    adjust = {layer: float(value) for layer, value in (item.split("=") for item in args.adjust.split(","))}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(args.sram_lef).read())
    width, height = (round(float(value) * units) for value in size.groups())
    tracks = {layer: tuple(map(int, found)) for found, layer in (
        (re.search(rf"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", text).groups(), layer)
        for layer in VERTICAL_LAYERS)}
    core = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)

    # SRAMS, ROWS AND PASSAGES
    srams = sorted((int(x), int(y)) for x, y in re.findall(
        rf"- \S+ {SRAM_MASTER} \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", section(text, "COMPONENTS")))
    columns = sorted({x for x, y in srams})
    rows = sorted({y for x, y in srams})
    if len(srams) != 6 or len(columns) != 2 or len(rows) != 3:
        fail("the SRAMs are not two columns of three")
    passages = {"west strip": (int(core.group(1)), columns[0]),
                "central channel": (columns[0] + width, columns[1]),
                "east strip": (columns[1] + width, int(core.group(3)))}
    cuts = [row + height // 2 for row in rows]

    # TRACKS FREE OF SUPPLY SHAPES AT EACH CUT
    widths = via_widths(text)
    blocked = defaultdict(list)
    supplies = section(text, "SPECIALNETS")
    for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (via\S+)", supplies):
        for layer, footprint in widths.get(via, {}).items():
            if layer in VERTICAL_LAYERS:
                blocked[layer].append((int(x), int(y), footprint))
    for layer, wire, x1, y1, x2, y2 in re.findall(
            r"(Metal[24]) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", supplies):
        if x2 == "*":
            blocked[layer].append((int(x1), None, int(wire)))

    # A vertical wire through a row must pass every rail, so any via stack in the row blocks its track.
    def free_tracks(layer, left, right, cut):
        start, count, step = tracks[layer]
        reach = SPACING[layer] + WIRE_WIDTH // 2
        spans = [(bx - footprint // 2 - reach, bx + footprint // 2 + reach) for bx, by, footprint in blocked[layer]
                 if left - 10 * step < bx < right + 10 * step and (by is None or abs(by - cut) < height // 2)]
        free = 0
        for index in range(count):
            x = start + index * step
            if left < x < right and not any(low < x < high for low, high in spans):
                free += 1
        return free

    # ROUTED NETS ACROSS EACH CUT
    used = defaultdict(set)
    segments = 0
    for block in section(text, "NETS").split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        for statement in re.split(r"\+ ROUTED |\n\s+NEW ", block)[1:]:
            layer = statement.split(None, 1)[0]
            if layer not in VERTICAL_LAYERS:
                continue
            previous = None
            for px, py in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement.split("RECT")[0]):
                current = (int(px), int(py)) if previous is None else (
                    previous[0] if px == "*" else int(px), previous[1] if py == "*" else int(py))
                if previous is not None and current[0] == previous[0]:
                    segments += 1
                    low, high = sorted((previous[1], current[1]))
                    for index, cut in enumerate(cuts):
                        for passage, (left, right) in passages.items():
                            if low < cut < high and left < current[0] < right:
                                used[(index, passage, layer)].add(name)
                previous = current
    if segments == 0:
        fail("no routed vertical segments")

    # REPORT
    print(f"{'SRAM row':<9}{'passage':<17}{'layer':<8}{'tracks':>7}{'free':>6}{'held':>6}{'capacity':>9}{'nets':>6}")
    for index, cut in enumerate(cuts):
        for passage, (left, right) in passages.items():
            for layer in VERTICAL_LAYERS:
                start, count, step = tracks[layer]
                total = sum(1 for k in range(count) if left < start + k * step < right)
                free = free_tracks(layer, left, right, cut)
                capacity = int(free * (1 - adjust.get(layer, 0.0)))
                print(f"{index:<9}{passage:<17}{layer:<8}{total:>7}{free:>6}{adjust.get(layer, 0.0):>6.2f}"
                      f"{capacity:>9}{len(used[(index, passage, layer)]):>6}")


if __name__ == "__main__":
    main()
