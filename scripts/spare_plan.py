#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import defaultdict

import numpy

FLOP_MASTER = re.compile(r"sg13g2_sdfrbpq_\d+$")
FILL_MASTER = re.compile(r"sg13g2_fill_\d+$")
HEAVY_UNITS = ("gen_lane", "u_solver", "u_report_queue", "u_apb_regs")  # likeliest to take a fix
UNIT_NAMES = ("gen_lane", "gen_image", "u_solver", "u_report_queue", "u_apb_regs", "u_fe_if", "u_writeback",
              "u_ref_gen")
SPARES = ("inv_1", "inv_4", "buf_2", "buf_8", "nand2_1", "nor2_1", "nand3_1", "a21oi_1", "a22oi_1", "o21ai_1",
          "xor2_1", "xnor2_1", "mux2_1", "sdfrbpq_1", "slgcp_1", "dlygate4sd3_1")
TIE_MASTER = "sg13g2_tielo"
TIES = 5
ITERATIONS = 1000
METAL1_CLEARANCE = 420  # Metal1 spacing around a spare's span, nm
WIRE_CLEARANCE = 310  # half a wire and its spacing, nm
COLUMN_OVERHANG = 2000  # clear Metal2 above and below a tied pin, nm
BRANCH_REACH = 1000  # clear Metal3 to each side of the Metal2 column, nm
PIN_MARGIN = 100  # a Via1 cut and its enclosure inside the pin, nm
SEARCH_RADIUS = 120  # um from a group's centre
BIN = 10000


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def section(text, name):
    found = re.search(rf"\n{name} \d+ ;\n(.*?)\nEND {name}\n", text, re.S)
    if not found:
        fail(f"no {name} section")
    return found.group(1)


def statements(body):
    return [statement.strip() for statement in body.split(";") if statement.strip()]


# LIBRARY
# Routing widths and the fixed vias' metal from the technology LEF; sites, cell sizes and Metal1 pin shapes from
# the cell LEF, in database units.
def technology(lef_file, units):
    text = open(lef_file).read()
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)$(.*?)^END \1$", text, re.S | re.M):
        width = re.search(r"\n\s*WIDTH\s+([\d.]+) ;", body)
        if "ROUTING" in body and width:
            widths[name] = round(float(width.group(1)) * units)
    vias = {}
    for name, body in re.findall(r"^Via\s+(\S+)(?: DEFAULT)?$(.*?)^\s*END \1$", text, re.S | re.M | re.I):
        shapes = defaultdict(list)
        for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT [-\d. ]+ ;)+)", body):
            for rect in re.findall(r"RECT ([-\d. ]+) ;", rects):
                shapes[layer].append([round(float(value) * units) for value in rect.split()])
        vias[name] = dict(shapes)
    if not widths or not vias:
        fail(f"no routing layers or vias in {lef_file}")
    return widths, vias


