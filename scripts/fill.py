#!/usr/bin/env python3
import argparse
import hashlib
import json
import multiprocessing
import os
import re
import sys
import time
from dataclasses import dataclass

import klayout.db as db

# LAYERS
# Numbers from the kit's layer table (sg13g2.lyp).
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
TRANS = (26, 0)
NWELL = (31, 0)
NBULAY = (32, 0)
PWELL_BLOCK = (46, 21)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
BOUNDARY = (189, 4)
PIN = 2
FILL = 22

RULE_DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
EXTRA_DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
EDGE_CLEARANCE = 1.0  # um, room for the chip's own shapes along the die edge
CELL_CLEARANCE = 1.1  # um from every cell and macro outline to the Activ fill
HALO = 60.0           # um of context around each tile, past the reach of the last pass
TILE = 200.0          # um

# The kit's table gives 2.0 um and 0.6 um for the metal fill's width and spacing, which its main deck does not
# check. The layout rules and the deck of the extra rules give 1.0 um and 0.42 um, and those are used.
METAL_FILL_WIDTH = 1.0
METAL_FILL_SPACE = 0.42


@dataclass
class FillLayer:
    name: str
    layer: int
    minimum: float   # width
    maximum: float
    space: float     # fill to fill
    passes: list     # (width, height, step x, step y) in um, or "rows" for the row grid
    keepouts: list   # ((layer, datatype), distance)
    outside_cells: bool = False
    outside_macros: bool = False


def layer_table(rules):
    def um(name):
        return float(rules[name])

    layers = [FillLayer(
        "Activ", ACTIV[0], um("AFil_a1"), um("AFil_a"), um("AFil_b"),
        passes=[(5.0, 5.0, 6.0, 6.0)],
        keepouts=[(ACTIV, um("AFil_c1")), (CONT, um("AFil_c")), (GATPOLY, um("AFil_c")), (NWELL, um("AFil_d")),
                  (NBULAY, um("AFil_d")), (TRANS, um("AFil_e")), (PWELL_BLOCK, um("AFil_i"))],
        outside_cells=True)]

    # The first pass of 5 um squares sets the density of open areas: 85% at the fill spacing on Metal2 and Metal3,
    # which have the least wiring, 65% at 1.2 um gaps on Metal1 and Metal4, and 51% at 2 um gaps on Metal5, which is
    # free over the SRAMs too and would pass the global maximum otherwise. The narrower tiles then take the
    # channels between wires at the fill spacing, in the layer's routing direction first.
    space = METAL_FILL_SPACE
    along = [(5.0, 2.0), (5.0, 1.0), (2.0, 2.0), (2.0, 1.0)]
    for name, step, horizontal in (("Metal1", 6.2, True), ("Metal2", 5.42, False), ("Metal3", 5.42, True),
                                   ("Metal4", 6.2, False), ("Metal5", 7.0, True)):
        passes = ["rows"] if name == "Metal1" else []
        passes.append((5.0, 5.0, step, step))
        for long, short in along:
            for width, height in ((long, short), (short, long)) if horizontal else ((short, long), (long, short)):
                if (width, height, width + space, height + space) not in passes:
                    passes.append((width, height, width + space, height + space))
        layers.append(FillLayer(
            name, METALS[name], METAL_FILL_WIDTH, um("MFil_a2"), space, passes=passes,
            keepouts=[((METALS[name], 0), um("MFil_c")), ((METALS[name], PIN), um("MFil_c")), (TRANS, um("MFil_d"))],
            outside_macros=name != "Metal5"))

    top_space = um("TM1Fil_b")
    layers.append(FillLayer(
        "TopMetal1", METALS["TopMetal1"], um("TM1Fil_a"), um("TM1Fil_a1"), top_space,
        passes=[(10.0, 10.0, 13.0, 13.0), (5.0, 10.0, 5.0 + top_space, 13.0), (10.0, 5.0, 13.0, 5.0 + top_space),
                (5.0, 5.0, 5.0 + top_space, 5.0 + top_space)],
        keepouts=[((METALS["TopMetal1"], 0), um("TM1Fil_c")), ((METALS["TopMetal1"], PIN), um("TM1Fil_c")),
                  (TRANS, um("TM1Fil_d"))]))

    for spec in layers:
        for tile in spec.passes:
            if tile == "rows":
                continue
            if not spec.minimum <= min(tile[:2]) <= max(tile[:2]) <= spec.maximum:
                sys.exit(f"fill: {spec.name} tile {tile[:2]} outside the widths {spec.minimum} to {spec.maximum}")
            if min(tile[2] - tile[0], tile[3] - tile[1]) < spec.space - 1e-9:
                sys.exit(f"fill: {spec.name} tile steps {tile[2:]} leave less than {spec.space} um")
    return layers


