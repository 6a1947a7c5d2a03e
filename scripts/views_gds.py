#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

CELL = "fretwork"
BOUNDARY = (189, 4)  # the kit's prBoundary layer
TOLERANCE = 0.0005   # um, half a database unit


class CheckError(Exception):
    pass


def lef_outline(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    macro = re.search(rf"^\s*MACRO\s+{CELL}\s*$(.*?)^\s*END\s+{CELL}\s*$", text, re.MULTILINE | re.DOTALL)
    if not macro:
        raise CheckError(f"{path} has no MACRO {CELL}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro[1], re.MULTILINE)
    foreign = re.search(r"^\s*FOREIGN\s+(\S+)(?:\s+([-\d.]+)\s+([-\d.]+))?\s*;", macro[1], re.MULTILINE)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", macro[1], re.MULTILINE)
    if not size or not foreign:
        raise CheckError(f"{path}: MACRO {CELL} has no SIZE or no FOREIGN")
    offset = (float(foreign[2] or 0), float(foreign[3] or 0))
    shift = (float(origin[1]), float(origin[2])) if origin else (0.0, 0.0)
    return foreign[1], offset, shift, float(size[1]), float(size[2])


def main():
    parser = argparse.ArgumentParser(description="Top cell and extent of the GDS against the abstract's outline.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    options = parser.parse_args()
    faults = []
    try:
        foreign, offset, shift, width, height = lef_outline(options.lef)
        if not Path(options.gds).is_file():
            raise CheckError(f"{options.gds} does not exist")
        layout = db.Layout()
        layout.read(options.gds)
    except (CheckError, RuntimeError) as error:
        print(f"FAIL: {error}")
        return 1

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds: top cells {' '.join(tops)}, database unit {layout.dbu} um")
    if tops != [CELL]:
        faults.append(f"the GDS has top cells {tops}, not only {CELL}")
    if foreign != CELL or offset != (0.0, 0.0) or shift != (0.0, 0.0):
        faults.append(f"the LEF places GDS cell {foreign} at {offset} with origin {shift}, not {CELL} at 0 0")
    if faults:
        for fault in faults:
            print(f"gds: {fault}")
        print("gds: FAIL")
        return 1

    # EXTENT AGAINST THE LEF OUTLINE
    # The LEF's outline runs from its origin to SIZE, and the layout must fill it to its north-east corner.
    top = layout.cell(CELL)
    box = top.dbbox()
    print(f"gds: extent ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
    print(f"gds: LEF outline (0, 0) to ({width:.3f}, {height:.3f}) um")
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None:
        faults.append(f"the GDS has no boundary layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    else:
        edge = top.dbbox_per_layer(boundary)
        print(f"gds: boundary ({edge.left:.3f}, {edge.bottom:.3f}) to ({edge.right:.3f}, {edge.top:.3f}) um")
        if edge != box:
            faults.append("the boundary layer does not span the layout's extent")
    if abs(box.right - width) > TOLERANCE or abs(box.top - height) > TOLERANCE:
        faults.append(f"the layout's north-east corner ({box.right:.3f}, {box.top:.3f}) is not the LEF's SIZE")
    if box.left < -TOLERANCE or box.bottom < -TOLERANCE:
        faults.append("the layout reaches west or south of the LEF's origin")
    elif box.left > TOLERANCE or box.bottom > TOLERANCE:
        print(f"gds: note, the LEF outline includes an empty strip of {box.left:.3f} um on the west and "
              f"{box.bottom:.3f} um on the south")
    for fault in faults:
        print(f"gds: {fault}")
    print(f"gds: top cell and extent against the LEF: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
