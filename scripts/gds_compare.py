#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor
from concurrent.futures.process import BrokenProcessPool

import klayout.db as db

LAYER_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
METAL_STACK = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
               "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
TILE = 100.0        # um
TEXT_PROPERTY = 1   # property key that carries a text's string
SHOWN = 4           # differing layers named in a group's summary


class CompareError(Exception):
    pass


# KIT LAYER NAMES
# The kit's layer properties name each layer and datatype as LAYER.PURPOSE (Metal2.drawing, Metal2.filler).
def kit_layers(pdk_root):
    path = os.path.join(pdk_root, LAYER_TABLE)
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the kit's layer table {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        if not name or not source:
            continue
        try:
            layer, datatype = (int(number) for number in source.split("@")[0].split("/"))
        except ValueError:
            raise CompareError(f"{path}: cannot read the source {source} of {name}")
        names[(layer, datatype)] = name
    if not names:
        raise CompareError(f"{path} names no layer")
    return names


def group_of(name):
    return "metal" if name.split(".")[0] in METAL_STACK else "base"


def resolve_layers(entries, names, option):
    # A bare layer name stands for each of its datatypes, a dotted one for that datatype alone.
    keys = set()
    for entry in entries:
        matched = {key for key, name in names.items() if entry in (name, name.split(".")[0])}
        if not matched:
            raise CompareError(f"{option} names {entry}, which the kit's layer table does not hold")
        keys |= matched
    return keys


# LAYOUTS
def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {str(error).splitlines()[0]}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CompareError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CompareError(f"{path} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    return layout, top


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def flat_shape_counts(layout, top, indexes):
    # Each cell's shapes count once for every placement of the cell under the top.
    placements = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        weight = placements.get(cell_index, 0)
        if weight == 0:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + weight * instance.cell_inst.size()
    counts = {}
    for key, index in indexes.items():
        counts[key] = sum(weight * layout.cell(cell_index).shapes(index).size()
                          for cell_index, weight in placements.items())
    return counts


# LAYER BY LAYER XOR
# Each worker takes whole layers. Its hierarchical regions share one shape store, which maps the ECO's cells onto
# the start's by their geometry, so cells that are the same in both files are compared once. The top cell's own
# shapes are compared flat, so layers with most of them take longest and are handed out first. Texts become
# small boxes that carry their string, and are compared only against texts of the same string.
context = {}


def deep_differences(start, eco, keys, threads, weights):
    context.update(start=start, eco=eco)
    order = sorted(keys, key=lambda key: -weights.get(key, 0))
    # A worker that dies (out of memory, say) breaks the pool, which raises rather than waits.
    with ProcessPoolExecutor(threads, mp_context=multiprocessing.get_context("fork")) as pool:
        return dict(pool.map(deep_layer, order))


def deep_layer(key):
    if "store" not in context:
        context["store"] = db.DeepShapeStore()
    start_region, start_texts = layer_content(context["start"], key, context["store"])
    eco_region, eco_texts = layer_content(context["eco"], key, context["store"])
    return key, measure(start_region ^ eco_region, text_difference(start_texts, eco_texts))


def layer_content(layout_and_top, key, store=None):
    layout, top = layout_and_top
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), db.Region()
    shapes = top.begin_shapes_rec(index)
    region = db.Region(shapes) if store is None else db.Region(shapes, store)
    texts = db.Region()
    if has_texts(layout, index):
        texts = db.Texts(shapes) if store is None else db.Texts(shapes, store)
        texts = texts.polygons(1, TEXT_PROPERTY)
    return region, texts


def has_texts(layout, index):
    return any(next(iter(layout.cell(cell).shapes(index).each(db.Shapes.STexts)), None) is not None
               for cell in layout.each_cell_top_down())


def text_difference(start_texts, eco_texts):
    same = db.Region.SamePropertiesConstraint
    return start_texts.not_(eco_texts, same) + eco_texts.not_(start_texts, same)


# A hierarchical area counts each cell's part once per placement, twice where placements overlap, so the
# difference is flattened first.
def measure(region, texts):
    region.flatten()
    box = region.bbox() + texts.bbox()
    return region.area(), texts.count(), None if box.empty() else (box.left, box.bottom, box.right, box.top)


# Flat alternative for a cross-check of the hierarchical result. One pass of the tiling processor takes every
# layer, and each tile's difference is clipped to the tile, so areas add up over the tiles.
def flat_differences(start, eco, keys, threads, tile):
    processor = db.TilingProcessor()
    processor.dbu = start[0].dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    regions = {}
    script = []
    for number, key in enumerate(keys):
        for prefix, (layout, top) in (("a", start), ("b", eco)):
            index = layout.find_layer(*key)
            processor.input(f"{prefix}{number}", top.begin_shapes_rec(index) if index is not None else db.Region())
        regions[key] = db.Region()
        processor.output(f"d{number}", regions[key])
        script.append(f"_output(d{number}, (a{number} ^ b{number}) & _tile, false)")
    processor.queue("; ".join(script))
    processor.execute("gds_compare")
    differences = {}
    for key in keys:
        texts = text_difference(layer_content(start, key)[1], layer_content(eco, key)[1])
        differences[key] = measure(regions[key], texts)
    return differences


