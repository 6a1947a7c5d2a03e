#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

from gds_compare import CompareError, kit_layers, read_layout

SOLID = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths


def first_shape(cell, index):
    return next(iter(cell.shapes(index).each(SOLID)), None)


# A shape of the top cell itself is moved where there is one. Otherwise the cell of a single placement is copied
# and the placement pointed at the copy, so that exactly one placed shape moves and every other placement stays.
def shift_one_shape(layout, top, index, offset):
    if first_shape(top, index) is not None:
        cell, placement = top, db.DCplxTrans()
    else:
        chosen = next((instance for instance in top.each_inst()
                       if instance.cell_inst.size() == 1 and first_shape(instance.cell, index) is not None), None)
        if chosen is None:
            raise CompareError("neither the top cell nor a cell placed in it holds a shape on that layer")
        original = chosen.cell
        cell = layout.create_cell(layout.unique_cell_name(f"{original.name}_shifted"))
        cell.copy_shapes(original)
        cell.copy_instances(original)
        chosen.cell_index = cell.cell_index()
        placement = chosen.dcplx_trans

    shape = first_shape(cell, index)
    before = (placement * shape.dbbox()).to_s()
    moved = cell.shapes(index).transform(shape, db.DTrans(placement.inverted() * offset))
    return cell.name, before, (placement * moved.dbbox()).to_s()


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with one shape of one layer moved, as a bad input.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--layer", required=True, help="kit layer name, such as Activ.drawing")
    parser.add_argument("--dx", type=float, default=0.2, help="um")
    parser.add_argument("--dy", type=float, default=0.0, help="um")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    options = parser.parse_args()

    try:
        keys = [key for key, name in kit_layers(options.pdk_root).items() if name == options.layer]
        if not keys:
            raise CompareError(f"{options.layer} is not in the kit's layer table")
        layout, top = read_layout(options.source, options.top)
        index = layout.find_layer(*keys[0])
        if index is None:
            raise CompareError(f"{options.source} has no {options.layer}")
        cell, before, after = shift_one_shape(layout, top, index, db.DVector(options.dx, options.dy))
    except CompareError as error:
        print(f"shift: {error}")
        return 1

    layout.write(options.target)
    print(f"shift: {options.layer} shape of {cell} moved by ({options.dx:g}, {options.dy:g}) um "
          f"from {before} to {after}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