# DESIGN CONTEXT
# Shared with the worker processes, which fork after it is set.
context = {}


def to_dbu(value):
    return int(round(value / context["dbu"]))


def instance_outlines(window, macros_only=False):
    outlines = db.Region()
    for instance in context["top"].each_overlapping_inst(window):
        if macros_only and instance.cell.name not in context["macros"]:
            continue
        outline = context["outline"][instance.cell_index]
        if outline is None:
            continue
        if instance.is_regular_array():
            for trans in instance.each_cplx_trans():
                outlines.insert(outline.transformed(trans))
        else:
            outlines.insert(outline.transformed(instance.cplx_trans))
    return outlines


def shapes_near(layer, area):
    index = context["layout"].find_layer(*layer)
    if index is None or area.is_empty():
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(context["layout"], context["top"], index, area, True))


def row_pass(spec):
    # Between the rails of a row the kit's cells leave Metal1 free from one rail's spacing to the other's. These
    # tiles take that band at the row pitch, so that they fit over every run of fill cells.
    if context["rows"] is None:
        return None
    origin, pitch, rail = context["rows"]
    clearance = rail + to_dbu(spec.keepouts[0][1])
    height = min(pitch - 2 * clearance, to_dbu(spec.maximum))
    if height < to_dbu(spec.minimum):
        return None
    width = to_dbu(spec.maximum)
    return width, height, width + to_dbu(spec.space), pitch, 0, origin + clearance


def place(allowed, spec):
    scratch = db.Layout()
    scratch.dbu = context["dbu"]
    layer = scratch.layer(1, 0)
    margin = to_dbu(spec.space)
    placed = []
    for number, tile in enumerate(spec.passes):
        if tile == "rows":
            grid = row_pass(spec)
            if grid is None:
                continue
            width, height, step_x, step_y, origin_x, origin_y = grid
        else:
            width, height, step_x, step_y = (to_dbu(value) for value in tile)
            origin_x = origin_y = 0
        cell = scratch.create_cell(f"tile{number}")
        box = db.Box(0, 0, width, height)
        cell.shapes(layer).insert(box)

        holder = scratch.create_cell(f"pass{number}")
        holder.fill_region(allowed, cell.cell_index(), box, db.Vector(step_x, 0), db.Vector(0, step_y),
                           db.Point(origin_x, origin_y))
        boxes = [polygon.bbox() for polygon in db.Region(holder.begin_shapes_rec(layer)).each()]
        placed += boxes

        # KLayout's fill margin comes off only the polygon that a tile was placed in, so a later pass could place a
        # tile in a neighbouring polygon diagonally closer than the spacing. Each tile, widened by the spacing with
        # square corners, is taken out of the whole region instead.
        allowed = (allowed - db.Region([shape.enlarged(margin, margin) for shape in boxes])).merged()
        if allowed.is_empty():
            break
    return placed


def fill_tile(tile):
    x1, y1, x2, y2 = tile
    window = db.Box(x1, y1, x2, y2).enlarged(to_dbu(HALO), to_dbu(HALO))
    results = {}
    for spec in context["layers"]:
        zone = context["zones"][spec.name]
        if zone is not None and (zone & db.Region(window)).is_empty():
            continue
        base = db.Region(window) & context["inner"]
        if spec.outside_cells:
            reach = to_dbu(CELL_CLEARANCE)
            base -= instance_outlines(window.enlarged(reach, reach)).sized(reach)
        elif spec.outside_macros:
            base -= instance_outlines(window, macros_only=True)
        if base.is_empty():
            continue

        blocked = db.Region()
        for layer, distance in spec.keepouts:
            reach = to_dbu(distance)
            blocked += shapes_near(layer, base.sized(reach)).sized(reach)
        kept = context["kept"][spec.name]
        if not kept.is_empty():
            reach = to_dbu(spec.space)
            blocked += kept.interacting(db.Region(window.enlarged(reach, reach))).sized(reach)
        allowed = (base - blocked).merged()

        # Each tile keeps the shapes whose lower left corner it owns, so that no shape is drawn twice.
        chosen = [box for box in place(allowed, spec) if x1 <= box.left < x2 and y1 <= box.bottom < y2]
        if zone is not None:
            chosen = [polygon.bbox() for polygon in db.Region(chosen).interacting(zone).each()]
        results[spec.name] = [(box.left, box.bottom, box.right, box.top) for box in chosen]
    return results