# VERDICT
def compare(options):
    names = kit_layers(options.pdk_root)
    changed = resolve_layers(options.changed, names, "--changed")
    required = [(entry, resolve_layers([entry], names, "--require-change")) for entry in options.require_change]
    for entry, keys in required:
        if not keys <= changed:
            raise CompareError(f"--require-change names {entry}, which --changed does not hold")

    started = time.time()
    start = read_layout(options.start, options.top)
    eco = read_layout(options.eco, options.top or start[1].name)
    if abs(start[0].dbu - eco[0].dbu) > 1e-9:
        raise CompareError(f"database units differ: {start[0].dbu} um and {eco[0].dbu} um")
    dbu = start[0].dbu
    read_seconds = time.time() - started

    start_indexes = layer_indexes(start[0])
    eco_indexes = layer_indexes(eco[0])
    keys = sorted(set(start_indexes) | set(eco_indexes))
    start_counts = flat_shape_counts(*start, start_indexes)
    eco_counts = flat_shape_counts(*eco, eco_indexes)
    if options.flat:
        differences = flat_differences(start, eco, keys, options.threads, options.tile)
    else:
        weights = {key: sum(top.shapes(indexes[key]).size()
                            for (layout, top), indexes in ((start, start_indexes), (eco, eco_indexes))
                            if key in indexes)
                   for key in keys}
        differences = deep_differences(start, eco, keys, options.threads, weights)

    rows = []
    faults = []
    differing = set()
    for key in keys:
        name = names.get(key, "unknown")
        group = group_of(name)
        gds = f"{key[0]}/{key[1]}"
        if key not in names:
            holders = [path for path, indexes in ((options.start, start_indexes), (options.eco, eco_indexes))
                       if key in indexes]
            faults.append(f"FAIL unknown layer {gds} in {' and '.join(holders)}")

        area, text_count, box = differences[key]
        area *= dbu * dbu
        extent = "-" if box is None else db.Box(*box).to_dtype(dbu).to_s()
        if box is None:
            verdict = "same"
        elif key in changed:
            verdict = "changed"
            differing.add(key)
        else:
            verdict = "FAIL"
            differing.add(key)
            moved = f", {text_count} texts" if text_count else ""
            faults.append(f"FAIL {group} layer {name} {gds} differs outside the changed list: "
                          f"{area:.3f} um2{moved} in {extent}")
        rows.append((group, name, gds, str(start_counts.get(key, 0)), str(eco_counts.get(key, 0)), f"{area:.3f}",
                     str(text_count) if text_count else "-", extent, verdict))

    for entry, keys in required:
        if not keys & differing:
            faults.append(f"FAIL {entry} has no difference, but --require-change lists it")

    text = report(options, start[1].name, rows, faults)
    print(text, end="")
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text)
    print(f"time: read {read_seconds:.1f} s, total {time.time() - started:.1f} s on {options.threads} threads")
    return 1 if faults else 0


# REPORT
def report(options, top_name, rows, faults):
    lines = [f"start    {options.start}",
             f"eco      {options.eco}",
             f"top      {top_name}",
             f"method   {'flat, tiled' if options.flat else 'hierarchical'} XOR",
             f"changed  {' '.join(options.changed) or '-'}"]
    if options.require_change:
        lines.append(f"required {' '.join(options.require_change)}")
    lines.append("")

    header = ("group", "layer", "gds", "start shapes", "eco shapes", "xor um2", "texts", "difference bbox um",
              "verdict")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]

    def line(row):
        return "  ".join(text.rjust(width) if column in (3, 4, 5) else text.ljust(width)
                         for column, (text, width) in enumerate(zip(row, widths))).rstrip()

    for group in ("base", "metal"):
        members = [row for row in rows if row[0] == group]
        different = [row[1] for row in members if row[8] != "same"]
        lines += [f"{group.upper()} LAYERS", line(header)] + [line(row) for row in members]
        summary = f"{group} layers: {len(members)} layer/datatypes, {len(different)} differ"
        if different:
            summary += " (" + ", ".join(different[:SHOWN]) + (", ..." if len(different) > SHOWN else "") + ")"
        lines += [summary, ""]

    lines += faults
    lines.append(f"RESULT {'FAIL' if faults else 'PASS'}: {len(rows)} layer/datatypes, {len(faults)} failures")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer, flat from the top cell, by XOR.")
    parser.add_argument("start", help="GDS before the change")
    parser.add_argument("eco", help="GDS after the change")
    parser.add_argument("--changed", nargs="*", default=[], metavar="LAYER",
                        help="kit layer names that may differ (Metal2.drawing, Metal2.filler, or Metal2 for all)")
    parser.add_argument("--require-change", nargs="*", default=[], metavar="LAYER",
                        help="layers of --changed that must differ")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--report", help="text report to write")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--flat", action="store_true", help="flat XOR in tiles, to cross-check the hierarchical one")
    parser.add_argument("--tile", type=float, default=TILE, help="tile size in um of the flat XOR")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    options = parser.parse_args()
    try:
        return compare(options)
    except (CompareError, BrokenProcessPool, RuntimeError) as error:
        print(f"FAIL {error}")
        print("RESULT FAIL: comparison not made")
        return 1


if __name__ == "__main__":
    sys.exit(main())