def cells(lef_file, units):
    text = open(lef_file).read()
    sizes, pins = {}, {}
    for name, body in re.findall(r"^(?:MACRO|SITE)\s+(\S+)$(.*?)^END\s+\1$", text, re.S | re.M):
        size = re.search(r"\n\s*SIZE\s+([\d.]+) BY ([\d.]+) ;", body)
        if size:
            sizes[name] = (round(float(size.group(1)) * units), round(float(size.group(2)) * units))
        pins[name] = {}
        found = re.findall(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", body, re.S | re.M)
        if len(found) != len(re.findall(r"^\s*PIN \S+$", body, re.M)):
            fail(f"pins of {name} not understood")
        for pin, pin_body in found:
            direction = re.search(r"DIRECTION (\S+) ;", pin_body).group(1)
            rects = [[round(float(value) * units) for value in rect.split()]
                     for rect in re.findall(r"RECT ([-\d. ]+) ;", pin_body.split("LAYER Metal1 ;", 1)[-1])]
            if "USE POWER" not in pin_body and "USE GROUND" not in pin_body:
                pins[name][pin] = (direction, rects)
    return sizes, pins


# HELD SHAPES
# Metal1 and Metal2 shapes of the routed nets, and Metal2 shapes of the supply, by bins of 10 um.
class Shapes:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, layer, x1, y1, x2, y2):
        for column in range(x1 // BIN, x2 // BIN + 1):
            for line in range(y1 // BIN, y2 // BIN + 1):
                self.bins[layer, column, line].append((x1, y1, x2, y2))

    def hit(self, layer, x1, y1, x2, y2):
        for column in range(x1 // BIN, x2 // BIN + 1):
            for line in range(y1 // BIN, y2 // BIN + 1):
                for left, bottom, right, top in self.bins.get((layer, column, line), ()):
                    if left < x2 and right > x1 and bottom < y2 and top > y1:
                        return True
        return False


def generated_vias(text):
    vias = {}
    for statement in statements(section(text, "VIAS")):
        name = statement.split()[1]
        cut = re.search(r"CUTSIZE (\d+) (\d+)", statement)
        space = re.search(r"CUTSPACING (\d+) (\d+)", statement)
        layers = re.search(r"LAYERS (\S+) \S+ (\S+)", statement)
        enclosure = re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement)
        grid = re.search(r"ROWCOL (\d+) (\d+)", statement)
        if not (cut and space and layers and enclosure and grid) or "ORIGIN" in statement or "OFFSET" in statement:
            fail(f"via {name} is no plain cut array")
        rows, columns = int(grid.group(1)), int(grid.group(2))
        width = columns * int(cut.group(1)) + (columns - 1) * int(space.group(1))
        height = rows * int(cut.group(2)) + (rows - 1) * int(space.group(2))
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in enclosure.groups())
        vias[name] = {
            layers.group(1): [[-width // 2 - bottom_x, -height // 2 - bottom_y, width // 2 + bottom_x,
                               height // 2 + bottom_y]],
            layers.group(2): [[-width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y]]}
    return vias


def add_via(shapes, layers, via, x, y):
    for layer, rects in via.items():
        if layer in layers:
            for x1, y1, x2, y2 in rects:
                shapes.add(layer, x + x1, y + y1, x + x2, y + y2)


# A regular net's wiring: each segment is drawn at the layer's width, or its rule's where the net has one and the
# segment is not tapered, and reaches past each end by half the width unless the point gives its own extension.
def add_net(shapes, statement, widths, rules, vias, layers):
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
    rule = rules.get(rule.group(1), {}) if rule else {}
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ", statement)
    for path in (piece for route in routing[1:] for piece in re.split(r"\sNEW ", route.split(" + ")[0])):
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens.pop(0)
        width = rule.get(layer, widths.get(layer))
        point = extension = None
        while tokens:
            token = tokens.pop(0)
            if token == "TAPER":
                width = widths.get(layer)
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                if token == "TAPERRULE":
                    width = rules.get(tokens[0], {}).get(layer, widths.get(layer))
                tokens.pop(0)
            elif token == "(":
                values = []
                while tokens[0] != ")":
                    values.append(tokens.pop(0))
                tokens.pop(0)
                x = point[0] if values[0] == "*" and point else int(values[0])
                y = point[1] if values[1] == "*" and point else int(values[1])
                ext = int(values[2]) if len(values) > 2 else width // 2
                if point is not None and layer in layers:
                    (x1, y1), (x2, y2) = sorted([point, (x, y)])
                    start, end = (extension, ext) if (x1, y1) == point else (ext, extension)
                    if y1 == y2:
                        shapes.add(layer, x1 - start, y1 - width // 2, x2 + end, y1 + width // 2)
                    else:
                        shapes.add(layer, x1 - width // 2, y1 - start, x1 + width // 2, y2 + end)
                point, extension = (x, y), ext
            elif token == "RECT":
                values = [int(tokens[index]) for index in range(1, 5)]
                del tokens[:6]
                if layer in layers:
                    shapes.add(layer, point[0] + values[0], point[1] + values[1], point[0] + values[2],
                               point[1] + values[3])
            elif token == "VIRTUAL":
                point = (int(tokens[1]), int(tokens[2]))
                del tokens[:4]
            else:
                if token not in vias:
                    fail(f"net routing names no known via or keyword: {token}")
                add_via(shapes, layers, vias[token], *point)
                other = [name for name in vias[token] if name.startswith(("Metal", "TopMetal")) and name != layer]
                if other:
                    layer = other[0]
                    width = rule.get(layer, widths.get(layer))


# Supply wiring: only its vias reach Metal2 and Metal3, so only the vias are taken.
def add_supply(shapes, statement, vias, layers):
    for found in re.finditer(r"\( (-?\d+) (-?\d+) \) (\S+)", statement):
        x, y, name = found.groups()
        if name in vias:
            add_via(shapes, layers, vias[name], int(x), int(y))


def held_shapes(text, tech_lef, units):
    widths, vias = technology(tech_lef, units)
    vias.update(generated_vias(text))
    rules = {}
    if "\nNONDEFAULTRULES" in text:
        for statement in statements(section(text, "NONDEFAULTRULES")):
            rules[statement.split()[1]] = {layer: int(width) for layer, width in
                                           re.findall(r"LAYER (\S+) WIDTH (\d+)", statement)}
    shapes = Shapes()
    for statement in statements(section(text, "NETS")):
        add_net(shapes, statement, widths, rules, vias, ("Metal1", "Metal2", "Metal3"))
    for statement in statements(section(text, "SPECIALNETS")):
        add_supply(shapes, statement, vias, ("Metal2", "Metal3"))
    return shapes


# LAYOUT
class Row:
    def __init__(self, x, y, count, step, height, orient):
        self.x, self.y, self.count, self.step, self.height, self.orient = x, y, count, step, height, orient
        self.free = numpy.zeros(count, dtype=bool)
        self.clean = numpy.ones(count, dtype=bool)

    def usable(self):
        self.sums = numpy.concatenate(([0], numpy.cumsum(self.free & self.clean)))

    def take(self, site, width):
        self.free[site:site + width] = False
        self.usable()


def layout(text, sizes):
    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        found = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$", line)
        if not found:
            fail(f"row not understood: {line}")
        site, x, y, orient, count, step = found.groups()
        if site not in sizes:
            fail(f"no site {site} in the cell LEF")
        rows.append(Row(int(x), int(y), int(count), int(step), sizes[site][1], orient))
    if not rows:
        fail("no placement rows")
    rows.sort(key=lambda row: (row.y, row.x))
    rows_at = defaultdict(list)
    for row in rows:
        rows_at[row.y].append(row)
    flops, fills = [], 0
    for statement in statements(section(text, "COMPONENTS")):
        found = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)$", statement, re.S)
        if not found:
            fail(f"component not understood: {statement[:80]}")
        name, master, x, y, orient = found.groups()
        x, y = int(x), int(y)
        if FILL_MASTER.match(master):
            row = next((row for row in rows_at[y] if row.x <= x < row.x + row.count * row.step), None)
            if row is None:
                fail(f"fill cell {name} lies on no row")
            first = (x - row.x) // row.step
            row.free[first:first + sizes[master][0] // row.step] = True
            fills += 1
        elif FLOP_MASTER.match(master):
            width, height = sizes[master]
            flops.append((name.replace("\\", "").split("/")[0], x + width / 2, y + height / 2))
    if not flops:
        fail("no scan flops in the DEF")
    if not fills:
        fail("no fill cells in the DEF, so no free sites")
    return rows, flops


# A site is clean where its span, widened by the Metal1 clearance, holds no signal Metal1 shape.
def mark_clean(rows, shapes):
    tops = [row.y for row in rows]
    for (layer, column, line), boxes in shapes.bins.items():
        if layer != "Metal1":
            continue
        for x1, y1, x2, y2 in boxes:
            if x1 // BIN != column or y1 // BIN != line:
                continue
            first = bisect.bisect_left(tops, y1 - rows[0].height - METAL1_CLEARANCE)
            for row in rows[first:]:
                if row.y - METAL1_CLEARANCE >= y2:
                    break
                if row.y + row.height + METAL1_CLEARANCE <= y1:
                    continue
                left = max(0, (x1 - METAL1_CLEARANCE - row.x) // row.step)
                right = min(row.count, (x2 + METAL1_CLEARANCE - row.x + row.step - 1) // row.step)
                if left < right:
                    row.clean[left:right] = False
    for row in rows:
        row.usable()


# Manhattan distance from each point to its nearest centre.
def nearest(points, centres):
    distances = (numpy.abs(points[:, None, 0] - centres[None, :, 0])
                 + numpy.abs(points[:, None, 1] - centres[None, :, 1]))
    return distances.min(axis=1)


# Nearest point of the rows that are free of blockages, or the point itself where it already lies on one.
def onto_rows(point, boxes):
    x = numpy.clip(point[0], boxes[:, 0], boxes[:, 2])
    y = numpy.clip(point[1], boxes[:, 1], boxes[:, 3])
    best = (numpy.abs(x - point[0]) + numpy.abs(y - point[1])).argmin()
    return numpy.array([x[best], y[best]])


def row_boxes(text, rows):
    blockages = []
    for statement in statements(section(text, "BLOCKAGES")):
        found = re.match(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", statement)
        if not found:
            fail(f"blockage not understood: {statement}")
        blockages.append([int(value) for value in found.groups()])
    boxes = []
    for row in rows:
        pieces = [(row.x, row.x + row.count * row.step)]
        for x1, y1, x2, y2 in blockages:
            if y1 < row.y + row.height and y2 > row.y:
                pieces = [piece for left, right in pieces
                          for piece in ((left, min(right, x1)), (max(left, x2), right)) if piece[1] > piece[0]]
        boxes.extend([left, row.y, right, row.y + row.height] for left, right in pieces)
    return numpy.array(boxes, dtype=float)


# CLUSTERING
# Lloyd's iteration from a grid of groups over the rows. A group left without flops takes the flop farthest from
# its own centre, so that the count of groups stays the plan's.
def cluster(places, weights, boxes, groups, grid):
    left, bottom = boxes[:, 0].min(), boxes[:, 1].min()
    width, height = boxes[:, 2].max() - left, boxes[:, 3].max() - bottom
    columns, lines = grid
    centres = numpy.array([[left + (column + 0.5) * width / columns, bottom + (line + 0.5) * height / lines]
                           for line in range(lines) for column in range(columns)])
    owner = None
    for iteration in range(ITERATIONS):
        distances = numpy.hypot(places[:, None, 0] - centres[None, :, 0], places[:, None, 1] - centres[None, :, 1])
        new_owner, distance = distances.argmin(axis=1), distances.min(axis=1)
        for group in range(groups):
            members = new_owner == group
            if not members.any():
                far = (distance * weights).argmax()
                new_owner[far] = group
                distance[far] = 0.0
                members = new_owner == group
            centres[group] = (places[members] * weights[members, None]).sum(axis=0) / weights[members].sum()
        if owner is not None and (new_owner == owner).all():
            return centres, iteration + 1
        owner = new_owner
    fail(f"the clustering did not settle in {ITERATIONS} iterations")


# SITES
# Each group's cells, largest first, take the clean free sites nearest the centre on which every pin that will
# be tied has a way out; where no such sites are left within the search radius, the sites with the fewest pins
# shut in.
def pin_rects(pins, master, x, y, orient, height):
    for name, (direction, rects) in sorted(pins[master].items()):
        if (direction == "INPUT") == (master != TIE_MASTER):
            placed = []
            for x1, y1, x2, y2 in rects:
                if orient in ("FS", "S"):
                    y1, y2 = height - y2, height - y1
                placed.append((x + x1, y + y1, x + x2, y + y2))
            yield name, placed


def shut_pins(shapes, pins, master, x, y, orient, height, tracks):
    shut = 0
    for name, rects in pin_rects(pins, master, x, y, orient, height):
        shut += not any(open_column(shapes, rect, tracks) for rect in rects)
    return shut


# A pin has a way out where a Metal2 track over it, with room for a via inside the pin, is clear for a stretch
# above and below, and a Metal3 track that crosses that stretch is clear for a short branch to each side.
def open_column(shapes, rect, tracks):
    x1, y1, x2, y2 = rect
    (column_origin, column_step), (branch_origin, branch_step) = tracks
    column = column_origin + max(0, -(-(x1 + PIN_MARGIN - column_origin) // column_step)) * column_step
    while column <= x2 - PIN_MARGIN:
        bottom, top = y1 - COLUMN_OVERHANG, y2 + COLUMN_OVERHANG
        if not shapes.hit("Metal2", column - WIRE_CLEARANCE, bottom, column + WIRE_CLEARANCE, top):
            branch = branch_origin + max(0, -(-(bottom - branch_origin) // branch_step)) * branch_step
            while branch <= top:
                if not shapes.hit("Metal3", column - BRANCH_REACH, branch - WIRE_CLEARANCE, column + BRANCH_REACH,
                                  branch + WIRE_CLEARANCE):
                    return True
                branch += branch_step
        column += column_step
    return False


def place_group(name, centre, rows, shapes, sizes, pins, tracks, units):
    cx, cy = centre
    radius = SEARCH_RADIUS * units
    members = [(f"spare_{name}_{kind}", f"sg13g2_{kind}") for kind in SPARES]
    members += [(f"spare_{name}_tie{index}", TIE_MASTER) for index in range(TIES)]
    members.sort(key=lambda member: (-sizes[member[1]][0], member[0]))
    placed, shut_total = [], 0
    for inst, master in members:
        width, height = sizes[master]
        distances, indexes, starts_all = [], [], []
        for index, row in enumerate(rows):
            dy = abs(row.y + row.height / 2 - cy)
            if dy > radius:
                continue
            sites = width // row.step
            starts = numpy.nonzero(row.sums[sites:] - row.sums[:-sites] == sites)[0]
            distance = numpy.abs(row.x + starts * row.step + width / 2 - cx) + dy
            near = distance <= radius
            distances.append(distance[near])
            indexes.append(numpy.full(int(near.sum()), index))
            starts_all.append(starts[near])
        distances, indexes, starts_all = (numpy.concatenate(values) if values else numpy.array([])
                                          for values in (distances, indexes, starts_all))
        if not len(distances):
            fail(f"no free clean sites for {inst} within {SEARCH_RADIUS} um of its group's centre")
        best = None
        for order in numpy.lexsort((starts_all, indexes, distances)):
            row, site = rows[int(indexes[order])], int(starts_all[order])
            shut = shut_pins(shapes, pins, master, row.x + site * row.step, row.y, row.orient, height, tracks)
            if best is None or shut < best[0]:
                best = (shut, int(indexes[order]), site)
            if shut == 0:
                break
        shut, index, site = best
        row = rows[index]
        row.take(site, width // row.step)
        placed.append((inst, master, row.x + site * row.step, row.y, row.orient, width, height))
        shut_total += shut
    spread = max(abs(x + width / 2 - cx) + abs(y + height / 2 - cy) for _, _, x, y, _, width, height in placed)
    return placed, spread / units, shut_total


def main():
    parser = argparse.ArgumentParser(description="Places the spare groups by the registers of a layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--groups", type=int, default=48)
    parser.add_argument("--grid", default="8x6", help="start grid of the clustering, columns by lines")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes, pins = cells(args.cell_lef, units)
    rows, flops = layout(text, sizes)
    grid = tuple(int(value) for value in args.grid.split("x"))
    if grid[0] * grid[1] != args.groups:
        fail(f"a {args.grid} grid does not start {args.groups} groups")
    columns = re.search(r"TRACKS X (-?\d+) DO \d+ STEP (\d+) LAYER Metal2 ;", text)
    branches = re.search(r"TRACKS Y (-?\d+) DO \d+ STEP (\d+) LAYER Metal3 ;", text)
    if not columns or not branches:
        fail("no Metal2 or Metal3 tracks in the DEF")
    tracks = ((int(columns.group(1)), int(columns.group(2))), (int(branches.group(1)), int(branches.group(2))))

    # Group centres
    boxes = row_boxes(text, rows)
    places = numpy.array([(x, y) for _, x, y in flops])
    weights = numpy.array([2.0 if unit.startswith(HEAVY_UNITS) else 1.0 for unit, _, _ in flops])
    centres, iterations = cluster(places, weights, boxes, args.groups, grid)
    moved = 0
    for group in range(args.groups):
        on_rows = onto_rows(centres[group], boxes)
        moved += bool((on_rows != centres[group]).any())
        centres[group] = numpy.round(on_rows)
    distance = nearest(places, centres)

    # Sites
    shapes = held_shapes(text, args.tech_lef, units)
    mark_clean(rows, shapes)
    free = sum(int(row.free.sum()) for row in rows)
    clean = sum(int((row.free & row.clean).sum()) for row in rows)
    placed, spreads, shut = [], [], 0
    for group, centre in enumerate(centres):
        cells_placed, spread, shut_pins_group = place_group(f"g{group:02d}", centre, rows, shapes, sizes, pins,
                                                            tracks, units)
        placed.append(cells_placed)
        spreads.append(spread)
        shut += shut_pins_group

    with open(args.output, "w") as handle:
        handle.write("set spare_groups {\n")
        for group, (x, y) in enumerate(centres):
            handle.write(f"  {{g{group:02d} {int(x)} {int(y)}}}\n")
        handle.write("}\nset spare_cells {\n")
        for cells_placed in placed:
            for inst, master, x, y, orient, _, _ in cells_placed:
                handle.write(f"  {{{inst} {master} {x} {y} {orient}}}\n")
        handle.write("}\n")
        handle.write(f"set spare_distance_largest {distance.max() / units:.1f}\n")
        handle.write(f"set spare_distance_mean {distance.mean() / units:.1f}\n")

    counts = {}
    for (unit, _, _), weight in zip(flops, weights):
        key = next((name for name in UNIT_NAMES if unit.startswith(name)), unit)
        counts.setdefault(key, [0, weight])[0] += 1
    for key, (count, weight) in sorted(counts.items()):
        print(f"plan: {key} {count} flops, weight {weight:g}")
    print(f"plan: {len(places)} flops, {args.groups} groups from a {grid[0]} by {grid[1]} grid, "
          f"{iterations} iterations, {moved} centres moved onto the rows")
    print(f"plan: flop to nearest group centre (Manhattan) {distance.max() / units:.1f} um largest, "
          f"{distance.mean() / units:.1f} um mean")
    print(f"plan: {free} free sites, {clean} clear of signal Metal1; {sum(len(cells) for cells in placed)} cells "
          f"placed, {shut} tied pins without a way out")
    print(f"plan: group spread (Manhattan, cell centre to group centre) {max(spreads):.1f} um largest, "
          f"{sum(spreads) / len(spreads):.1f} um mean")


if __name__ == "__main__":
    main()