# SETUP
def load_rules(path):
    with open(path) as handle:
        return json.load(handle)["drc_rules"]


def read_layout(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"fill: {path} has no cell {top_name}")
    return layout, top


def die_box(layout, top):
    boundary = layout.find_layer(*BOUNDARY)
    die = db.Region(top.shapes(boundary)).bbox() if boundary is not None else db.Box()
    return die if not die.empty() else top.bbox()


def outlines_by_cell(layout):
    # A cell's outline is its boundary shape, or its extent where it has none but draws a device layer. The
    # streamed supply vias are cells of metal and cuts alone, and have no outline.
    boundary = layout.find_layer(*BOUNDARY)
    devices = [index for index in (layout.find_layer(*layer) for layer in (ACTIV, GATPOLY, CONT, NWELL))
               if index is not None]
    outline = {}
    for cell in layout.each_cell():
        box = db.Region(cell.shapes(boundary)).bbox() if boundary is not None else db.Box()
        if box.empty() and any(not cell.bbox(index).empty() for index in devices):
            box = cell.bbox()
        outline[cell.cell_index()] = None if box.empty() else box
    return outline


def row_grid(layout, top, outline):
    # The commonest outline height of the standard cells is the row pitch, the lowest of them sits on the first
    # row, and its Metal1 across its bottom edge is the rail.
    heights = {}
    for instance in top.each_inst():
        if instance.cell.name not in context["macros"] and outline[instance.cell_index] is not None:
            height = outline[instance.cell_index].height()
            heights[height] = heights.get(height, 0) + 1
    metal1 = layout.find_layer(METALS["Metal1"], 0)
    if not heights or metal1 is None:
        return None
    pitch = max(sorted(heights), key=lambda height: heights[height])
    lowest = None
    sample = None
    for instance in top.each_inst():
        box = outline[instance.cell_index]
        if instance.cell.name in context["macros"] or box is None or box.height() != pitch:
            continue
        bottom = outline[instance.cell_index].transformed(instance.cplx_trans).bottom
        if lowest is None or bottom < lowest:
            lowest = bottom
            sample = instance.cell
    rail = 0
    for shape in sample.shapes(metal1).each():
        if shape.bbox().bottom < 0 < shape.bbox().top:
            rail = max(rail, shape.bbox().top)
    return lowest % pitch, pitch, rail


def tiles_over(area):
    box = area.bbox()
    step = to_dbu(TILE)
    tiles = []
    for y in range(box.bottom, box.top, step):
        for x in range(box.left, box.right, step):
            tile = db.Box(x, y, min(x + step, box.right), min(y + step, box.top))
            if not (area & db.Region(tile)).is_empty():
                tiles.append((tile.left, tile.bottom, tile.right, tile.top))
    return tiles


# NETS FROM THE DEF
def def_net_wires(path, names, layer_names, dbu):
    # Names are compared without their escapes, which DEF and SPEF place differently.
    wanted = {name.replace("\\", "") for name in names}
    found = set()
    regions = {name: db.Region() for name in layer_names}
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = 1.0 / (float(units[1]) * dbu) if units else 1.0
    half = int(round(0.5 / dbu))  # around a centre line or a via, more than any signal wire's half width

    def box(x1, y1, x2, y2):
        return db.Box(int(round(x1 * scale)), int(round(y1 * scale)), int(round(x2 * scale)), int(round(y2 * scale)))

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if not section:
        sys.exit(f"fill: {path} has no NETS section")
    for statement in section[1].split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1].replace("\\", "") not in wanted:
            continue
        found.add(words[1].replace("\\", ""))
        layer = None
        last = None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words) and words[index + 1] in regions:
                layer = words[index + 1]
                last = None
                index += 2
            elif word == "(" and layer is not None:
                x = last[0] if words[index + 1] == "*" else float(words[index + 1])
                y = last[1] if words[index + 2] == "*" else float(words[index + 2])
                if last is not None:
                    segment = box(min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y))
                    regions[layer].insert(segment.enlarged(half, half))
                last = (x, y)
                index = words.index(")", index) + 1
            elif word == "RECT" and last is not None:
                dx1, dy1, dx2, dy2 = (float(value) for value in words[index + 2:index + 6])
                regions[layer].insert(box(last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                index += 7
            elif layer is not None and last is not None and word[0].isalpha() and word not in (
                    "MASK", "STYLE", "TAPER", "TAPERRULE", "SHAPE", "VIRTUAL", "USE", "WEIGHT", "SOURCE"):
                # A via named ViaN joins MetalN and the metal above. Any other via joins this layer to the one
                # above or below, so both neighbours are cleared around it.
                point = box(last[0], last[1], last[0], last[1]).enlarged(half, half)
                cut = re.match(r"Via(\d)_", word)
                if cut and f"Metal{cut[1]}" in layer_names:
                    position = layer_names.index(f"Metal{cut[1]}")
                    joined = layer_names[position:position + 2]
                else:
                    position = layer_names.index(layer)
                    joined = layer_names[max(position - 1, 0):position + 2]
                for neighbour in joined:
                    regions[neighbour].insert(point)
                index += 1
            else:
                index += 1
    return regions, sorted(wanted - found)


# FILL LAYOUTS
def fill_shapes(layout, top, specs):
    shapes = {}
    for spec in specs:
        index = layout.find_layer(spec.layer, FILL)
        shapes[spec.name] = db.Region(top.shapes(index)) if index is not None else db.Region()
    return shapes


def box_list(region):
    return sorted((box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in region.each()))


def checksum(boxes):
    digest = hashlib.sha256()
    for box in boxes:
        digest.update(("%d %d %d %d\n" % box).encode())
    return digest.hexdigest()[:16]


def report_layers(boxes_by_layer, die, dbu, prefix):
    die_area = die.area() * dbu * dbu
    for name, boxes in boxes_by_layer.items():
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes) * dbu * dbu
        print(f"{prefix}: {name:<9} {len(boxes):>8} shapes {area:12.1f} um2 {100 * area / die_area:6.2f}% of the die,"
              f" sha256 {checksum(boxes)}")


def write_gds(layout, path, cell=None):
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    if cell is not None:
        options.add_cell(cell)
    layout.write(path, options)


# COMMANDS
def draw(options, specs):
    start = time.time()
    layout, top = read_layout(options.design, options.top)
    die = die_box(layout, top)
    missing = [name for name in options.macro if layout.cell(name) is None]
    if missing:
        sys.exit(f"fill: no macro {' '.join(missing)} in {options.design}")
    for spec in specs:
        index = layout.find_layer(spec.layer, FILL)
        if index is not None and not top.shapes(index).is_empty():
            sys.exit(f"fill: {options.design} holds {spec.name} fill already; draw takes the unfilled GDS")

    context.update(layout=layout, top=top, dbu=layout.dbu, macros=set(options.macro), layers=specs)
    context["outline"] = outlines_by_cell(layout)
    context["rows"] = row_grid(layout, top, context["outline"])
    edge = to_dbu(EDGE_CLEARANCE)
    context["inner"] = db.Region(die.enlarged(-edge, -edge))

    # ZONES TO CLEAR AND REFILL
    # The whole die, or a box on every layer, or each metal layer around the nets' wires, with the margin and
    # the fill spacing. A zone then grows by the extent of every shape that it clears.
    old = {spec.name: db.Region() for spec in specs}
    if options.fill_from:
        old_layout, old_top = read_layout(options.fill_from, options.top)
        if old_layout.dbu != layout.dbu:
            sys.exit(f"fill: {options.fill_from} has another database unit than {options.design}")
        old = fill_shapes(old_layout, old_top, specs)
    if options.region:
        x1, y1, x2, y2 = (to_dbu(value) for value in options.region)
        box = db.Region(db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        zones = {spec.name: box for spec in specs}
    elif options.nets:
        names = [line.split("#")[0].strip() for line in open(options.nets)]
        names = [name for name in names if name]
        if not names:
            sys.exit(f"fill: {options.nets} names no net")
        # A fix's nets are taken from each DEF given, so that the places where they ran before are refilled too.
        wires = {}
        missing = {name.replace("\\", "") for name in names}
        for path in options.def_file:
            found, absent = def_net_wires(path, names, list(METALS), layout.dbu)
            for name, region in found.items():
                wires[name] = wires.get(name, db.Region()) + region
            missing &= set(absent)
        if missing:
            sys.exit(f"fill: no net {' '.join(sorted(missing)[:10])} in {' '.join(options.def_file)}")
        zones = {spec.name: wires[spec.name].sized(to_dbu(options.margin + spec.keepouts[0][1]))
                 if spec.name in wires else db.Region() for spec in specs}
    else:
        zones = {spec.name: None for spec in specs}
    kept = {}
    for spec in specs:
        zone = zones[spec.name]
        if zone is None:
            kept[spec.name] = db.Region()
            continue
        cleared = old[spec.name].interacting(zone)
        kept[spec.name] = old[spec.name].not_interacting(zone)
        zones[spec.name] = (zone + db.Region([polygon.bbox() for polygon in cleared.each()])).merged()
        print(f"fill: {spec.name:<9} {cleared.count()} shapes cleared, {kept[spec.name].count()} kept")
    context["zones"] = zones
    context["kept"] = kept

    # TILES
    if all(zone is None for zone in zones.values()):
        area = context["inner"]
    else:
        area = db.Region()
        for zone in zones.values():
            area += zone
        area = area.merged() & context["inner"]
    tiles = tiles_over(area) if not area.is_empty() else []
    if options.threads > 1 and len(tiles) > 1:
        with multiprocessing.get_context("fork").Pool(options.threads) as pool:
            results = pool.map(fill_tile, tiles, chunksize=1)
    else:
        results = [fill_tile(tile) for tile in tiles]

    # FILL LAYOUT
    fill_layout = db.Layout()
    fill_layout.dbu = layout.dbu
    fill_top = fill_layout.create_cell(options.top)
    boxes_by_layer = {}
    for spec in specs:
        boxes = sorted(set(box for result in results for box in result.get(spec.name, [])) |
                       set(box_list(kept[spec.name])))
        shapes = fill_top.shapes(fill_layout.layer(spec.layer, FILL))
        for box in boxes:
            shapes.insert(db.Box(*box))
        boxes_by_layer[spec.name] = boxes
    boundary = fill_layout.layer(*BOUNDARY)
    fill_top.shapes(boundary).insert(die)
    write_gds(fill_layout, options.fill)
    report_layers(boxes_by_layer, die, layout.dbu, "fill")

    if options.rectangles:
        with open(options.rectangles, "w") as handle:
            for spec in specs:
                if spec.name in METALS:
                    for box in boxes_by_layer[spec.name]:
                        handle.write("%s %d %d %d %d\n" % ((spec.name,) + box))
    print(f"fill: {options.fill} in {time.time() - start:.0f} s on {options.threads} threads")
    return 0


def merge(options, specs):
    layout, top = read_layout(options.design, options.top)
    fill_layout, fill_top = read_layout(options.fill, options.top)
    if fill_layout.dbu != layout.dbu:
        sys.exit(f"fill: {options.fill} has another database unit than {options.design}")
    if not fill_top.is_leaf():
        sys.exit(f"fill: {options.fill} has cells under {options.top}; fill is flat shapes")
    known = {(spec.layer, FILL) for spec in specs} | {BOUNDARY}
    for index in fill_layout.layer_indexes():
        info = fill_layout.get_info(index)
        if (info.layer, info.datatype) not in known and not fill_top.shapes(index).is_empty():
            sys.exit(f"fill: {options.fill} has shapes on {info.layer}/{info.datatype}, which is no fill layer")
    if die_box(fill_layout, fill_top) != die_box(layout, top):
        sys.exit(f"fill: {options.fill} was drawn for another die than {options.design}'s")
    boxes_by_layer = {}
    for spec in specs:
        target = layout.layer(spec.layer, FILL)
        if not top.shapes(target).is_empty():
            sys.exit(f"fill: {options.design} holds {spec.name} fill already")
        index = fill_layout.find_layer(spec.layer, FILL)
        if index is not None:
            top.shapes(target).insert(fill_top.shapes(index))
        boxes_by_layer[spec.name] = box_list(db.Region(top.shapes(target)))
    write_gds(layout, options.merged)
    report_layers(boxes_by_layer, die_box(layout, top), layout.dbu, "merge")
    print(f"merge: {options.merged}")
    return 0


def compare(options, specs):
    # The fill of the refilled GDS against the original's: every shape clear of the region must be the same, and
    # inside the region each layer's fill must cover the same share of it within the tolerance.
    refilled_layout, refilled_top = read_layout(options.refilled, options.top)
    original_layout, original_top = read_layout(options.original, options.top)
    dbu = refilled_layout.dbu
    refilled = fill_shapes(refilled_layout, refilled_top, specs)
    original = fill_shapes(original_layout, original_top, specs)
    region = db.Region()
    if options.region:
        x1, y1, x2, y2 = (int(round(value / dbu)) for value in options.region)
        region = db.Region(db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    faults = []
    for spec in specs:
        outside_new = refilled[spec.name].not_interacting(region)
        outside_old = original[spec.name].not_interacting(region)
        lost = set(box_list(outside_old)) - set(box_list(outside_new))
        added = set(box_list(outside_new)) - set(box_list(outside_old))
        line = f"compare: {spec.name:<9} outside {outside_new.count():>8} shapes, {len(lost)} lost, {len(added)} added"
        if lost or added:
            faults.append(f"{spec.name} fill differs outside the region")
        if options.region:
            area = region.area()
            new = 100.0 * (refilled[spec.name] & region).area() / area
            old = 100.0 * (original[spec.name] & region).area() / area
            line += f"; inside {new:.2f}% against {old:.2f}%"
            if abs(new - old) > options.tolerance:
                faults.append(f"{spec.name} fill covers {new:.2f}% of the region against {old:.2f}%")
        print(line)

    # A flat clip of the refilled GDS around the region, for the kit's fill rules.
    if options.clip and options.region:
        margin = int(round(5.0 / dbu))
        clip = refilled_layout.clip(refilled_top.cell_index(), region.bbox().enlarged(margin, margin))
        refilled_layout.cell(clip).flatten(True)
        refilled_layout.rename_cell(clip, f"{options.top}_clip")
        write_gds(refilled_layout, options.clip, clip)
    for fault in faults:
        print(f"compare: {fault}")
    print("compare: FAIL" if faults else "compare: PASS")
    return 1 if faults else 0


def fill_space_rules(path):
    # The fill-to-fill spacing of each layer, as the deck of the extra rules states it in its rule messages.
    pattern = re.compile(r'output\("(\w+Fil\.b)", "Min\. (\w+):filler space = ([0-9.]+)"\)')
    return {match[2]: (match[1], float(match[3])) for match in pattern.finditer(open(path).read())}


def read_rectangles(path, specs):
    names = {spec.name for spec in specs}
    shapes = {spec.name: db.Region() for spec in specs}
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 5 or words[0] not in names or not all(re.fullmatch(r"-?\d+", word) for word in words[1:]):
            sys.exit(f"fill: {path}:{number} is no fill rectangle: {line.strip()}")
        shapes[words[0]].insert(db.Box(*(int(word) for word in words[1:])))
    return shapes


def check(options, specs):
    # Every fill shape against every other of its layer at the deck's fill spacing, whatever pass drew them, and
    # against every shape that the fill keeps out of, at the kit's distance. Overlaps and touches count too.
    layout, top = read_layout(options.design, options.top)
    context["dbu"] = layout.dbu
    for spec in specs:
        index = layout.find_layer(spec.layer, FILL)
        if index is not None and not top.shapes(index).is_empty():
            sys.exit(f"fill: {options.design} holds {spec.name} fill already; check takes the unfilled GDS")
    if options.fill:
        fill_layout, fill_top = read_layout(options.fill, options.top)
        if fill_layout.dbu != layout.dbu:
            sys.exit(f"fill: {options.fill} has another database unit than {options.design}")
        fill = fill_shapes(fill_layout, fill_top, specs)
    else:
        fill = read_rectangles(options.rectangles, specs)
    rules = fill_space_rules(options.deck)
    missing = [spec.name for spec in specs if spec.name not in rules]
    if missing:
        sys.exit(f"fill: {options.deck} gives no fill spacing for {' '.join(missing)}")

    faults = 0
    for spec in specs:
        shapes = fill[spec.name]
        if shapes.is_empty():
            print(f"check: {spec.name:<9} no fill")
            continue
        rule, space = rules[spec.name]
        markers = [(rule, pair) for pair in shapes.space_check(to_dbu(space)).each()]
        touching = shapes.count() - shapes.merged().count()
        line = f"check: {spec.name:<9} {shapes.count():>8} shapes, {len(markers)} under {space} um ({rule})"

        reach = to_dbu(max(distance for layer, distance in spec.keepouts))
        area = shapes.bbox().enlarged(reach, reach)
        for layer, distance in spec.keepouts:
            name = f"{layer[0]}/{layer[1]}"
            index = layout.find_layer(*layer)
            if index is None:
                line += f"; to {name}: none drawn"
                continue
            design = db.Region(db.RecursiveShapeIterator(layout, top, index, area, True))
            near = [(name, pair) for pair in shapes.separation_check(design, to_dbu(distance)).each()]
            inside = shapes.interacting(design).count()
            markers += near
            touching += inside
            line += f"; to {name}: {len(near)} under {distance} um, {inside} touching"
        print(line)
        for name, pair in markers[:20]:
            centre = pair.bbox().center()
            print(f"check: {spec.name:<9} {name} at ({centre.x * layout.dbu:.2f}, {centre.y * layout.dbu:.2f}), "
                  f"{pair.distance() * layout.dbu:.3f} um")
        if touching:
            print(f"check: {spec.name:<9} {touching} fill shapes overlap or touch")
        faults += len(markers) + touching
    print("check: FAIL" if faults else "check: PASS")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Activ and metal fill of a streamed GDS, kept as a layout of its own.")
    parser.add_argument("--top", default="fretwork")
    parser.add_argument("--rules", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), RULE_DECK))
    commands = parser.add_subparsers(dest="command", required=True)

    draw_parser = commands.add_parser("draw", help="draw the fill of a GDS, or clear and refill part of it")
    draw_parser.add_argument("design", help="streamed GDS without fill")
    draw_parser.add_argument("fill", help="fill layout to write")
    draw_parser.add_argument("--macro", action="append", default=[], help="macro master kept clear of Metal1 to 4")
    draw_parser.add_argument("--fill-from", help="fill layout to keep outside the region or the nets")
    draw_parser.add_argument("--region", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"), help="um")
    draw_parser.add_argument("--nets", help="file of net names, one a line")
    draw_parser.add_argument("--def", dest="def_file", action="append", default=[],
                             help="DEF that holds the nets' wires, once or more")
    draw_parser.add_argument("--margin", type=float, default=1.0, help="um around the nets' wires")
    draw_parser.add_argument("--rectangles", help="text file of the metal fill rectangles in database units")
    draw_parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))

    merge_parser = commands.add_parser("merge", help="merge a fill layout flat into the GDS's top cell")
    merge_parser.add_argument("design")
    merge_parser.add_argument("fill")
    merge_parser.add_argument("merged")

    compare_parser = commands.add_parser("compare", help="compare the fill of two GDS files around a region")
    compare_parser.add_argument("refilled")
    compare_parser.add_argument("original")
    compare_parser.add_argument("--region", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"), help="um")
    compare_parser.add_argument("--tolerance", type=float, default=2.0, help="percent of the region's area")
    compare_parser.add_argument("--clip", help="flat clip of the refilled GDS around the region")

    check_parser = commands.add_parser("check", help="check the fill's spacing within each layer and to the design")
    check_parser.add_argument("design", help="streamed GDS without fill")
    source = check_parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--fill", help="fill layout")
    source.add_argument("--rectangles", help="text file of fill rectangles in database units, as draw writes it")
    check_parser.add_argument("--deck", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), EXTRA_DECK),
                              help="deck of the kit's extra rules, which states the fill spacing")
    options = parser.parse_args()

    paths = [options.rules]
    if options.command == "draw":
        if (options.region or options.nets) and not options.fill_from:
            parser.error("--region and --nets need --fill-from")
        if options.fill_from and not (options.region or options.nets):
            parser.error("--fill-from needs --region or --nets")
        if options.region and options.nets:
            parser.error("--region and --nets exclude each other")
        if options.nets and not options.def_file:
            parser.error("--nets needs --def")
        paths += [options.design, options.fill_from, options.nets, *options.def_file]
    elif options.command == "merge":
        paths += [options.design, options.fill]
    elif options.command == "compare":
        paths += [options.refilled, options.original]
    else:
        paths += [options.design, options.fill, options.rectangles, options.deck]
    for path in paths:
        if path and not os.path.isfile(path):
            sys.exit(f"fill: {path} does not exist")

    specs = layer_table(load_rules(options.rules))
    return {"draw": draw, "merge": merge, "compare": compare, "check": check}[options.command](options, specs)


if __name__ == "__main__":
    sys.exit(main())
